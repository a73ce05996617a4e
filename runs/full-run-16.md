# Full-size run 16: link_clk and proc_clk within 1.3 % of 125 MHz

This run places the netlist of commit 02a4968, run 15's netlist with four
more registered link paths, each taken from the unit out of context
(runs/ooc-units.md, section "Intake register, MAC byte stage, chain drop
sum and slot flags"): the assembler's intake register, the MAC's byte
stage, the accounting's chain drop sum and the record slot flags.
Synthesis gives 27,345 LUT4, 8,256 CCU2C, 60,259 flip-flops, 763 LUT RAMs,
119 DP16KD and 130 MULT18X18D. The flow is that of run 15, seeds 1 to 4
side by side, started while run 15 still ran.

## Result

| Clock | Target MHz | Seed 3 routed | Seed 3 estimate after placement | Seed 2 routed |
|---|---|---|---|---|
| proc_clk | 125 | **124.1** | 104.1 | **123.3** |
| link_clk | 125 | **123.4** | 77.1 | **116.5** |
| ref_clk | 100 | 121.0 | 97.8 | 127.1 |
| rgmii_rxc | 125 | 187.6 | 133.0 | 202.9 |
| osc_clk | 62 | 118.0 | 79.9 | 111.0 |
| ADC A gearing | 150 | 203.5 | 159.6 | 174.4 |
| ADC B gearing | 150 | 188.8 | 187.6 | 202.1 |

The ADC bit clocks reach 741.8 MHz or more against 300. Neither seed
printed a hold violation line, and every routed crossing is named by the
table. Seed 3 placed in 2,051 s (1,821 s strict legalisation) and routed in
3,707 s; seed 2 placed in 5,972 s (5,717 s strict legalisation) and routed
in 7,809 s. Seeds 1 and 4 were still in HeAP's first strict legalisation
after 3 h 22 min and were stopped.

## What limits it

    8.10 ns  link_clk  link.transmitter.paused (111, 80) -> arbiter.frame_start
                       (30, 80), 3.42 ns on this net -> snapshot reader start
                       -> snapshot_sent -> snapshot_slot_state
    8.06 ns  proc_clk  time_to_proc read state (69, 2) -> read open
                       -> read fire LUT (70, 50), 2.62 ns -> FIFO read
                       pointer (70, 3), 2.59 ns

Seed 2's worst paths are the same two:

    8.59 ns  link_clk  link.transmitter.paused (120, 73) -> arbiter.frame_start
                       (30, 79), 3.94 ns -> transmitter step enable
                       (110, 78), 3.40 ns
    8.11 ns  proc_clk  time_to_proc read state (65, 4) -> read fire LUT
                       (64, 52), 2.78 ns -> FIFO read pointer (64, 5), 2.60 ns

The link_clk path is run 15's: the MAC sits at the east end of the link
band and the arbiter and the outbound ring at the west end, and the frame
start took the MAC's pause and state registers across it combinationally.
The proc_clk path is the time crossing: its read flag drove the load
enables of the 97-bit time copies 48 rows away, and HeAP put the LUT there,
so the flag went out and came back into the FIFO's own pointers.

On seed 2 the frame start LUT sat beside the arbiter, so the path crossed
the band twice: out from the MAC's pause register and back into the MAC's
own state. Commit fa68fb2 changes both paths: the MAC judges a cycle ahead whether it is
idle and not paused (`start_open`, a simulation check compares it with the
state in every cycle), and the time FIFO's flags and word pass a stage
register before the copies. Run 17 places that netlist. The start itself
is still `start_open && frame_offer`, a LUT whose inputs come from the MAC
and the arbiter and whose loads are in both, so if the placer keeps the
MAC at the other end of the band from the arbiter, the start still
crosses the band twice in one cycle, now from registers on both sides.

## Placement

`full-run-16-placement.png` is seed 3 (legend of runs/full-run-14.md).

## Not done

The release rule is not met on this netlist: two seeds routed and missed
by 0.9 to 8.5 MHz, two did not finish placement. No bitstream was packed, because
link_clk and proc_clk miss.
