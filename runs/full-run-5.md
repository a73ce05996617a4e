# Full-size run 5: pipelined array input and weight writes

The netlist of commit b3af0e6 was placed and routed on seeds 1 and 2 with
the floorplan of run 4, every clock constrained, no allow option. Its RTL
adds the first pipelining of the array: a credit-paced two-stage input pipe,
staged weight and bias writes and a register tree for the activation
broadcast. Both seeds missed timing and wrote no bitstream. The machine was
shared with other runs, and HeAP took 1,208 and 1,281 s, the refinement 1,731
and 1,828 s and router2 320 and 367 s. No hold violation and no related-clock
check was reported, and every reported crossing matched `flow/crossings.csv`.

## Before and after

| Clock | Target MHz | Run 4, seed 1 | Run 4, seed 2 | Run 5, seed 1 | Run 5, seed 2 |
|---|---|---|---|---|---|
| proc_clk | 125 | 108.3 | 99.1 | 97.4 | 103.8 |
| link_clk | 125 | 120.7 | 108.6 | 88.1 | 105.8 |
| ADC A gearing | 150 | 107.7 | 105.7 | 99.9 | 96.7 |
| ADC B gearing | 150 | 150.0 | 147.6 | 148.3 | 146.6 |
| ref_clk | 100 | 107.1 | 100.5 | 109.2 | 102.4 |
| rgmii_rxc | 125 | 167.2 | 171.6 | 176.8 | 153.8 |
| osc_clk | 62 | 92.5 | 91.6 | 130.5 | 140.0 |

The array paths of run 2 are gone from the worst paths, but no clock got
better, because the worst paths are now made by the floorplan script.

## Cause

    link_clk 11.35 ns (seed 1): clocks.link_reset_sync.rst_TRELLIS_FF_Q (109, 9)
        -> routing 10.67 ns -> link.registers.settings_held_TRELLIS_FF_Q_870 (12, 59)
    proc_clk 9.63 ns (seed 2): chain[0].capture.proc_rst_TRELLIS_FF_Q (2, 44)
        -> routing 3.18 ns -> chain[1].energy.record_valid_LUT4_C (63, 44)
        -> routing 2.42 ns -> chain[1].prepare.tags.flight_read_next (68, 76)
    sclk A 10.01 ns (seed 1): chain[0].capture.align.fault_TRELLIS_FF_Q_CE_LUT4_Z (6, 33)
        -> routing 4.83 ns -> chain[0].capture.align.fault_TRELLIS_FF_Q (121, 31)
    proc_clk 10.26 ns (seed 1): chain[0].prepare.head_pop (48, 77)
        -> routing 5.60 ns -> chain[0].prepare.fifo_integrals DPRAM (29, 64)

The proc_clk reset is the last stage of the clocking unit's synchronizer,
and Yosys names it `chain[0].capture.proc_rst` after the capture port that
it feeds, so the floorplan held it in capture A's region at x 2, while 1,665
of its 1,796 loads are in the link and the merge. The floorplan now leaves
free every flip-flop with more than 16 loads of which fewer than half are in
its region (four flip-flops in this netlist).

Block A's alignment and tag registers were still in capture B's region,
because this run used the cluster rule of run 4. The link reset drives the
held settings registers of the register file, which the placer spreads
over the die towards the chains that read them, so the reset net crosses
the die. The link reset region of run 6 shortens the first half of that net,
but the held settings need a reset copy of their own or none at all, which
is RTL work.

## Placement

`full-run-5-placement.png` shows seed 2 before routing with the colours of
run 4 (green block_a, blue block_b, orange capture_a, purple capture_b, pink
the link without a region, grey I/O, yellow clock cells, other colours the
cells left free, white the region outlines).

## Not checked

Seeds 3 and 4 were not run. The gearing clock of block A and the two
misnamed registers make this run a test of the floorplan script more than
of the pipelining.
