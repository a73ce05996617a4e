# Full-size run 18: the small reset groups as logic, placement in minutes

This run tests whether turning the synchronous resets of small flip-flop
groups into logic (doc/floorplan.rst, section "Control sets") shortens
HeAP's strict legalisation, which decided the time of runs 15 to 17. Its
netlist is the RTL of commit fa68fb2 synthesized with an early form of the
flow of commit 04be47f: the same groups were unmapped, but the cells were
named on `dffunmap` command lines instead of through a selection file, which
took 348 s of Yosys time and gave a netlist with the same cell counts to
within 41 LUT4 and 6 carry cells (30,070 LUT4, 8,333 CCU2C, 60,345
flip-flops) but not the same bytes. Run 19 places the netlist of the
committed flow. The flow is otherwise that of run 16: regions, HeAP, router1,
seeds 1 to 6 side by side from 05:51 UTC, with run 19 from 05:58, run 20
from 06:37 and the top-level cases sharing the 15 cores.

## Result: placement

| Seed | First HeAP pass | HeAP passes | HeAP | of which strict legalisation |
|---|---|---|---|---|
| 1 | 105.7 s | 29 | 2,264 s | 1,862 s |
| 2 | 116.8 s | 31 | 2,045 s | 1,642 s |
| 3 | 119.3 s | 25 | 1,633 s | 1,296 s |
| 4 | 88.5 s | 24 | 1,394 s | 1,089 s |
| 5 | 89.1 s | 28 | 2,000 s | 1,630 s |
| 6 | 118.7 s | 18 | 1,171 s | 929 s |

Every seed finished HeAP in 20 to 38 minutes, and the first pass took 88 to
119 s on each. On the netlist of fa68fb2 with the resets on LSR, none of six
seeds of run 17 had finished that first pass after 2 h 39 min, and in runs
15 and 16 it took 715 s on the fastest seed that finished.

## Result: routing

None. Seed 1 stopped making progress in the annealing refinement that
follows HeAP: its log stayed at `at iteration #15` from 06:41 UTC and it was
stopped at 07:03. Seed 5 was stopped at 07:03 while routing, seeds 4 and 6
at 07:34 and seeds 2 and 3 at 08:09, all to free cores for runs 19 and 20,
whose netlists come from committed flows. With up to fourteen nextpnr runs and
the top-level cases on 15 cores, router1 ran at a fraction of its speed in run
16 (65,000 arcs after 1,464 s on seed 6, against 229 s on run 16's seed 3).

## Placement

No picture is committed: no seed of this netlist finished routing, and
runs 19 and 20 carry the pictures of this flow.
