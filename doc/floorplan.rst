Floorplan
=========

Each block's chain is placed in its own half of the die, with its capture
unit in a strip beside its ADC pins. The link, with the SDRAM rings and the
units on the register extension bus, has a band of its own along the bottom
edge, next to both SDRAM banks. Five rectangular regions hold the fabric
cells (LUTs, flip-flops, distributed RAM, EBR and multipliers), and three
more hold only the EBRs of each capture and block A's multipliers. I/O cells,
I/O logic, edge clocks, dividers and PLLs keep the sites that the pin plan
and the packer give them. ``flow/floorplan.py`` creates the regions and
constrains the cells before placement (nextpnr ``--pre-place``), and
``flow/pnr.sh`` places with HeAP and routes with router1. router2 did not
converge on the whole design, even with timing-driven routing switched off
(runs/full-run-14.md).

The die is a grid of 126 by 95 tiles, with logic in columns 2 to 124 and
rows 2 to 93. In nextpnr's coordinates x grows to the right and y grows
downwards, so y 0 is the top edge with banks 0 and 1. The ADC pins of
block A (bank 7) and block B (bank 2) lie on x 0 and x 125 in rows 11 to
44, the RGMII pins on the top edge at x 71 to 92, the SDRAM command and
address pins on the bottom edge at x 96 to 119 and the SDRAM data pins on
the left edge in rows 68 to 92.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic tiles (x0, y0, x1, y1)
     - Cells
     - Reason
   * - capture_a
     - 2, 11, 9, 65
     - ``chain[0].capture.*``
     - beside the ADC A lanes and clock pins
   * - block_a
     - 10, 2, 60, 65
     - every other ``chain[0].*`` cell
     - left half above the link band
   * - block_b
     - 61, 2, 116, 65
     - every other ``chain[1].*`` cell
     - right half above the link band, with the centre columns 62 and 63
   * - capture_b
     - 117, 11, 124, 65
     - ``chain[1].capture.*``
     - beside the ADC B lanes and clock pins
   * - link
     - 2, 66, 124, 93
     - ``link.*`` and the sync, clock monitor, mode, snapshot and extension
       units
     - beside the SDRAM command pins (bottom) and data pins (lower left)
   * - vectors_a
     - EBR sites in 2, 11, 13, 65
     - EBRs of ``chain[0].capture.*``
     - the strip's EBR sites and those of block A's two nearest EBR columns
   * - vectors_b
     - EBR sites in 111, 11, 124, 65
     - EBRs of ``chain[1].capture.*``
     - the same for capture B
   * - multipliers_a
     - multiplier sites in 8, 2, 60, 65
     - multipliers of block_a
     - block A's multiplier columns, with columns 8 and 9 beside the strip
       and 58 and 59 of the centre group

The link must reach the RGMII pins at the top edge and the SDRAM pins at the
bottom and lower left. Placed freely, it spreads between them over both
block regions, and run 10 left proc_clk and link_clk near 45 MHz after
placement (runs/full-run-10.md). The SDRAM side has the wider interface
(57 pins in one ref_clk cycle, and the ring's slot memories and FIFOs), so
the link sits beside it. The RGMII bytes cross the die in two register
stages in each direction (``tx_pipe`` and ``rx_pipe`` in
``courante_top``), which are placed freely between the band and the top
edge. Clocking, the time base, the time crossing and a few top-level
registers are placed freely too. The time base drives one copy of the ADC
clock toggle for each ADC, so that each copy can sit beside its output cell
at its own edge.

Every region is a rectangle of logic sites that no other region shares.
HeAP spreads and clamps a cell by the bounding box of its region, so a
region with a hole, or two regions sharing sites, leaves cells where they
cannot be legalised (runs/full-run-3.md has the four ways this failed).
A small region for the link reset synchronizer inside the block rectangles
was tried in runs 6 and 7. Three of the four seeds that had it stopped
making progress in the annealing refinement that follows HeAP, whose search
for a new site loops until it finds one inside the cell's region. The link
reset is therefore left to the RTL.

A carry chain runs to the right at eight carry halves a tile, so a region
must be wider than its longest chain. The tag conversion of each capture
unit is a chain of 52 halves (seven tiles). A capture strip of six columns
could not hold it, and run 11 stalled in its first HeAP iteration
(runs/full-run-11.md). ``flow/floorplan.py`` fails before placement on any
chain wider than its region.


Sites and demand
----------------

The multiplier and EBR sites lie in rows of their own. The 156 MULT18X18D
sites sit in rows 10, 34 and 58 in 52 columns, so the lower third of the die
has none. The 208 DP16KD sites sit in rows 22, 46, 70 and 82. A gap at x 64
to 68 has neither. Left of the gap there are 28 multiplier columns (84 sites)
and right of it 24 (72 sites). The four columns at x 58, 59, 62 and 63 form
the centre group of 12 sites.

One block needs 65 multipliers (62 in the network array, 2 in preparation
and 1 in energy correction) and 31 EBR. The multiplier columns at x 4 and 5
lie under capture A's strip, which a carry chain needs eight columns wide,
and a rectangle from x 10 to the centre holds only 66 multiplier sites. Block
A's multiplier region therefore also takes the multiplier sites of columns
8 and 9, which sit in rows of their own and add no shared logic site. The dividing line at x 60
gives each block two of the four centre columns and 72 multiplier sites,
which covers block B's need as the plan allows. The link band holds the
EBR rows 70 and 82 and no multiplier.

The counts below are those that ``flow/floorplan.py`` printed in full-size
run 26 (runs/full-run-26.md), the same on its four seeds, on the netlist of
RTL commit 0d07288. COMB counts LUT4 and carry halves, and FF counts
flip-flops. Each COMB site and each FF site is half a slice.

.. list-table::
   :header-rows: 1

   * - Region
     - MULT18X18D
     - DP16KD
     - COMB
     - FF
   * - capture_a
     - none
     - none
     - 1,632 of 3,264 (50 %)
     - 1,835 of 3,264 (56 %)
   * - vectors_a
     - none
     - 6 of 10 (60 %)
     - none
     - none
   * - multipliers_a
     - 65 of 72 (90 %)
     - none
     - none
     - none
   * - block_a
     - none
     - 38 of 42 (90 %)
     - 16,984 of 24,072 (71 %)
     - 20,617 of 24,072 (86 %)
   * - block_b
     - 65 of 72 (90 %)
     - 38 of 42 (90 %)
     - 16,984 of 26,432 (64 %)
     - 20,671 of 26,432 (78 %)
   * - vectors_b
     - none
     - 6 of 10 (60 %)
     - none
     - none
   * - capture_b
     - none
     - none
     - 1,627 of 3,264 (50 %)
     - 1,835 of 3,264 (56 %)
   * - link
     - none
     - 31 of 104 (30 %)
     - 17,806 of 25,584 (70 %)
     - 15,651 of 25,584 (61 %)

Each capture unit keeps its sample vectors in six EBRs, and its strip alone
is too small for them (run 14 stopped before placement on capture B). Up to
run 20 these EBRs kept no region. Since run 21 each capture's EBRs have a
region of their own, the EBR sites of the strip and of the two block EBR
columns beside it, because a free EBR can stall the refinement after HeAP
(section "Refinement after HeAP"). Block A's multipliers have a region of
their own for the same reason, so that block A's region keeps the outline
of its logic.

The script fails the run before placement if any region holds more than 92 %
of its sites of one type (``FLOORPLAN_LIMIT``), if an EBR or multiplier
keeps no region, or if the sites of a region reach more than one tile
beyond its logic sites. In run 26 1,092 logic cells keep no region.


Assignment of packed cells
--------------------------

Cells are assigned by name, and Yosys names each cell after the net that it
drives, so the name follows the hierarchy of the register or signal. Four
rules correct what a name alone gets wrong:

* A net that leaves a unit through a port can carry that unit's name. The
  proc_clk reset is named ``chain[0].capture.proc_rst`` although 1,665 of
  its 1,796 loads are in the link, and run 5 held it at the left edge. A
  flip-flop with more than 16 loads of which fewer than half lie in its
  region is left free (four flip-flops in the netlist of run 6).

* The packer keeps each flip-flop with the LUT on its data input, and each
  carry chain and each distributed RAM with its write port LUTs, in one
  cluster, and a cluster split over two regions makes HeAP stop with
  ``Unable to find legal placement``. A LUT is sometimes named after a
  signal of another unit, so every cluster takes the region of its
  flip-flops, which carry the name of the register they implement.
* Yosys merges identical logic of the two chains, so one LUT can feed a
  flip-flop of each block. Such a cluster has no right region, and it is
  left free. Giving it the region of the majority moved block A's alignment
  and tag registers into capture B's region in run 4.
* A cluster without named flip-flops follows most of its LUTs. The packer
  renames carry cells (``$nextpnr_CCU2C_*``), and these vote with the
  regions of the cells that drive them.

The script prints how many cells it moves, how many clusters it leaves free
and how many fabric cells keep no region. It marks each constrained cell
with the attribute ``floorplan_region``, and ``scripts/placement_dump.py``
writes it into the placement dump, so that ``scripts/placement_png.py``
colours every tile by region and draws the region outlines.


Placer
------

The flow uses HeAP. The static placer of nextpnr 0.11 ignores region
constraints in its analytic solver (``common/place/placer_static.cc`` of
the nextpnr sources, read, not run here). Only its strict legaliser tests the
region of a cell, and it searches outwards from the position that the
solver chose, with a radius that grows by one tile every ten tries. A cell
whose solver position lies far outside its region therefore needs thousands
of tries and rips up other cells on the way. This explains the stall that an
earlier trial saw with a region on a small test (runs/full-run-1.md), but the
static placer was not run with these regions. HeAP clamps every solved
position to the bounding box of the cell's region and picks its legalisation
candidates inside it (``common/place/placer_heap.cc``).

HeAP's strict legaliser gives up on a cell after 10,000 random tries by
default. Next to the multiplier rows a block region is crowded, and one of
four seeds of run 4 stopped there on an array flip-flop. nextpnr 0.11 caps
the limit at the square of the cell count over eight, computed in an
``int`` that overflows above 46,340 cells, so for this design it keeps
10,000 whatever positive value is given (runs 12 and 13 passed 200,000 and
printed 10,000). ``flow/pnr.sh`` therefore passes
``--placer-heap-cell-placement-timeout 0``, which lifts the limit. A cell
that can never be placed in its region then stalls the run, as in run 11,
so ``flow/floorplan.py`` checks the one such case that was met, a carry
chain wider than its region, before placement. The legaliser still stops
once it has placed cells, including the ones it ripped up, more than eight
times as often as the design has cells.

The strict legaliser is also what takes the time. In runs 15 and 16 it took
1,821 s, 5,717 s and 9,294 s on the three seeds that finished placement,
and five other seeds were still in its first pass after 2.5 to 3.4 hours. Which
cells it spent that time on was not measured. Once a cell's search radius
exceeds the rip-up radius, which starts at two tiles, it may rip up a cell
that is already placed, which goes back into the queue
(``common/place/placer_heap.cc``, read). Multipliers near the crowded
multiplier rows are one candidate for such exchanges. ``FLOORPLAN_PIN_MULT=1``
makes ``flow/floorplan.py`` bind every multiplier of a block region to a
site before placement, in name order onto the sites in row order, each
onto the first site where nextpnr judges the DSP tile legal, so that HeAP
treats them as fixed. It is a trial setting, off by default
(runs/full-run-17.md).


Control sets
------------

An ECP5 logic tile holds eight flip-flops in four slices. The two
flip-flops of a slice share one clock enable, and all eight share one clock
and one LSR (set or reset) signal with its polarity and mode
(``ecp5/arch_place.cc`` of the nextpnr sources, read). A flip-flop whose LSR
signal no other flip-flop nearby uses therefore needs a tile without other
flip-flops, and in a region whose flip-flop sites are 70 to 80 % used such
tiles are rare.

Yosys gives a flip-flop a synchronous reset wherever a register loads a
constant under a condition, so that the condition drives LSR. In the
netlist of run 17 (commit fa68fb2) the 60,359 flip-flops had 310 distinct
pairs of clock and LSR signal, 248 of which drove 64 flip-flops or fewer
(2,260 flip-flops in all), for example the clear of
``link.accounting.sent_near`` or the read flags of the SDRAM ring port.
Placing that netlist with nextpnr's ``--debug-placer``, which prints a line
for each cell that the strict legaliser places, and timing the lines
showed where the first pass went: ten minutes into it, 25,706 distinct
cells had been placed 310,296 times, the same cells thousands of times each (2,743
for one bit of ``sent_near``, about 2,000 for each of some 30 LUTs of the
ring port). Flip-flops of such rare control sets and the flip-flops that
share tiles with them rip each other up in turn, and each search for a tile
without flip-flops spreads over a growing radius. Seed 3 of run 16, the fast
seed, timed in the same way, had placed flip-flops about as often seven
minutes into the pass (89,004 against 73,030 times) and finished it in
882 s, so how long the exchange lasts is left to the seed.

The synthesis script therefore stops before Yosys maps its flip-flops,
groups the flip-flops with a synchronous reset by clock and reset signal
and polarity, and turns the reset of every group of fewer than 256
flip-flops into logic (``dffunmap -srst-only``), which ABC then merges into
the LUT in front of the flip-flop. ``scripts/srst_unmap.py`` writes the
selection; it fails on a line of the dump that it cannot read, on an empty
dump and on a cell count that does not match after the unmapping. The
large groups, the unit resets, keep the LSR input. On the design of
fa68fb2 this leaves 50 pairs of clock and LSR signal instead of 310 and
556 distinct clock enables instead of 787, for 2,597 more LUT4 (30,029
against 27,432) and 83 more carry cells. The transformation keeps the
function of each flip-flop, and the netlist smoke test passed on a netlist
built the same way (``flow/netlist.ys``, runs/netlist-smoke-2.md).

With it, HeAP's first pass took 88 to 184 s and the whole of HeAP 20 to 40
minutes on each of the fifteen seeds of runs 18 to 20 (runs/full-run-18.md
to runs/full-run-20.md), of which strict legalisation still took about
four fifths, spread over 18 to 32 passes. The annealing refinement that
follows HeAP then stopped making progress on two of those seeds (seed 1 of
runs 18 and 20), which the next section explains.

The tag registers of each capture unit take their ref_clk reset as logic
since this change, so Yosys names the last stage of that reset
synchronizer after the tag logic that it drives; the crossing table has a
row for that name.


Refinement after HeAP
---------------------

HeAP ends with nextpnr's annealing placer in refinement mode, which starts
with a search radius of three tiles and shrinks it to one within a few
iterations. For each cell it draws random sites within that radius of the
cell's position, clamped to the bounding box of the cell's region, until it
draws one of the cell's type inside the region, with no limit on the number
of draws. A move swaps the cell with the cell on the drawn site and tests
the region of the moving cell only, so a cell without a region can push a
constrained one out of its region (``common/place/placer1.cc`` of nextpnr,
read). If no site of the displaced cell's type in its region lies within
one tile of its clamped position, the search never ends.

Up to run 20 the floorplan allowed this in two ways. The twelve capture
EBRs were free, and wherever one of them took the site of a block EBR, the
block EBR landed beside a strip or in the link band, where its region has
no EBR site within one tile. And block A's region took the multiplier
sites of columns 8 and 9, so its bounding box began at x 8, two columns
before its logic, and a block A logic cell pushed to x 8 or further left
found no logic site of its region within one tile. Seed 1 of run 20 was
placed again with the same netlist and floorplan, and its log repeated
run 20's line for line up to the last refinement iteration (#20), where it
stopped again. The debugger, attached to the stalled process, showed the
thread in the draw loop described above, with a window of three by three
tiles at x 7 to 9 and y 47 to 49 and a cell type of 83,640 sites, which is
TRELLIS_COMB. Its clamped position was x 8, the left edge of block A's
bounding box, so the cell was a block A LUT pushed out of its region to
the left. The same netlist and seed with the floorplan below finished
refinement in 917 s. A placement dump of run 20, seed 3, taken after
refinement, has one link LUT outside its region, at y 69, where the search
still finds sites.

Since run 21 every EBR and every multiplier has a region, so no free cell
of those types can push them, and each region's sites lie within one tile
of its logic sites, so a pushed logic cell always finds a site.
``flow/floorplan.py`` fails before placement if either rule is broken. A
copy of the script that gave block A the multiplier columns again, and one
that left block B's cells free, each failed on its rule.


Routing tail
------------

router1 routes one arc at a time, most critical first. Where the arc's
best path is taken, it rips up the nets in the way and queues their arcs
again, so in a part of the die that has fewer wires than its nets need the
same arcs keep displacing each other and the count of arcs left falls
slowly for hours. In the release run router1 took 5,507 to 12,201 s on
seeds 1 to 3, and seed 4 still had 148 arcs left after 14,796 s
(runs/release-1.0.md).

You can see where the wires run short before routing.
``scripts/congestion_map.py demand`` takes the synthesized netlist and a
placement dump, spreads each net's half-perimeter evenly over its bounding
box (RUDY) and sums the result by tile, by region and by band of rows. Clock
nets are left out because they take the global network. The figures are in
wire lengths per tile and compare one part of the die with another, not with
the tile's routing capacity. ``scripts/congestion_map.py overuse`` sums
router2's heat maps of overused wires (``--router2-heatmap``) in the same
way.

On seed 4 of the release floorplan the link band had the highest wire
demand of the die: 73.8 per tile against 65.8 and 67.9 in the block regions,
and 180 at its 99th percentile against 136 and 138. The peak lay in the
upper half of the band between x 45 and 95, where the merger, the frame
assembler and the register file were placed. The band had 22 logic rows, of
which 82 % of the logic sites were used, so these units were spread along
it and their nets ran 30 to 90 columns wide through the same rows.

The band therefore starts at row 66, and the block regions and capture
strips end at row 65. The link gains 3,936 logic sites and uses 69 % of
them, while block A, the fuller block, uses 70 % of its logic sites and
85 % of its flip-flop sites, seven points below the limit.

In the routing tail run (runs/routing-tail.md) the link's mean demand fell
to 50 to 58 per tile on the four seeds, below the block regions (about 70),
and its 99th percentile to 145 to 156, close to theirs. router2 on seed 4
no longer gathered its overuse in the link (36 % after eight iterations,
against 63 %). router1 finished seeds 1, 2 and 4 in 3,696, 4,838 and
6,215 s, each meeting every clock with no hold violation, and seed 3 was
still in a tail of a few hundred arcs after 7,000 s. The tail is therefore
shorter on most seeds but not gone. On the new floorplan router1's first
rip-ups gather in the top row of the band (rows 66 and 67) at x 99 to 117,
where the nets from block B and capture B enter the link, so that boundary
is the next place to look.

Where the tail lies now
~~~~~~~~~~~~~~~~~~~~~~~

Run 24 on the four-output RTL routed all four seeds to the end, in
2,973 to 14,268 s of router1 (runs/full-run-24.md), and the release 1.1 run
placed the same netlist to the same sites on every seed. Seed 2's placement
was routed again with router1's debug output (runs/routing-tail-2.md).
Below about 10,000 arcs left, its rip-ups gather in block A: 89 to 100 %
of them from 480,000 iterations on, at x 20 to 34 in rows 29 to 38, and
the sinks that cost the most search lie in block A's multiplier rows 10
and 34. The logic placed there is block A's integral queue in front of
normalization, the energy stage's integral memory and the array's layer 2.
The wires into the multiplier sites are what router1 keeps fighting for in
the tail, not the link band. A sub-region that keeps the wide integral
logic away from the multiplier rows, or registers beside the multiplier
inputs, are the next changes to try; neither has been run.

Run 25 placed the netlist of RTL commit 729be40 with the same floorplan
(runs/full-run-25.md). router1 took 1,409, 5,206 and 1,014 s on seeds 2, 3
and 4, and seed 1 still had 219 arcs left after 18,964 s. Its replay with
router1's debug output found the same place as on seed 2 of run 24: from
510,000 iterations on, 57 to 99 % of the rip-ups of each batch of 5,000
arcs lay in block A (98 to 99 % from 525,000 on), mostly at x 13 to 28 in
rows 12 to 35, and the costliest sinks in its multiplier rows 10 and 34
(runs/routing-tail-3.md). router2 did not converge on any of the
four placements of run 25.

Commit 0d07288 cut the routed input pins of the 130 multipliers from 6,654
to 4,160 (array document, section "Lanes and memories"), and run 26 placed
that netlist on this floorplan (runs/full-run-26.md). router1 finished all
four seeds, in 11,465, 3,407, 1,739 and 6,994 s. Seed 1 spent 6,860 s on
its last 300 arcs, so the tail is still there, and where it lies was not
read. On every seed of run 26 link_clk is limited by one path, from the
link arbiter at the left end of the link band (x 19 to 21) to the
transmitter at its right end (x 108 to 111), with one net of 3.9 to 4.1
ns, and the committed seed 1 misses link_clk by 1.0 % on it. The link
region leaves the placer free to put the two units that far apart. The
sub-region for the integral logic, registers beside the multiplier inputs
and a placement that keeps the arbiter beside the transmitter have not
been run.
