# Full-size run 21: no refinement stall, link_clk limited by the ring's route decision

This run places the netlist of the RTL of commit 0179d39, which registers
the frame assembler's full-frame comparison (the limiting path of run 20),
synthesized from the tree of 5286175 (30,100 LUT4, 8,330 CCU2C, 60,347
flip-flops, 763 LUT RAMs, 119 DP16KD, 130 MULT18X18D). The crossing check
names all 2,897 endpoint bits in 148 groups by 104 table rows. The flow is
that of commit fa92e58: the floorplan gives the capture EBRs and block A's
multipliers regions of their own, so that the annealing refinement after
HeAP cannot stall (doc/floorplan.rst, section "Refinement after HeAP").
Seeds 1 to 4 ran side by side from 12:50 UTC, with the coverage, long,
four-state and netlist smoke runs sharing the 15 cores.

## Placement

Every seed finished HeAP and the refinement. Seed 1, which stalled in the
refinement in runs 18 and 20, finished it in 839 s.

| Seed | HeAP | First pass | Refinement | Routing |
|---|---|---|---|---|
| 1 | 1,764 s | 77 s | 839 s | stopped, 64,000 arcs left |
| 2 | 1,451 s | 75 s | 950 s | 6,528 s, link_clk 114.9 MHz |
| 3 | 1,545 s | 87 s | 1,072 s | stopped, 48,000 arcs left |
| 4 | 1,446 s | 94 s | 981 s | stopped, 527 arcs left |

Seeds 1, 3 and 4 were still routing when the machine was shut down, about
three and a half hours after the start, and their logs were lost with it.
The figures above are from the last reading of their logs before that:
router1 had about 64,000 arcs left on seed 1 and 48,000 on seed 3, both
still falling, and 527 on seed 4, which was in a slow tail of about 350 s
per 1,000 iterations. None of the three has a routed result.

The same floorplan was also run on run 20's netlist with seed 1, whose
refinement stalled in run 20 and again, line for line, in a repeat of it
with the old floorplan. With the new floorplan its refinement finished in
917 s; that run was stopped after it.

## Result

| Clock | Target MHz | Seed 2 routed | Seed 2 estimate after placement | Run 19 seed 2 routed |
|---|---|---|---|---|
| proc_clk | 125 | **125.1** | 82.6 | 138.5 |
| link_clk | 125 | **114.9** | 91.8 | 128.1 |
| ref_clk | 100 | 125.0 | 88.6 | 135.8 |
| rgmii_rxc | 125 | 190.1 | 167.7 | 189.7 |
| osc_clk | 62 | 118.3 | 77.9 | 114.9 |
| ADC A gearing | 150 | 169.0 | 131.0 | 181.7 |
| ADC B gearing | 150 | 196.5 | 204.5 | 181.6 |

The ADC bit clocks reach 613.9 MHz or more against 300. Seed 2 printed no
hold violation line (`clock_report: 17 constrained clock nets, 10 clocks
with paths, 2 without, 0 related crossings, 0 hold violation lines`), and
every routed crossing is named by the table.

## What limits it

    8.70 ns  link_clk  link.ring.outbound.stored_zero (62, 86) -> 2.40 ns ->
                       paused_seen LUT (23, 77) -> bypass_offered LUT ->
                       record_room LUT (18, 76) -> start_record_write ->
                       2.62 ns -> stored_zero LUTs (62, 86)
    7.99 ns  proc_clk  chain[0].capture.proc_rst (43, 88) -> 4.77 ns ->
                       chain[1].capture.vectors.read_rst LUT (120, 52) ->
                       2.35 ns -> read_state_high (122, 13)

The link_clk path is a loop in the outbound ring: the flag that the ring
holds no frame decides whether a frame at the head of the assembler goes to
the MAC or to the ring, and a ring write clears the flag in the same cycle.
The ring's logic lay between x 18 and x 62 in the link band, so the loop
crossed 44 columns twice. The proc_clk path is the proc_clk reset, whose
flip-flop the floorplan leaves free because most of its loads are in the
link, reaching capture B's vector FIFO at the far edge. Every other unit of
the chain takes a copy of that reset two stages from the synchronizer; the
capture units take it directly.

## Placement picture

`full-run-21-placement.png` is seed 2, drawn from its placement dump by
`scripts/placement_png.py` at 6 pixels per tile, after its palette was
extended to twenty colours so that the eight regions and the free groups
no longer share one. Each tile takes the colour of the region of most of
its cells, or of their top-level instance where they have none:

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
| red (230, 25, 75) | top-level cells without a region |
| cyan (70, 240, 240), magenta (240, 50, 230) | cells of `chain[0]` and `chain[1]` left without a region |
| light green (210, 245, 60), mint (170, 255, 195), olive (128, 128, 0) | clocking, time base and time crossing, without a region |
| grey (200, 200, 200) | I/O cells |
| yellow (255, 255, 0) | clock cells |
| white lines | region outlines |

Teal, lavender and brown mark the few tiles of the marker check, the clock
monitor and its register slave.
