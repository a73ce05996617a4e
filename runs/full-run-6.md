# Full-size run 6: link reset region, stalled refinement

The netlist of commit 97e2b73 (the second pipelining batch: split frame
start copies, registered FIFO write side, staged counter increments and
settings copy enables) was placed with the floorplan of commit b87f499 on
seeds 1 and 2. That floorplan leaves clusters that feed both blocks free
(the fix for runs 4 and 5) and adds a region of 21 by 17 tiles under the
RGMII pins for the link reset synchronizer, inside both block rectangles.

Both seeds finished HeAP and reached iteration 15 of the annealing
refinement after it (`at iteration #15: temp = 0.000000`) about 30 minutes
after the start. Neither wrote another line in the next 35 minutes, while
earlier iterations had taken one to two minutes each, and both were
stopped. A debugger attached to the processes found the main thread looping
inside one function, two calls below `main`, with no deeper call. Run 7,
which added the rule for misnamed high-fanout registers to the same
floorplan, stalled the same way on seed 3 at iteration 15, while its seed 4
went on.

The refinement is nextpnr's simulated-annealing placer. Its search for a new
site of a cell (`random_bel_for_cell` in `common/place/placer1.cc` of the
nextpnr sources, read, not run) loops without a limit until it draws a site
of the right type, inside the cell's region and not locked, in a window
around the cell that shrinks as the refinement converges. The runs did not
show which cell found no such site. The four seeds of runs 4 and 5, without
the link reset region, did not stall, so the region was dropped in commit
789ef21 and the link reset left to the RTL. The three seeds of run 8, on the
same netlist without the region, went through the refinement (more than 30
iterations each) without stalling.

## Not checked

No seed of this run routed, so it has no timing figures. The cell that the
search could not place was not identified, because the nextpnr binary has
no symbols.
