# Full-size run 14: the whole design routes with router1

This run places the netlist of commit 43e4c6e, which holds the EBR memories
and the registered block paths (runs/ebr-memories.md, runs/ooc-units.md).
Synthesis gives 27,188 LUT4, 8,253 CCU2C, 59,512 flip-flops, 759 LUT RAMs,
119 DP16KD and 130 MULT18X18D, and the packer 51,756 COMB cells (61 %) and
59,512 FF cells (71 %). The flow scripts are those of commits a0147a0 and
18bf231. Every clock is constrained and no allow option is given.

## Routing for congestion alone does not converge

Runs 12 and 13 and the trials on abec051 had not routed, and router2 scales
an arc's congestion cost down by its criticality. The placed netlists were
therefore routed again with router2 timing-driven routing switched off, in
a second nextpnr run. The second run first stopped in the packer
(`Assertion failure: bel != BelId()`, ecp5/pack.cc), because it packed the
placed netlist again; `--no-pack` fixes that. router2 still did not
converge:

| Placement | router2 weights | Least overused wires (iteration) | Last (iteration) |
|---|---|---|---|
| static, seed 1 | default | 7,800 (11) | 9,443 (15) |
| static, seed 2 | default | 2,668 (15) | 4,710 (24) |
| HeAP without regions, seed 1 | default | 3,331 (16) | 5,358 (21) |
| static, seed 2 | alternative (`router2/alt-weights`) | 2,242 (85) | 2,306 (89) |
| HeAP without regions, seed 1 | alternative | 3,013 (92) | 3,065 (98) |

The heat map of the alternative weights on the static placement put the
overuse over a broad area (x 60 to 90, y 44 to 74) on H06, V02, H01 and H00
wires, where the static placer had mixed the two networks, the ring and the
merge. Criticality is therefore not the whole cause. router2 keeps the
first, shortest path to each wire in its search and prunes later ones that
cost less in congestion (`common/route/router2.cc` of the nextpnr sources,
read, not changed), which may explain why it does not find the detours.

## router1 routes it

router1 routed every placement that it was given, in 3,027 to 3,179 s. The
first routed reports showed every clock timed at 12 MHz: a netlist read
back without packing loses the LPF clock constraints and the ones the
packer derives. `scripts/clock_report.py` failed those reports with
`timed at 12.00 MHz, constrained to 125.00 MHz` once it was given the
placement log (`--setup-log`). `scripts/route_clocks.py` now sets the 17
constraints of the placement log on 31 nets before routing. The table
below is from the routes with those constraints.

| Clock | Target MHz | Run 8 seed 2 (97e2b73) | Run 13 seed 2, placed only | Static seed 2 | HeAP without regions, seed 1 | HeAP with regions, seed 1 |
|---|---|---|---|---|---|---|
| proc_clk | 125 | 114.2 | 93.8 | 75.9 | 118.4 | **139.5** |
| link_clk | 125 | 128.2 | 70.0 | 96.7 | 93.2 | 95.7 |
| ref_clk | 100 | 131.3 | 99.0 | 124.2 | 113.7 | 112.6 |
| rgmii_rxc | 125 | 154.1 | 143.7 | 189.2 | 182.7 | 173.9 |
| osc_clk | 62 | 89.1 | 75.8 | 107.8 | 118.5 | 109.1 |
| ADC A gearing | 150 | 172.2 | 133.2 | 172.3 | 187.3 | 178.4 |
| ADC B gearing | 150 | 175.6 | 181.1 | 204.2 | 180.5 | 179.9 |

With regions, seed 1 meets every clock but link_clk, with no hold
violation line and every routed crossing named by the crossing table. It is
the first routed run of the whole design since run 8. nextpnr's estimate
after placement (93.7 MHz on proc_clk, 69.0 on link_clk) was well below the
routed figures. The ADC bit clocks (300 MHz) reach 647 MHz or more on every
route.

The routed check at first listed two crossings that the table did not name
(the ADC bit clock pins into the clock monitor and the frame pin's I/O
logic reset), because nextpnr names those domains after the pins. Commit
18bf231 adds the aliases and widens the I/O logic row.

## What limits it now

    10.45 ns  link_clk  link.transmitter.paused -> link.ring.outbound.snapshot_reader.memory_address
     8.45 ns  proc_clk  chain[0].capture.vectors write pointer -> capture.vectors memory (HeAP without regions)

The worst link_clk path on every route is the MAC's pause state deciding
the outbound ring's readers in the same cycle, 4.6 ns of it one net across
the link band. This is the path that run 13 named first. Without regions,
the worst proc_clk path runs from the capture output's handshake through
the FIFO read pointer into the EBR address of the capture vectors, which
HeAP placed 35 rows from its logic.

## Placement

`full-run-14-placement.png` shows seed 1 with regions: green block_a, blue
block_b, orange capture_a, purple capture_b, pink the link band, white the
region outlines, grey I/O cells and yellow clock cells. Cells without a
region take the colour of their unit (cyan `chain[0]`, magenta `chain[1]`,
navy the time crossing, olive the time base, lime clocking, red top-level
registers). The floorplan first failed on capture B, whose strip holds four
EBR sites against the six that the capture's vectors need since they moved
into EBR. The capture EBRs now keep no region (doc/floorplan.rst).

## Not done

Only seed 1 with regions has been routed. Seed 2 with regions took 112
minutes to place (estimate 85.4 MHz on proc_clk, 72.9 on link_clk), and
router1 still had 15,992 of 250,697 arcs to route after 7,214 s when the
session ended. HeAP without regions on seed 2 (estimate 82.8 and 68.0 MHz)
left router1 with 53,586 arcs after 3,267 s, barely falling, and was
stopped. Seeds 3 and 4 were not run. No bitstream was packed from this run,
because link_clk misses. The registered link paths (commits dc9b674 to
0332b73) were merged after this run and have not been placed at full size.
