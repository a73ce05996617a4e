# Full-size run 8: only proc_clk missed

The netlist of commit 97e2b73 (the RTL of runs 6 and 7) was placed with the
floorplan of commit 789ef21 on seeds 1, 2 and 3 side by side: the four
rectangles, clusters that feed both blocks and misnamed high-fanout
registers left free, and no link reset region. Every clock was constrained
and no allow option was used. All three seeds went through HeAP (1,186 to
1,638 s) and the annealing refinement (1,125 to 1,420 s) without stalling,
and router2 took 205 to 247 s. Every seed missed proc_clk, so no bitstream
was packed. No seed printed a hold violation line or a related-clock check,
and every crossing path that nextpnr reported stayed below its bound and
ended in an instance that `flow/crossings.csv` names (the closest, proc_clk
to osc_clk on seed 2, at 4.57 of 8.00 ns).

## Before and after

| Clock | Target MHz | Run 2, best of four | Run 7, seed 4 | Run 8, seed 1 | Run 8, seed 2 | Run 8, seed 3 |
|---|---|---|---|---|---|---|
| proc_clk | 125 | 98.6 | 112.7 | 105.6 | 114.2 | 90.8 |
| link_clk | 125 | 110.4 | 108.5 | 97.3 | 128.2 | 95.6 |
| ADC A gearing | 150 | 166.8 | 160.1 | 174.7 | 172.2 | 186.4 |
| ADC B gearing | 150 | 165.0 | 172.0 | 155.3 | 175.6 | 180.6 |
| ref_clk | 100 | 180.7 | 131.1 | 134.6 | 131.3 | 133.9 |
| rgmii_rxc | 125 | 189.9 | 185.8 | 187.1 | 154.1 | 171.9 |
| osc_clk | 62 | 131.0 | 97.4 | 88.0 | 89.1 | 88.7 |

Seed 2 meets every clock but proc_clk, which is 8.6 % short. Run 2's column
takes the best seed of each clock.

## Cause

    proc_clk 8.76 ns (seed 2): chain[1].config_local_TRELLIS_FF_Q (108, 74)
        -> routing 2.43 ns -> chain[1].frontend.channel[5].unit.below_..._LUT4 (108, 62)
        -> routing 3.32 ns -> chain[1].frontend.channel[9].unit.below_..._LUT4 (109, 68)
    proc_clk 11.01 ns (seed 3): chain[0].config_local_TRELLIS_FF_Q_358 (14, 62)
        -> routing 3.11 ns -> chain[0].frontend.channel[5].unit.below_..._LUT4 (14, 56)
        -> routing 4.54 ns -> chain[0].frontend.channel[15].unit.below_..._LUT (13, 76)
    link_clk 10.46 ns (seed 3): clocks.link_reset_sync.rst_TRELLIS_FF_Q (124, 21)
        -> routing 9.78 ns -> link.registers.settings_held_TRELLIS_FF_Q_866 (43, 78)

On every seed the worst proc_clk path runs from a trigger setting to the
`below` comparison of the channel front ends. The logic that combines the
setting is the same for all sixteen channels, so Yosys builds it once in one
channel and feeds the other fifteen from there, and the shared net spans 6
to 20 rows of the block. The RTL fix is to register the combined setting in
each channel (or in each group of four), so that no combinational net leaves
a channel. Run 7's limit, the unregistered normalization multiplier, is the
next path behind it.

link_clk is met on seed 2 and missed on seeds 1 and 3 by the link reset,
which the placer put at x 113 to 124 on every seed without the link reset
region, as in run 4. It needs the RTL fix named in run 7.

## Placement

`full-run-8-placement.png` shows seed 2 before routing: green block_a, blue
block_b, orange capture_a, purple capture_b, pink the link (no region), grey
I/O cells and I/O logic, yellow clock cells, white the region outlines, and
red, cyan, magenta, lime, teal and lavender the cells left free (top-level
registers, `chain[0]` and `chain[1]` cells, clocking, time base, time
crossing).

## Not checked

Seed 4 was not run, so the release rule of the committed seed and one of
three others was not tried. A trial that limits the block regions to rows 2
to 72, to keep the preparation unit near the lowest multiplier row, was
started on seed 1 as run 9.
