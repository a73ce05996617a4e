# Full-size run 23: the RTL of c15d39a, committed seed meets every clock

This run places the netlist of commit c15d39a, synthesized from its tree
(30,424 LUT4, 8,414 CCU2C, 60,881 flip-flops, 763 LUT RAMs, 119 DP16KD,
130 MULT18X18D). Against run 22 (RTL of 7c7d8b1) the RTL carries the
pre-release fixes and the register stages of the design review, section
"Pre-release cases": the snapshot header built in a shift register, the
SYNC_PERIOD range judged as the sync slave takes the request, input and
output registers on the normalization's final multiplier, the frame
assembler's frame_valid kept twice, the ring's byte handshake flags
registered, and the receive events registered before their count sources.
The flow and floorplan are those of run 22 (commit fa92e58). The crossing
check names all 2,844 endpoint bits in 153 groups by 108 table rows. Seeds
1 to 4 ran side by side with `flow/pnr.sh` from 00:24 UTC, sharing the 15
cores with the netlist smoke test, the coverage runs and two CI runs.

It is not the release run, which starts from a clean checkout.

## Placement

| Seed | HeAP | Refinement | Routing |
|---|---|---|---|
| 1 | 649 s | 457 s | 5,176 s, every clock met |
| 2 | 862 s | 707 s | still routing after 7,431 s, 130 arcs left at 02:58 UTC |
| 3 | 624 s | 610 s | still routing after 7,663 s, 204 arcs left |
| 4 | 786 s | 498 s | still routing after 7,057 s, 273 arcs left |

## Result

Routed Fmax in MHz, with the estimate after placement in brackets:

| Clock | Target | Seed 1 | Run 22 seed 1 |
|---|---|---|---|
| proc_clk | 125 | **147.8** (117.7) | 130.0 |
| link_clk | 125 | **144.0** (110.6) | 127.9 |
| ref_clk | 100 | **118.4** (92.2) | 120.8 |
| rgmii_rxc | 125 | **153.3** (131.9) | 191.2 |
| osc_clk | 62 | **115.1** (78.2) | 117.8 |
| ADC A gearing | 150 | **201.6** (189.6) | 180.5 |
| ADC B gearing | 150 | **202.3** (215.4) | 206.1 |
| hold violation lines | | 0 | 0 |

The committed seed 1 met every clock, printed no hold violation line and
named every routed crossing, and `ecppack --compress` packed its bitstream
(1,553,197 bytes, not loaded into a device). link_clk now has 15.2 % of
margin on this seed against 2.3 % in run 22, and proc_clk 18.3 % against
4.0 %. The ADC bit clocks reach 759.3 MHz or more against 300.

    clock_report: 17 constrained clock nets, 10 clocks with paths, 2 without, 0 related crossings, 0 hold violation lines
    link_clk                                     125.00     143.97    15.2%
    proc_clk                                     125.00     147.82    18.3%
    ref_clk                                      100.00     118.41    18.4%
    rgmii_rxc                                    125.00     153.30    22.6%
    clock_report: every clock constrained and met, no hold violation, every crossing listed
    pnr: bitstream
    pnr: passed, seed 1

## What limits it

Seed 1:

    6.95 ns  link_clk  sync_slave.resync_number (78, 90) -> five LUTs of the
                       RESYNC completion and period_in_range -> sync_slave
                       request, 4.55 ns of routing
    6.77 ns  proc_clk  chain[1].capture.vectors.memory DOB (4.26 ns clock to
                       output) -> 2.50 ns -> out.samples (120, 13)

Neither path of run 22's seeds 1 to 3 (the snapshot header byte selection
and the normalization's final multiplier input) is among these. The
link_clk path is the sync slave's command decision around the period check
that run 22's seed 4 showed, and the proc_clk path is an EBR read without
its output register, with a long net from the capture's vector FIFO at the
right edge (known issue: the flow gives Yosys the EBR cell without
parameters).

## Placement picture

`full-run-23-placement.png` is seed 1, the committed seed, drawn from its
placement dump by `scripts/placement_png.py` at 6 pixels per tile. Each
tile takes the colour of the region of most of its cells, or of their
top-level instance where they have none. Grey tiles are I/O cells, yellow
ones clock cells, and white lines the region outlines.

| Colour | Cells |
|---|---|
| green (60, 180, 75) | block_a |
| blue (0, 130, 200) | block_b |
| orange (245, 130, 48) | capture_a |
| purple (145, 30, 180) | capture_b |
| pink (250, 190, 212) | link |
| navy (0, 0, 128) | vectors_a |
| maroon (128, 0, 0) | multipliers_a |
| apricot (255, 215, 180) | vectors_b |
| red (230, 25, 75) | top-level cells outside the regions |
| olive (128, 128, 0) | time_to_proc |
| mint (170, 255, 195) | time_base |

## Not checked

Seeds 2, 3 and 4 were still in router1's tail when this record was written, so their routed figures are unknown and the run does not show the release rule's second seed. No netlist of this run was simulated; the smoke test runs on the
netlist of the short parameters (runs/netlist-smoke-5.md).
