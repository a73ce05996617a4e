# Full-size run 15: the merged link paths, one seed placed in 2.6 hours

This run places the netlist of commit 0472753, which holds the registered
link paths and the per-unit link_clk reset copies merged after run 14
(doc/clocks.rst, section "Reset copies"). Synthesis gives 27,369 LUT4,
8,256 CCU2C, 59,722 flip-flops, 763 LUT RAMs, 119 DP16KD and 130
MULT18X18D. The flow is that of run 14: `flow/pnr.sh` with HeAP, the
regions of `flow/floorplan.py` and router1, on seeds 1 to 4 side by side.
Every clock is constrained and no allow option is given.

## Result

Only seed 4 finished placement. Seeds 1, 2 and 3 were still in HeAP's
first strict legalisation after 2 h 30 min and were stopped, so that a
later netlist could use the cores.

| Clock | Target MHz | Seed 4 routed | Seed 4 estimate after placement |
|---|---|---|---|
| proc_clk | 125 | 141.9 | 108.1 |
| link_clk | 125 | **110.9** | 75.4 |
| ref_clk | 100 | 130.4 | 103.5 |
| rgmii_rxc | 125 | 167.0 | 129.8 |
| osc_clk | 62 | 126.0 | 89.6 |
| ADC A gearing | 150 | 194.8 | 179.1 |
| ADC B gearing | 150 | 184.6 | 181.3 |

No hold violation line, and every routed crossing is named by the table
(`scripts/clock_report.py`). HeAP took 9,530 s, of which 9,294 s strict
legalisation; router1 took 2,957 s.

## What limits it

    9.02 ns  link_clk  link.transmitter.paused -> arbiter frame start
                       -> outbound snapshot reader start -> snapshot slot state
    7.05 ns  proc_clk  chain[0].prepare.normalize amount -> final_input
                       -> normalize.final_multiply DSP (2.0 ns last net)

The merged link paths removed run 14's worst path (the pause state into
the readers' memory address, 10.45 ns) and raised link_clk from 95.7 to
110.9 MHz on this seed. The MAC's pause register still reaches the outbound
ring through the frame start, now into the snapshot slot's state: 3.2 ns of
the path is the one net from the MAC to the arbiter, across the link band.
Run 16 and commit fa68fb2 take this path further.

## Placement

`full-run-15-placement.png` is seed 4: green block_a, blue block_b, orange
capture_a, purple capture_b, pink the link band, white the region outlines,
grey I/O cells and yellow clock cells; cells without a region take the
colour of their unit (legend of runs/full-run-14.md).

## Not done

Seeds 1 to 3 did not finish placement, so the release rule is not met on
this netlist. No bitstream was packed, because link_clk misses.
