# Full-size run 22: seeds 1, 2 and 3 meet every clock with hold clean

This run places the netlist of commit 7c7d8b1, synthesized from its tree
(30,090 LUT4, 8,330 CCU2C, 60,355 flip-flops, 763 LUT RAMs, 119 DP16KD,
130 MULT18X18D). Against run 21 it changes the two limiting paths of run
21's seed 2: the outbound ring's stored flag takes its next state from the
ring write worked out for both of its values, with a kept copy for the
status bit (runs/sdram-rings.md, section "The stored flag expanded on its
own value"), and the proc_clk side of each capture takes proc_rst through
two kept registers of its own, like the other units of its chain
(doc/clocks.rst, section "Reset copies"). The flow and floorplan are those
of commit fa92e58. The crossing check names all 2,900 endpoint bits in 147
groups by 104 table rows. Seeds 1 to 4 ran side by side with `flow/pnr.sh`
from 16:37 UTC, sharing the 15 cores with `make test`, the unit timing
runs and, later, a CI run.

## Placement

| Seed | HeAP | Refinement | Routing |
|---|---|---|---|
| 1 | 826 s | 622 s | 12,931 s, every clock met |
| 2 | 655 s | 518 s | 8,881 s, every clock met |
| 3 | 690 s | 580 s | 6,118 s, every clock met |
| 4 | 638 s | 653 s | 8,836 s, link_clk 124.6 MHz |

No seed stalled in the refinement.

## Result

Routed Fmax in MHz, with the estimate after placement in brackets:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run 21 seed 2 |
|---|---|---|---|---|---|---|
| proc_clk | 125 | **130.0** (107.7) | **138.0** (110.6) | **136.9** (118.7) | 141.5 (119.2) | 125.1 |
| link_clk | 125 | **127.9** (104.6) | **130.8** (105.5) | **130.6** (106.8) | **124.6** (91.2) | 114.9 |
| ref_clk | 100 | 120.8 (97.3) | 127.2 (88.7) | 125.8 (93.9) | 130.1 (104.7) | 125.0 |
| rgmii_rxc | 125 | 191.2 (160.9) | 181.9 (139.9) | 189.9 (182.7) | 173.2 (129.8) | 190.1 |
| osc_clk | 62 | 117.8 (80.6) | 116.3 (79.8) | 121.3 (81.4) | 115.3 (83.1) | 118.3 |
| ADC A gearing | 150 | 180.5 (146.5) | 165.7 (145.2) | 179.5 (164.5) | 171.7 (187.8) | 169.0 |
| ADC B gearing | 150 | 206.1 (206.8) | 189.8 (196.5) | 176.1 (196.5) | 200.8 (192.0) | 196.5 |
| hold violation lines | | 0 | 0 | 0 | 0 | 0 |

Seeds 1, 2 and 3 met every clock, printed no hold violation line, named
every routed crossing, and packed their bitstreams. Seed 4 misses link_clk
by 0.02 ns (8.02 ns against 8.00); it too printed no hold violation line
and named every routed crossing. The committed seed is 1 (`SEED ?= 1` in
`flow/Makefile.inc`), so the rule of the requirements for a release, every
clock met with hold on the committed seed and on at least one of three
others, all four reported, is met by this run.

The ADC bit clocks reach 712.3 MHz or more against 300 on every routed
seed. From seed 3's
`clocks.txt`:

    clock_report: 17 constrained clock nets, 10 clocks with paths, 2 without, 0 related crossings, 0 hold violation lines
    link_clk                                     125.00     130.63     4.5%
    proc_clk                                     125.00     136.93     9.5%
    clock_report: every clock constrained and met, no hold violation, every crossing listed
    pnr: bitstream
    pnr: passed, seed 3

The committed seed 1's `clocks.txt`:

    clock_report: 17 constrained clock nets, 10 clocks with paths, 2 without, 0 related crossings, 0 hold violation lines
    link_clk                                     125.00     127.86     2.3%
    proc_clk                                     125.00     129.95     4.0%
    ref_clk                                      100.00     120.80    20.8%
    clock_report: every clock constrained and met, no hold violation, every crossing listed
    pnr: bitstream
    pnr: passed, seed 1

and seed 3's `nextpnr.log`:

    Info: Max frequency for clock                '$glbnet$link_clk': 130.63 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                 '$glbnet$ref_clk': 125.77 MHz (PASS at 100.00 MHz)
    Info: Max frequency for clock                '$glbnet$proc_clk': 136.93 MHz (PASS at 125.00 MHz)

The bitstreams of seeds 1, 2 and 3 were packed by `ecppack --compress`
(1,555,907, 1,547,553 and 1,552,451 bytes). None was loaded into a device.
Resources of seed 3: LUT4 and carry cells 54,844 of 83,640
(65 %), flip-flops 60,355 (72 %), LUT RAMs 763, EBR 119 of 208, multipliers
130 of 156 (83 %), I/O 121 of 365.

## What limits it

Seed 3:

    7.66 ns  link_clk  link.snapshots.issue_index (51, 73) -> seven LUTs
                       of the snapshot header byte selection (66..72,
                       71..74) -> stage_header_byte (70, 71)
    7.30 ns  proc_clk  chain[0].prepare.normalize.n1_scaled (45, 13) ->
                       six LUTs of final_input (42..44, 8..12) -> 1.66 ns
                       -> final_multiply MULT18X18D (18, 10)
    7.95 ns  ref_clk   time_base.pulse_start (61, 68) -> 1.45 ns ->
                       marker_check start_in_window carry chain (58..61,
                       75..80)

The same snapshot header path limits the link_clk of seeds 1 and 2 (7.82
and 7.65 ns, from `issue_index` at (50, 74) and (50, 73)), and the same
marker check path seed 1's ref_clk (8.28 ns against 10). Seed 1's proc_clk
path runs from `chain[0].frontend.group_ready` (21, 5) through the pile-up
decision, with a 2.51 ns net from (24, 5) to (32, 43), into the front
end's output state (42, 37) (7.70 ns). Seed 2's proc_clk path is a pile-up comparison of chain[1]'s
front end (7.25 ns). Seed 4's link_clk path runs from the sync
slave's held data through the carry chain of its period comparison into
its status (8.02 ns, `sync_slave.held_data` (84, 80) -> 1.39 ns -> ...
-> `sync_slave.status` (90, 76)).

Neither changed path is among those of any seed. The link_clk path of
seeds 1 to 3 is logic depth in the snapshot source's header selection; the
proc_clk paths are decisions of a front end or of the normalization whose
LUTs lie far apart in the block's region.

## Placement picture

`full-run-22-placement.png` is seed 1, the committed seed, drawn from its placement dump by
`scripts/placement_png.py` at 6 pixels per tile. Each tile takes the colour
of the region of most of its cells, or of their top-level instance where
they have none:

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
| teal (0, 128, 128), lavender (220, 190, 255), brown (170, 110, 40) | marker check, clock monitor and its register slave |
| grey (200, 200, 200) | I/O cells |
| yellow (255, 255, 0) | clock cells |
| white lines | region outlines |
