# Full-size run 13: paths that joined units, registered

Run 12 showed that the paths near 45 MHz were logic that joined several
units in one cycle. Before this run each of them was cut with registers and
the changed units were timed alone at 167 MHz:

| Path in run 12 (placement estimate) | Change | Units alone after |
|---|---|---|
| snapshot ring read and block mux, 28.7 ns | four link_clk register stages beside the ring, codes registered before the block select | snapshot_capture 273 / 249 MHz, snapshot_source 199 / 191 MHz |
| record handshake, accounting and counter backlog, 27.0 ns | every count and reset registered twice on the way into the accounting, the backlog sums taken from registers | link_accounting 3.8 ns, link_counters 5.7 ns |
| ring reader, arbiter and MAC handshake, 25.3 ns | ring counts, completions, drops and controller decisions registered, requests through a register | sdram_ring 181 / 170 MHz (link_clk), 180 / 196 MHz (ref_clk) |
| sync command crossing into the marker check, 19.6 ns | command held in a ref_clk register | not timed alone |
| register extension decode, 15 to 18 ns | request registered in the decoder and again in each slave | mode_registers 235 / 236 MHz |

The netlist of commit b4a807a was placed with the floorplan of run 12 on
seeds 1 to 4 side by side through `flow/pnr.sh`, every clock constrained
and no allow option. It holds 54,785 TRELLIS_COMB (65 %), 58,804
flip-flops (70 %), 1,208 LUT RAMs, 77 EBR and 130 MULT18X18D; the register
stages added about 3,300 flip-flops. The link band now holds 16,362 LUT
and carry cells of 21,648 (76 %) and block A 20,107 flip-flops of 25,704
(78 %). Every crossing of the netlist was named (4,090 endpoint bits in
149 groups).

Seeds 3 and 4 stopped in their first HeAP iteration:

    ERROR: Unable to find legal placement for cell 'link.receiver.descriptors.read_gray_chain_TRELLIS_FF_Q_8'
    of type 'TRELLIS_FF' after 10001 attempts

`flow/pnr.sh` had passed an attempt limit of 200,000, but nextpnr printed
`max placement attempts per cell = 10000`: its cap is computed in an int
that overflows above 46,340 cells, and it keeps 10,000 for any positive
value. Commit 55de824 lifts the limit again (0), which the carry chain
check of run 11 makes safe against the one stall that was met. Seeds 3
and 4 were started again with it. Their strict legalisation took 1,029 and
2,710 s for the second HeAP iteration alone, in a link band 76 % full, and
they were stopped there at the end of the session.

## After placement

HeAP took 1,996 and 2,574 s and the annealing refinement 927 and 1,013 s
on seeds 1 and 2.

| Clock | Target MHz | Run 12 seed 1 | Run 12 seed 3 | Run 13 seed 1 | Run 13 seed 2 |
|---|---|---|---|---|---|
| proc_clk | 125 | 59.6 | 44.0 | 84.9 | 93.8 |
| link_clk | 125 | 48.7 | 44.4 | 62.4 | 70.0 |
| ref_clk | 100 | 74.1 | 65.4 | 96.4 | 99.0 |
| rgmii_rxc | 125 | 167.9 | 151.8 | 136.4 | 143.7 |
| osc_clk | 62 | 86.8 | 93.8 | 78.3 | 75.8 |
| ADC A gearing | 150 | 173.3 | 162.8 | 179.2 | 133.2 |
| ADC B gearing | 150 | 159.9 | 152.5 | 169.6 | 181.1 |

The worst slack of seed 2 is -6.3 ns, against -14.7 ns on run 12 seed 3.
`scripts/placed_paths.py` counts, of about 3,050 pairs of start and end
units, 240 and 248 with a worst path above 9.3 ns on seeds 2 and 1 (345 on
run 12 seed 3), 61 and 76 above 12 ns (115) and 2 and 5 above 16 ns (34).

## What limits it now

    18.63 ns  link_clk  link.transmitter.paused -> link.ring.outbound
    16.50 ns  link_clk  clocks.link_reset_sync -> link.engine.send_left
    15.94 ns  osc_clk   clocks.power_on -> chain[0].capture.sequencer
    15.55 ns  link_clk  link.transmitter.paused -> link.arbiter.owner
    14.59 ns  proc_clk  chain[0].prepare.normalize -> chain[0].prepare.normalize
    14.66 ns  proc_clk  link.wrote -> link.accounting.written_binary

The MAC's pause state still decides, in the same cycle, the arbiter's pick
and the ring's routing, across the link band. The link_clk reset reaches
the register engine and the ring through one register and a long net.
Inside each block, the reciprocal stage of the normalization and the
trigger OR of the front end are the longest paths (12 to 15 ns). The next
attempt registers the MAC's pause and ready towards the arbiter, gives the
link units local reset registers, and pipelines the reciprocal.

## Routing

router2 did not converge on either seed. On seed 1 the overused wires fell
to 5,312 at iteration 15 and rose to 7,045 by iteration 23; on seed 2 they
fell to 6,721 at iteration 14 and rose to 8,712 by iteration 21. Both were
stopped there, so this run has no routed timing report, no hold figure and
no bitstream. With 65 % of the LUTs and 70 % of the flip-flops of the
device in regions that are 70 to 78 % full, the router has too little room;
the next floorplan must trade some of the regions' compactness for it, or
the design must shrink (the register stages of this round added about
3,300 flip-flops).

## Placement

`full-run-13-placement.png` shows seed 2 before routing: green block_a,
blue block_b, orange capture_a, purple capture_b, pink the link band, grey
I/O cells, yellow clock cells, white the region outlines, and the other
colours the cells left without a region (red top-level registers, olive
the time base, navy the time crossing, cyan and magenta `chain[0]` and
`chain[1]` cells, lime clocking).
