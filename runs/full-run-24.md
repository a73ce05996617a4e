# Full-size run 24: four network outputs, fixed I/O delays and the taller link band

This run places the netlist of commit c58910a, made by `make full` in a
fresh clone with an empty build folder. Against release 1.0 the RTL
carries the scatter score as the fourth network output (with a register
after the layer 2 to 3 buffer EBR of the array), DELAYG cells of 49 taps on
the five RGMII receive inputs and of 112 taps behind the two sample clock
ODDRX1F cells, and the seven register and setting fixes of the design
review. The floorplan's link band starts at row 66 instead of row 70
(doc/floorplan.rst, section "Routing tail"). The top-level testbench cases
of the seven fixes were added after this commit and change no RTL.

Synthesis gave 30,453 LUT4, 8,416 CCU2C, 61,140 flip-flops, 771 LUT RAMs,
119 DP16KD, 130 MULT18X18D and 7 DELAYG, against 30,424, 8,414, 60,881,
763, 119, 130 and none in release 1.0. The crossing check named all
2,844 endpoint bits in 153 groups by 108 table rows before placement.
Seeds 1 to 4 started at 17:17 UTC side by
side with `flow/pnr.sh` and shared the 15 cores with up to eight other
jobs (load 7 to 24).

## Result

| Seed | HeAP | Refinement | Routing (router1) | Result |
|---|---|---|---|---|
| 1 (committed) | 1,673 s | 1,018 s | 11,997 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,552,991 bytes) at 21:26 UTC |
| 2 | 1,694 s | 959 s | 14,268 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,552,176 bytes) at 22:04 UTC |
| 3 | 1,681 s | 992 s | 6,737 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,555,437 bytes) |
| 4 | 1,214 s | 882 s | 2,973 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,549,348 bytes) |

All four seeds routed to the end and met every clock with no hold
violation line, so the release rule (the committed seed and at least one
of three others) holds on this RTL. Seeds 1 and 2 finished after the first
version of this record was written at 21:04 UTC, which listed them as
still routing; their figures were read from their `clocks.txt` and
`nextpnr.log` in the run's build folder afterwards.

Routed Fmax in MHz, with the estimate after placement in brackets and
release 1.0's seeds beside it:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, seeds 1 to 3 |
|---|---|---|---|---|---|---|
| proc_clk | 125 | 139.0 (108.9) | 143.1 (116.9) | 131.8 (106.9) | 145.2 (117.6) | 139.0 to 147.8 |
| link_clk | 125 | 137.5 (108.9) | 134.3 (109.1) | 143.3 (115.3) | 136.8 (100.8) | 136.2 to 144.0 |
| ref_clk | 100 | 123.3 (91.6) | 132.0 (93.4) | 136.2 (99.6) | 133.9 (100.8) | 118.4 to 130.8 |
| rgmii_rxc | 125 | 165.9 (156.2) | 161.1 (149.0) | 166.1 (136.4) | 165.1 (145.0) | 153.3 to 161.6 |
| osc_clk | 62 | 130.5 (88.6) | 116.7 (77.5) | 117.8 (78.3) | 132.3 (91.1) | 115.1 to 116.9 |
| ADC A gearing | 150 | 181.7 (177.1) | 179.1 (171.8) | 164.0 (164.5) | 193.1 (183.3) | 181.0 to 201.6 |
| ADC B gearing | 150 | 191.5 (179.2) | 197.9 (177.3) | 186.2 (166.6) | 196.9 (185.8) | 190.3 to 202.3 |
| hold violation lines | | 0 | 0 | 0 | 0 | 0 |

Seed 3 met every clock with the least margin on proc_clk (5.4 %) and on
block A's gearing clock (9.3 %), both lower than any seed of release
1.0.

    clock_report: 17 constrained clock nets, 10 clocks with paths, 2 without, 0 related crossings, 0 hold violation lines
    link_clk                                     125.00     136.80     9.4%
    proc_clk                                     125.00     145.22    16.2%
    clock_report: every clock constrained and met, no hold violation, every crossing listed
    check_io_delays: rgmii_rxd[0]         B19  MIB_R1C77:PICT1    IOLOGICB DEL_VALUE 0110001 OUTDEL DISABLED, input of 49 taps: ok
    check_io_delays: adc_a_sample_clk_p   D4   MIB_R14C0:PICL0    IOLOGICA DEL_VALUE 1110000 OUTDEL ENABLED, output of 112 taps: ok
    check_io_delays: 7 pins, 0 failed
    pnr: passed, seed 4

The routed configuration holds the delay of every RGMII receive pin and
both sample clock pins in its I/O logic, as `scripts/check_io_delays.py`
read it back. The routed crossing closest to its bound is link_clk to proc_clk at
5.25 of 8.00 ns (the histogram clear handshake). The limiting link_clk path of seed 4 runs through the sync
slave's command crossing (7.31 ns, 3.9 ns of it routing between x 47 and
83 in row 71).

Seed 4 used 55,443 of 83,640 logic cells (66 %), 61,140 flip-flops (73 %),
119 DP16KD and 130 MULT18X18D. The floorplan put 17,761 of 25,584 logic
sites of the link band to use (69 %), and 16,990 of 24,072 in block A
(71 %). `runs/full-run-24-placement.png` is seed 4's placement (one colour
per region, outlines of the regions, grey for cells without a region).

## Routing tail

Seed 1 routed 440,000 arcs in its first 3,800 s, stayed near 30,000 arcs
left for about 1,300 s with batches of 1,000 arcs taking up to 200 s, and
then came down to 130 arcs at 7,163 s and 41 at 10,554 s, with batches of
1,000 arcs taking up to 930 s, and ended at 11,997 s after 552,813
iterations. Seed 2 hovered between 170 and 650 arcs from about 3,000 s to
10,689 s and ended at 14,268 s after 525,518 iterations. The placement estimate of seed 1 (link_clk
and proc_clk both 108.9 MHz) was no worse than those of seeds 2 and 3. The
taller band brought router1's time on three of four seeds of the
floorplan trial (runs/routing-tail.md) below that of release 1.0, and in
this run seeds 4, 3, 1 and 2 finished in 2,973, 6,737, 11,997 and
14,268 s, so every seed routes to the end, but the tail is not gone. Where
the overuse of seeds 1 and 2 lay was not read in this run, because it had
no `--debug-router` output.

## Not run

`make full` runs `make long` and `make coverage-top` after the four seeds.
`make long` ran after seed 2 finished and its eight runs passed (39 checks
each, 949 to 1,018 s); `make coverage-top` was stopped by the end of the
session and gave no figure. The netlist smoke test and the four-state run
were not part of this run.
