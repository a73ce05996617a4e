# Full-size run 4: four-rectangle floorplan with HeAP

The netlist of commit 0b44fd1 (the RTL of run 2) was placed with HeAP inside
the four rectangles that run 3 ended with (capture A, block A, block B,
capture B, the link free) and routed with router2 on seeds 1 and 2, every
clock constrained, no allow option. Seeds 3 and 4 were started and stopped
before routing to free their slots for run 5. Both routed seeds missed
timing, so no bitstream was packed. HeAP took 843 and 1,004 s, the
simulated-annealing refinement after it 959 and 978 s, and router2 374 and
509 s. The crossing table was checked on the reports afterwards with the
`scripts/clock_report.py` of the commit that adds this record.

## Before and after

| Clock | Target MHz | Run 2, best of four | Run 4, seed 1 | Run 4, seed 2 |
|---|---|---|---|---|
| proc_clk | 125 | 98.6 | 108.3 | 99.1 |
| link_clk | 125 | 110.4 | 120.7 | 108.6 |
| ADC A gearing | 150 | 166.8 | 107.7 | 105.7 |
| ADC B gearing | 150 | 165.0 | 150.0 (met by 0.01) | 147.6 |
| ref_clk | 100 | 180.7 | 107.1 | 100.5 |
| rgmii_rxc | 125 | 189.9 | 167.2 | 171.6 |
| osc_clk | 62 | 131.0 | 92.5 | 91.6 |

Run 2's column takes the best seed of each clock, not one run. No hold
violation line was printed (`0 hold violation lines` in `clocks.txt`), and no
related-clock check was reported. Every reported crossing path was within the
shorter period of its clocks and ended in an instance that
`flow/crossings.csv` names, once the table had rows for two endpoints that
nextpnr names otherwise than the netlist: the lane resets in the packed I/O
logic (`iologic adc_*_data_p`) and the gearing divider reset, which nextpnr
times as an endpoint without clock.

## Cause

The floorplan shortened the block paths of run 2, and proc_clk and link_clk
rose by 10 MHz on seed 1. The gearing clock of block A fell, because
registers of block A's capture unit were placed in capture B's region:

    sclk A 9.28 ns (seed 1): chain[0].capture.align.fault_TRELLIS_FF_Q_CE_LUT4_Z (10, 43)
        -> routing 4.68 ns -> chain[0].capture.align.fault_TRELLIS_FF_Q (113, 38)
    ref_clk 9.34 ns (seed 1): chain[0].capture.tag.tag_valid_TRELLIS_FF_Q (113, 37)
        -> routing 4.69 ns -> chain[0].capture.tag.arrived_LUT4_C (12, 37) -> routing 4.07 ns

Yosys merges identical logic of the two chains, so one LUT can feed a
flip-flop of each block. The floorplan joined both flip-flops into that LUT's
cluster and gave the cluster the region of the majority, which pulled
block A registers across the die. From run 6 on, a cluster whose flip-flops
disagree is left without a region.

The other worst paths:

    link_clk 8.28 ns (seed 1): clocks.link_reset_sync.rst_TRELLIS_FF_Q (113, 41)
        -> routing 3.94 ns -> link.assembler.fits_new_LUT4_B_Z_LUT4_Z_1 (53, 19)
    proc_clk 9.23 ns (seed 1): chain[0].prepare.normalize.gain_count_TRELLIS_FF_Q_1 (49, 74)
        -> routing 2.28 ns -> issue_channel_LUT4_Z_3 (45, 77) -> routing 3.49 ns
        -> m0_gain_TRELLIS_FF_Q_DI_LUT4_Z_12 (59, 65)
    proc_clk 10.09 ns (seed 2): chain[1].config_local_TRELLIS_FF_Q_357 (98, 83)
        -> routing 3.79 ns -> chain[1].frontend.channel[6].unit.below (110, 63)
        -> routing 3.12 ns -> chain[1].frontend.channel[4].unit.below (106, 69)

The link reset is one flip-flop for the whole link and the link_clk parts of
both arrays, and the placer puts it between them. The proc_clk paths are
spread over 10 to 20 tiles inside a block region, because a block uses less
than half of its region's logic sites.

## Placement

`full-run-4-placement.png` shows seed 1 before routing, 6 pixels per tile,
each tile coloured by the region of most of its cells. White lines outline
the regions.

| Colour | Cells |
|---|---|
| green | block_a |
| blue | block_b |
| orange | capture_a |
| purple | capture_b |
| pink | link (no region) |
| red, cyan, magenta, lime, teal, lavender | top-level registers, `chain[0]` and `chain[1]` cells left without a region, clocking, time base, time crossing |
| grey | I/O cells and I/O logic |
| yellow | PLLs, clock buffers, edge clocks and dividers |

The link settles under the RGMII pins and spreads into both blocks' upper
halves, where it shares the multiplier row 10 with the arrays.

## Not checked

Seeds 3 and 4 did not route. The netlist is that of run 2, without the
pipelining that the next runs take in.
