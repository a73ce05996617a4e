# Full-size run 10: the whole design with every unit

The netlist of commit 4ad3a2f holds every unit for the first time: the SDRAM
controller and rings, the sync check and registers, the clock monitors, the
histograms, snapshots and mode registers, and the accounting. It was placed
with the floorplan of run 8 on seeds 1, 2 and 3 side by side, every clock
constrained and no allow option, through `flow/pnr.sh` with its netlist
crossing check left out, because the crossing table did not yet name the
crossings of the new units (it does from commit 96578b5). No seed finished.

| Resource | Used | Device |
|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 53,552 | 83,640 (64 %) |
| Flip-flops | 55,547 | 83,640 (66 %) |
| LUT RAM (TRELLIS_RAMW) | 1,207 | 10,455 |
| EBR | 77 | 208 |
| MULT18X18D | 130 | 156 (83 %) |

Run 8 (netlist 97e2b73) placed 40,459 TRELLIS_COMB and 44,534 flip-flops.

## What happened

HeAP took 842, 2,191 and 1,297 s on seeds 1 to 3, on a machine shared with
the CI runs. Seed 3 finished the annealing refinement (1,561 s) and started
router2, which was stopped after 8 iterations with 23,583 wires still
overused and falling by about 300 per iteration. Seeds 1 and 2 were stopped
in the refinement. No report was written, so no path was read.

nextpnr's estimate after placement on seed 3, against the same estimate of
run 8 seed 2, which then routed to the figures of run 8:

| Clock | Target MHz | Run 8 seed 2, placed | Run 10 seed 3, placed |
|---|---|---|---|
| proc_clk | 125 | 115.3 | 44.8 |
| link_clk | 125 | 101.4 | 44.3 |
| ref_clk | 100 | 109.8 | 67.6 |
| rgmii_rxc | 125 | 212.2 | 83.9 |
| osc_clk | 62 | 60.5 | 79.5 |
| ADC A gearing | 150 | 192.3 | 164.8 |
| ADC B gearing | 150 | 197.0 | 169.6 |

The units added since run 8 make every fabric clock but osc_clk and the
gearing clocks far slower after placement, and the blocks' regions route
with much more congestion. The picture shows the link (teal) spread from
the RGMII pins over the lower half of the die and both block regions,
because the SDRAM rings tie it to the SDRAM pins in banks 4 and 6, and the
new top-level units (sync, monitor, modes, snapshots) in one cluster near
the centre. The paths behind the estimates were not read, because the run
writes its report only at the end.

## Placement

`full-run-10-placement.png` shows seed 3 before routing, 6 pixels per tile:
green block_a, blue block_b, orange capture_a, purple capture_b, teal the
link, grey I/O cells, yellow clock cells, white the region outlines, and the
other colours the top-level units and cells left without a region (red
sync registers and top, maroon clock monitor, navy snapshots, brown mode
registers, lavender marker check, olive SDRAM I/O cells, pink register
extension, cyan and magenta `chain[0]` and `chain[1]` cells without a
region).

## Next

Give the link, the SDRAM rings and the new top-level units regions of their
own between the RGMII and SDRAM banks, read the paths of a routed seed, and
pipeline what crosses between them. The per-channel trigger settings of
commit 88bfa95 were placed in a second run on seeds 1 and 2 (below).

## Second run, commit 88bfa95

The netlist of commit 88bfa95, which registers the trigger settings in every
channel and names every crossing, went through the full `flow/pnr.sh` with
its crossing check (3,869 endpoint bits in 147 groups, all named) on seeds 1
and 2. HeAP took 1,398 and 1,501 s. Both seeds were still in the annealing
refinement when the runs were stopped at the end of the session, so this
run gives no timing figure.
