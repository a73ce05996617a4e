Floorplan
=========

Each block's chain is placed in its own half of the die, with its capture
unit in a strip beside its ADC pins. Four rectangular regions hold the
fabric cells (LUTs, flip-flops, distributed RAM, EBR and multipliers) of the
two chains. I/O
cells, I/O logic, edge clocks, dividers and PLLs keep the sites that the pin
plan and the packer give them. ``flow/floorplan.py`` creates the regions and
constrains the cells before placement (nextpnr ``--pre-place``), and
``flow/pnr.sh`` places with HeAP.

The die is a grid of 126 by 95 tiles. In nextpnr's coordinates x grows to
the right and y grows downwards, so y 0 is the top edge with banks 0 and 1,
and the ADC pins of block A (bank 7) and block B (bank 2) lie on x 0 and
x 125 in rows 20 to 44.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic tiles (x0, y0, x1, y1)
     - Cells
     - Reason
   * - capture_a
     - 2, 11, 12, 57
     - ``chain[0].capture.*``
     - beside the ADC A lanes (rows 20 to 41) and clock pins (row 44)
   * - block_a
     - 13, 2, 60, 93
     - every other ``chain[0].*`` cell
     - left half, with the multiplier columns 58 and 59 of the centre group
   * - block_b
     - 61, 2, 112, 93
     - every other ``chain[1].*`` cell
     - right half, with the centre columns 62 and 63
   * - capture_b
     - 113, 11, 124, 57
     - ``chain[1].capture.*``
     - beside the ADC B lanes and clock pins

The link (merge, frame assembly, MAC, register file and engine) has no
region. HeAP pulls it towards the RGMII I/O cells at the top and the two
blocks that it serves. Clocking, the time base, the time crossing and a few
top-level registers are placed freely too.

Every region is a rectangle of logic sites that no other region shares.
HeAP spreads and clamps a cell by the bounding box of its region, so a
region with a hole, or two regions sharing sites, leaves cells where they
cannot be legalised (runs/full-run-3.md has the four ways this failed).
A small region for the link reset synchronizer inside the block rectangles
was tried in runs 6 and 7. Three of the four seeds that had it stopped
making progress in the annealing refinement that follows HeAP, whose search
for a new site loops until it finds one inside the cell's region. None of
the four seeds of runs 4 and 5 and the three of run 8, all without it,
stalled (runs/full-run-6.md). The link reset is therefore left to the RTL.


Sites and demand
----------------

The multiplier and EBR sites lie in rows of their own. The 156 MULT18X18D
sites sit in rows 10, 34 and 58 in 52 columns, so the lower third of the die
has none. The 208 DP16KD sites sit in rows 22, 46, 70 and 82. A gap at x 64
to 68 has neither. Left of the gap there are 28 multiplier columns (84 sites)
and right of it 24 (72 sites). The four columns at x 58, 59, 62 and 63 form
the centre group of 12 sites.

One block needs 65 multipliers (62 in the network array, 2 in preparation
and 1 in energy correction) and 25 EBR (20 in the array, 4 in preparation
and 1 in energy correction). A block rectangle between its capture strip
and the centre holds only 66 multiplier sites, so each block region also
takes the multiplier and EBR sites in the columns of its capture strip.
They are in their own rows and hold no logic, so this adds no shared logic
site. The dividing line at x 60 gives each block two of the four centre
columns and 78 multiplier sites, which covers block B's need as the plan
allows.

The counts below are those that ``flow/floorplan.py`` printed in full-size
run 8 (netlist of commit 97e2b73). COMB counts LUT4 and carry halves, and FF
counts flip-flops. Each COMB site and each FF site is half a slice.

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
     - 1,622 of 3,872 (42 %)
     - 1,766 of 3,872 (46 %)
   * - block_a
     - 65 of 78 (83 %)
     - 25 of 104 (24 %)
     - 15,467 of 32,640 (47 %)
     - 16,720 of 32,640 (51 %)
   * - block_b
     - 65 of 78 (83 %)
     - 25 of 104 (24 %)
     - 15,445 of 35,360 (44 %)
     - 16,770 of 35,360 (47 %)
   * - capture_b
     - none
     - none
     - 1,629 of 4,224 (39 %)
     - 1,772 of 4,224 (42 %)

The script fails the run before placement if any region holds more than 92 %
of its sites of one type (``FLOORPLAN_LIMIT``).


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
four seeds of run 4 stopped there on an array flip-flop. ``flow/pnr.sh``
therefore passes ``--placer-heap-cell-placement-timeout 0``, which lifts the
limit. The legaliser still stops once it has placed cells, including the ones
it ripped up, more than eight times as often as the design has cells.
