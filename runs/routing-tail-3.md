# Routing tail 3: seed 1 of run 25 replayed, and router2 on run 25's placements

Seed 1 of full-size run 25 (runs/full-run-25.md, the netlist of RTL commit
729be40, SHA-256 5cb5ad8a...2035) had not finished router1 after 18,964 s,
with 219 arcs left, when that session ended. This record replays it with
router1's debug output to find where its tail lies, and routes the four
placements of run 25 with router2. Both ran on 2026-12-26 from fresh clones
of commit 0f80976, whose `rtl/`, `constraints/`, `flow/` and `scripts/` are
those of run 25, on the netlist file of run 25.

## Seed 1 replayed with router1's debug output

From 06:03 UTC:

    PLACEMENT_DUMP=build/placement.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
      --json <run 25>/full/courante.json --lpf constraints/courante.lpf \
      --placer heap --placer-heap-cell-placement-timeout 0 --router router1 --seed 1 \
      --pre-place flow/floorplan.py --pre-route scripts/placement_dump.py --debug-router 2>&1 |
      python3 scripts/router1_tail.py --regions flow/floorplan.py --window 5000 --top 12

These are the options of `flow/pnr.sh`, without its report and bitstream
outputs, and with `--debug-router`. The placement dump is byte for byte that
of run 25's seed 1, and router1's progress lines equal run 25's, for
example at 500,000 iterations (137,784 arcs routed with rip-up and 352,280
without, 4,238 left) and at 554,000 (195 left). The replay took 2,649 s to
520,000 iterations against 1,618 s in run 25, and 9,877 s to 554,000
against 8,849 s, beside the other runs of this record, so it repeats run
25's route step by step, more slowly.

It was stopped at 09:27:56 UTC, after 3 h 24 min of wall time and 554,740
iterations, to free the core before the end of the session. Its last
progress line, at 9,877 s, had 195 arcs left, and `scripts/router1_tail.py`
ended with `router1_tail: FAIL routing did not complete`.

Progress (iterations, arcs routed with and without rip-up, their last batch, arcs left, seconds of the batch and since the route started):

    router1_tail: 100000 |    14696      85303 |  175   825 |    190910|       1.47     156.76|
    router1_tail: 450000 |   117929     323583 |  302   648 |     17129|       5.39    1445.94|
    router1_tail: 500000 |   137784     352280 |  456   544 |      4238|       9.87    1866.20|
    router1_tail: 520000 |   145951     363874 |  486   514 |       603|      12.88    2649.01|
    router1_tail: 540000 |   155650     374148 |  471   529 |       184|       9.81    7268.33|
    router1_tail: 554000 |   162363     381435 |  479   521 |       195|      75.67    9876.69|

Up to about 505,000 iterations the rip-ups move between the link band and
both blocks. From 510,000 on, with fewer than 1,000 arcs left, they gather
in block A (57 to 83 % of each batch up to 525,000, then 98 to 99 %), and
the nodes that each batch of 5,000 arcs visits grow from about 11 million
to between 58 and 225 million:

    router1_tail: iterations 500000-504999, 53 s, 5000 arcs, 10858776 nodes visited, 2367 wires ripped up (link 82 %, block_a 16 %, block_b 1 %)
    router1_tail: iterations 510000-514999, 182 s, 5000 arcs, 21536534 nodes visited, 2120 wires ripped up (block_a 83 %, block_b 10 %, link 6 %, capture_a 1 %)
    router1_tail: iterations 520000-524999, 1341 s, 5000 arcs, 121173386 nodes visited, 2645 wires ripped up (block_a 74 %, block_b 22 %, link 3 %, capture_a 0 %, outside 0 %)
    router1_tail: iterations 525000-529999, 1136 s, 5000 arcs, 113894031 nodes visited, 2759 wires ripped up (block_a 98 %, block_b 1 %, capture_a 0 %, link 0 %)
    router1_tail:   ripped wires at (24, 30) 26, (22, 31) 21, (23, 30) 19, (26, 31) 18, (27, 31) 18, (51, 53) 17, (25, 31) 17, (19, 32) 17, (23, 28) 17, (23, 31) 17, (28, 30) 16, (27, 32) 15
    router1_tail:   nodes visited for sinks at (45, 34) 11879069, (44, 34) 11383980, (45, 10) 10606677, (41, 34) 10267638, (41, 10) 9889534, (40, 34) 8358418, (44, 10) 7964908, (35, 34) 7790574, (40, 10) 7238828, (31, 34) 6500525, (36, 34) 5961345, (32, 34) 3388751
    router1_tail: iterations 550000-554740, 1856 s, 4741 arcs, 224911330 nodes visited, 2611 wires ripped up (block_a 99 %, capture_a 1 %)
    router1_tail:   ripped wires at (18, 30) 32, (19, 30) 23, (13, 14) 20, (26, 20) 18, (14, 14) 16, (25, 21) 16, (14, 12) 15, (24, 20) 15, (20, 28) 14, (13, 13) 13, (19, 31) 13, (26, 21) 13
    router1_tail:   nodes visited for sinks at (18, 10) 46008532, (14, 10) 44537992, (17, 10) 33903868, (32, 34) 20960159, (31, 34) 19604258, (35, 34) 15657363, (13, 10) 15474974, (27, 10) 3713407, (26, 10) 3410488, (36, 34) 3256187, (8, 34) 2350680, (9, 34) 2106953
    router1_tail: whole route, iterations 1-554740, 12261 s, 554740 arcs, 1310440969 nodes visited, 184398 wires ripped up (block_a 39 %, link 31 %, block_b 28 %, capture_a 1 %, capture_b 1 %, outside 0 %)

The sinks whose searches cost the most lie in rows 10 and 34, block A's
multiplier rows, at x 13 to 45, and the wires ripped up lie mostly at x 13
to 28 in rows 12 to 35, between and beside the two rows. The whole route's
summary counts its seconds from the script's start, placement included. In the batch of 515,000 to 519,999
block B took 38 % of the rip-ups, around its EBR row 22 at x 80 to 92.
This is the place that seed 2 of run 24 fought over on the netlist of
c58910a (runs/routing-tail-2.md): the routes into block A's multipliers.
The logic placed at x 15 to 35, rows 18 to 36, in seed 1's placement is
mostly block A's layer 2 (547 cells), the integral queue in front of
normalization (508), the front ends of channels 12 to 14 (934), the
energy stage's `admit_held` register (255) and the event integrals (251),
counted from the placement dump by hierarchy name.

Block A's multiplier rows are full in every seed of run 25: 24 of 24 sites
in rows 10 and 34 and 17 of 24 in row 58. Seed 1 differs from seeds 2 to
4 in block B, which it placed 22, 24 and 19 into the three rows against
24, 24 and 17. The wire demand estimate of `scripts/congestion_map.py
demand` does not set seed 1 apart: block A 235,785 against 234,633 to
240,310 on seeds 2 to 4, and a 99th percentile of 139.1 against 133.8 to
148.0.

## router2 on the placements of run 25

The four seeds were placed again with `ROUTER=router2 flow/pnr.sh` from
07:22 UTC, side by side with the replay and one more run. Each placement
dump equals run 25's of the same seed byte for byte. router2 did not
converge on any seed, as on the floorplans of runs 12 to 14
(runs/full-run-14.md): the overused wires fell to a least count and grew
again, and the four runs were stopped at 08:15 UTC.

| Seed | Overused wires after iteration 1 | Least (iteration) | Last (iteration) |
|---|---|---|---|
| 1 | 80,199 | 4,527 (18) | 6,660 (28) |
| 2 | 79,674 | 5,113 (17) | 7,540 (26) |
| 3 | 80,465 | 6,998 (14) | 13,054 (27) |
| 4 | 80,308 | 3,509 (21) | 9,241 (35) |

## What follows from it

Seed 1's route on this netlist repeats itself exactly, and it has not
ended in 18,964 s of run 25 nor in the 9,877 s of this replay. A release
can therefore not be built on it within a session, and router2 is no way
around it. Commit 15eea69 then made seed 3 the seed of `make pnr`, which
does not meet the release rule on the committed seed (runs/full-run-25.md,
section "Committed seed"). The changes that would shorten the tail itself
are those of runs/routing-tail-2.md: keep the wide integral logic away
from the multiplier rows, or register the multiplier inputs beside their
sites. Neither was run: the second changes the RTL, which this sign-off
leaves out, and the first would place every seed anew.

## Not read

Which nets the rip-ups belong to was not read, because router1's debug
stream names the wires it rips up but not their nets. router2 ran without
`--router2-heatmap`, so where its overuse lay was not read.
