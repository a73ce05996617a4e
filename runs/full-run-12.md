# Full-size run 12: the link band, placed

The netlist of commit b1f5561 (the whole design, with the RGMII register
stages, the normalization products in the DSP registers and one ADC clock
toggle per ADC) was placed with the floorplan of commit 2950575 on seeds 1,
2 and 3 side by side through `flow/pnr.sh`, every clock constrained and no
allow option. The crossing check before placement first failed on a reset
synchronizer stage that Yosys had renamed (commit a8db06e names it), and
then passed with 3,869 endpoint bits in 148 groups.

| Region | COMB | FF |
|---|---|---|
| capture_a, capture_b | 48 % | 52 % |
| block_a | 68 % | 77 % |
| block_b | 62 % | 70 % |
| link | 69 % | 58 % |

HeAP took 1,391 to 1,625 s and the annealing refinement 1,291 to 1,316 s
on a machine with 15 to 23 jobs running. nextpnr's estimate after placement:

| Clock | Target MHz | Run 10 seed 3 | Run 12 seed 1 | Run 12 seed 2 | Run 12 seed 3 |
|---|---|---|---|---|---|
| proc_clk | 125 | 44.8 | 59.6 | 43.3 | 44.0 |
| link_clk | 125 | 44.3 | 48.7 | 44.6 | 44.4 |
| ref_clk | 100 | 67.6 | 74.1 | 94.5 | 65.4 |
| rgmii_rxc | 125 | 83.9 | 167.9 | 120.1 | 151.8 |
| osc_clk | 62 | 79.5 | 86.8 | 83.6 | 93.8 |
| ADC A gearing | 150 | 164.8 | 173.3 | 171.8 | 162.8 |
| ADC B gearing | 150 | 169.6 | 159.9 | 150.6 | 152.5 |

The link band brought the receive clock back (the PHY side of the link is
now compact), but proc_clk and link_clk stayed near 45 MHz. The slack
histogram of seed 3 shows why: fewer than 700 endpoints lie below -4 ns,
about 1,300 between -2.6 and -1.1 ns, and the rest have slack. A few long
paths set the figure, and a broad band of paths misses by 10 to 30 %.

## Cause

A placement dump has no timing report, so `scripts/placed_paths.py` was
written to estimate every register path from the netlist and the placed
sites with the placer's own distance formula. Of the 2,825 pairs of start
and end units on seed 3, 345 have a worst path above 9.3 ns (about 8 ns
after routing), 115 above 12 ns and 34 above 16 ns. The worst are logic
that joins several units in one cycle, not distance alone:

    28.71 ns  link_clk  snapshots.read_sample -> snapshots.fetched_byte
              (both blocks' snapshot rings read and muxed in one cycle)
    27.00 ns  proc_clk  link.merger.head_valid -> link.registers.counters
              (record handshake, accounting, drop adder and counter backlog)
    25.30 ns  link_clk  link.transmitter.paused -> link.ring.outbound
              (ring reader, arbiter and MAC handshake in one cycle)
    24.76 ns  link_clk  clocks.link_reset_sync -> link.registers.counters
    19.62 ns  ref_clk   time_base.zero_pulse -> marker_check.expected
              (the marker check decides on the command crossing's memory)
    19.05 ns  proc_clk  chain[1].frontend.channel[5] -> chain[1].frontend.out_state
              (trigger OR of 16 channels spread over 35 by 40 tiles)

The placement fills every region evenly (picture), so each unit spreads
over its whole region and the router meets 70 to 77 % of the sites in use.

## Routing

router2 did not converge. Seeds 2 and 3 were stopped after 39 and 22
iterations with 6,249 and 3,053 wires overused, and seed 1 after 46
iterations, in which its overuse fell to 1,947 (iteration 20) and rose
again to 6,602. Run 8, at about half the density in its block regions,
routed in four minutes. No routed timing report was written, so no routed
figure exists for this run.

## Next

Register the snapshot read, the accounting chain, the synchronization
command and the ring to MAC handshake (commit 7e0f5ac holds the command),
give resets local copies, and place again.

## Placement

`full-run-12-placement.png` shows seed 3 before routing: green block_a,
blue block_b, orange capture_a, purple capture_b, pink the link band, grey
I/O cells, yellow clock cells, white the region outlines, and the other
colours the cells left without a region (red top-level registers and the time crossing, navy the time base, cyan and magenta `chain[0]` and `chain[1]` cells, lime clocking).
