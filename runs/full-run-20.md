# Full-size run 20: the registered frame start, link_clk within 2.1 %

This run places the netlist of commit 9c1a262: run 19's netlist with the
frame start registered in the arbiter, so that it is formed from the
arbiter's registers and crosses the link band once (doc/link.rst, section
"Transmit"). Synthesis gives the cell counts of run 19 within a few cells
(54,807 COMB and 60,346 flip-flop sites used after packing); the crossing
check names all 2,897 endpoint bits in 149 groups by 104 table rows. The
flow is that of run 19, seeds 1 to 4 side by side from 06:37 UTC, and seed
5 from 08:08, with runs 18 and 19, the top-level cases and a CI run sharing
the 15 cores.

## Result

| Clock | Target MHz | Seed 3 routed | Seed 3 estimate after placement | Run 19 seed 4 routed |
|---|---|---|---|---|
| proc_clk | 125 | **131.6** | 88.2 | 137.1 |
| link_clk | 125 | **122.3** | 93.8 | 117.4 |
| ref_clk | 100 | 119.6 | 80.7 | 132.8 |
| rgmii_rxc | 125 | 184.2 | 138.7 | 188.5 |
| osc_clk | 62 | 124.1 | 94.2 | 112.3 |
| ADC A gearing | 150 | 190.5 | 177.3 | 174.4 |
| ADC B gearing | 150 | 189.9 | 175.4 | 181.4 |

The ADC bit clocks reach 730.5 MHz or more against 300. Seed 3 printed no
hold violation line, and every routed crossing is named by the table. It
placed in 2,347 s of HeAP (1,872 s strict legalisation, 162 s for the first
pass) and routed in 5,164 s.

| Seed | HeAP | of which strict legalisation | State |
|---|---|---|---|
| 1 | 2,074 s | 1,626 s | no progress in the annealing refinement from 07:25 UTC (log at `at iteration #20`), stopped at 08:08 |
| 2 | 2,217 s | 1,840 s | routing, 2,235 arcs left after 11,254 s, stopped |
| 3 | 2,347 s | 1,872 s | routed, link_clk 122.3 MHz |
| 4 | 1,997 s | 1,629 s | routing, 41,714 arcs left after 11,296 s, stopped |
| 5 | 1,360 s | 1,104 s | routing, 119,085 arcs left after 6,341 s, stopped |

## What limits it

    8.18 ns  link_clk  link.assembler.record_count (58, 93) -> full-frame
                       comparison and timer -> record_step (58, 90) ->
                       (54, 80), 1.50 ns -> held_calibration LUT (58, 87),
                       1.19 ns -> record_count (58, 93)
    7.60 ns  proc_clk  chain[0].prepare.normalize.n1_amount -> final_input
                       LUTs (38, 9 to 39, 15)

The frame start no longer appears among the worst link_clk paths. The
worst is a loop inside the frame assembler: the record count through the
full-frame comparison, the flush decision and the record step back into
the count, eight LUTs in series spread over 14 rows. Commit 0179d39
registers the full-frame comparison; no full-size run has placed it.

## Placement

`full-run-20-placement.png` is seed 3 (legend of runs/full-run-14.md).

## Not done

The release rule is not met on this netlist, because link_clk misses on
the seed that routed. No bitstream was packed.
