# Routing tail 2: where router1 stalls on seed 2 of run 24

Seed 2 of full-size run 24 (runs/full-run-24.md, RTL of commit c58910a)
took 14,268 s of router1, of which about 11,000 s with fewer than 1,000
arcs left. This run routes the same placement again with router1's debug
output and sums where its rip-ups and its searches lie.

## How it was run

`scripts/placement_load.py` binds every logic cell, LUT RAM, EBR and
multiplier of the placement dump of run 24's seed 2 to its site before
placement, and nextpnr's own placement step places the I/O logic and clock
cells beside their pins as usual. The placer then has nothing to move, and
its timing estimate after placement equalled that of run 24's seed 2 for
every clock. After 1,000 iterations 259,717 arcs were left against
259,729 in run 24, so the replay is close to the original but not
identical; which of the cells that the load leaves to nextpnr make the
difference was not read. From 00:16 UTC on the release
machine, beside the release runs:

    PLACEMENT_LOAD=<run 24>/full/seed2/placement.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
      --json <run 24>/full/courante.json --lpf constraints/courante.lpf \
      --pre-place scripts/placement_load.py --seed 2 --placer heap \
      --placer-heap-cell-placement-timeout 0 --router router1 --debug-router 2>&1 |
      python3 scripts/router1_tail.py --regions flow/floorplan.py --window 5000 --top 12

`scripts/router1_tail.py` reads the debug stream line by line and prints,
for every 5,000 iterations, the time, the nodes that the searches
visited, the wires ripped up by region and the tiles with the most rip-ups
and with the most nodes visited for their sinks. The run was stopped at
02:34 UTC after 8,156 s and 504,652 iterations, with 699 arcs left, to
free the core for the release runs; its summary ends with `router1_tail:
FAIL routing did not complete`.

## Result

Progress (iterations, arcs left, seconds since the route started):

    router1_tail: 100000 |    13975      86024 |  144   856 |    190554|       1.60     208.21|
    router1_tail: 300000 |    61477     231564 |  397   602 |     70974|       3.70     794.06|
    router1_tail: 450000 |   111890     328850 |  339   633 |     10118|       8.32    1556.24|
    router1_tail: 480000 |   123139     346803 |  317   646 |      1489|      42.84    1992.05|
    router1_tail: 490000 |   127412     352455 |  467   533 |       738|     160.92    2890.78|
    router1_tail: 500000 |   131848     357984 |  509   490 |       193|    1551.77    6203.68|
    router1_tail: 504000 |   133784     360039 |  512   482 |       699|    1114.51    8156.30|

Up to about 450,000 iterations the rip-ups move between the link band,
block B and block A. From then on they gather in block A, and the searches
grow by two orders of magnitude:

    router1_tail: iterations 450000-454999, 34 s, 5000 arcs, 4311986 nodes visited, 1849 wires ripped up (block_a 71 %, block_b 18 %, link 10 %, ...)
    router1_tail: iterations 480000-484999, 538 s, 5000 arcs, 48841465 nodes visited, 2390 wires ripped up (block_a 89 %, block_b 8 %, link 3 %, ...)
    router1_tail: iterations 495000-499999, 2239 s, 5000 arcs, 184105758 nodes visited, 2539 wires ripped up (block_a 100 %, ...)
    router1_tail:   ripped wires at (30, 31) 17, (27, 31) 14, (27, 33) 13, (32, 35) 13, (24, 34) 13, (20, 31) 13, (28, 33) 13, (28, 32) 13, ...
    router1_tail:   nodes visited for sinks at (23, 10) 29519488, (26, 10) 20048716, (22, 10) 16953283, (44, 10) 16867162, (27, 10) 15888380, ...
    router1_tail: iterations 500000-504652, 1985 s, 4653 arcs, 190477920 nodes visited, 2414 wires ripped up (block_a 97 %, ...)
    router1_tail:   ripped wires at (33, 31) 16, (28, 29) 15, (31, 33) 14, (34, 31) 14, (31, 34) 13, (30, 33) 13, ...
    router1_tail:   nodes visited for sinks at (35, 10) 30900268, (32, 10) 28977922, (31, 10) 18067518, (14, 10) 12958544, ...

In the tail the sinks whose searches cost the most lie in rows 10 and 34,
the multiplier rows of block A (x 13 to 45), and the wires ripped up lie at
x 20 to 34 in rows 29 to 38, around block A's second multiplier row. The
logic placed at x 27 to 34, rows 29 to 36, is mostly block A's two-entry
integral queue in front of normalization (`chain[0].prepare.fifo_integrals`,
279 cells), the energy stage's integral memory (117) and the array's
layer 2 (110), at the same density as the rest of the block (6.5 logic
cells per tile against 6.5 over block A's used tiles). The tail is
therefore not the link band, which the floorplan change of
runs/routing-tail.md relieved, but the routes into block A's multipliers
through the wide integral buses placed around its second multiplier row.

## What follows from it

Not tried in this run, each a change for a later full-size run: keep the
integral queue and the energy stage's integral memory out of the rows
next to the multiplier rows (a sub-region), register the multiplier inputs
in the tiles next to their sites, or narrow the integral queue, whose two
entries of 16 integrals are held as flip-flops with a 2:1 multiplexer on
every bit. Which nets the rip-ups belonged to was not read, because
router1's debug stream of this nextpnr names the wires it rips up but not
their nets.
