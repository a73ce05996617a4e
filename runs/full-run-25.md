# Full-size run 25 and the checks of the RTL of 729be40

This run places the netlist of RTL commit 729be40: the RTL of release 1.1
(commit c58910a) with four fixes. The SDRAM read word is taken six ref_clk
cycles after its READ leaves the command register, with the SDRAM clock 20
steps (5.0 ns) behind ref_clk instead of 24; the merge drops and counts a
record released while the outbound FIFOs are closed; a frame counts as
sent at its last FCS byte; and the sample clock follows bit 0 of the
timestamp offset. No file of `rtl/`, `constraints/`, `flow/`, `scripts/`
or `sim/` changed from 729be40 to the commits on which these runs were
made, except that commit 15eea69 makes `make pnr` place on the committed
seed 3 instead of 1 (section "Committed seed").

The runs below were made from fresh clones of the main branch, each in a
new folder with `build/` linked to a new, empty folder, by a shell script
outside the repository that logged each run's start, end and wall time.
The Debian package rumur was installed for `make model`. The machine has 15
cores and 48 GiB, and the runs shared it (load up to about 16).
The rows from 10:34 on 26 December ran on a new machine of the same kind
(15 cores, 48 GiB) with empty caches, side by side: `.ci/run` in a fresh
clone of its own, and the other five in one fresh clone of b89d5d4 and its
build folder, with each command's start, end and exit status logged by
shell commands outside the repository.

## Runs

| Command | Commit | Started (UTC) | Wall time | Result |
|---|---|---|---|---|
| `make full` | 6491f18 | 23:32:23 | ended with its session; last progress line written at 05:11 UTC | synthesis, and seeds 1 to 4 placed and routed: seeds 2, 3 and 4 met every clock with no hold violation line and packed; seed 1 had not finished router1 after 18,964 s, 219 arcs left |
| `make smoke-netlist` | 6491f18 | 23:32:23 | 1 h 50 min 51 s | `normal` on the netlist that place and route takes (the same SHA-256), release parameters and the whole PHY reset: 40 of 40 checks, 174 of 174 records and scores exact, every counter equal to the model |
| `make four-state` | adb0c31 | 23:32:59 | 1 h 19 min 11 s | 86 of 86 checks, no unknown control output after reset, release parameters but a PHY reset of 212,992 osc_clk cycles; the copy with a planted fault caught by both sample clock pins |
| `make ring-long` | 6491f18 | 23:32:24 | 14 min 58 s | a pause of 1,000 us, ring empty after 283.1 us (0.283 P), 1,514 records exact and in order, 38 checks |
| `make long-pauses` | 6491f18 | 23:32:24 | 21 min 3 s | two pauses of 1,000 us, ring empty after 0.291 and 0.292 P, 3,182 records exact and in order, 38 checks |
| `.ci/run`, `CI_CORES=6`, empty environment | 6491f18 | 23:32:40 | 50 min 31 s | passed: 45 top-level runs, every unit bench, the SDRAM window bench, 7 of 7 mutation rows and every planted fault caught, synthesis and packing |
| `make long` | fa4f686 | 00:23:24 | 17 min 29 s | 7,986 records exact, 419,000 and 411,100 clean events per second offered and carried, latency at most 28.34 us, 8 runs of 40 checks |
| `make coverage-top TOP_JOBS=8` | fa4f686 | 00:48:32 | 40 min 36 s | 45 of 45 runs pass, 95.5 % of line and branch points (4,017 of 4,205) |
| `make ooc-all OOC_SEEDS="1 2" OOC_JOBS=4` | fa4f686 | 00:48:32 | 5 min 12 s | every unit completed, 2 of 82 clock figures short of a third above their clock (exit 1) |
| `make model` | 4090863 | 01:32:26 | 4 min 55 s | 4 configurations pass (17,706 to 1,620,608 states), 17 bad variants fail as expected, 18 replayed counterexample cases pass |
| `.ci/run`, `CI_CORES=12`, empty environment | 960a55b | 01:48:57 | 41 min 1 s | passed, beside seed 1's nextpnr run; 960a55b adds this record and documents to fa4f686 |
| seed 1 replayed with `--debug-router` | 0f80976 | 06:03:35 (26 Dec) | stopped after 3 h 24 min | the same placement and the same router1 progress as seed 1 above; its tail lies in block A's multiplier rows (runs/routing-tail-3.md) |
| `ROUTER=router2 flow/pnr.sh`, seeds 1 to 4 | 0f80976 | 07:21:54 (26 Dec) | stopped after 53 min | the placements of seeds 1 to 4 above; router2 did not converge on any seed (runs/routing-tail-3.md) |
| `make pnr` | 15eea69 | 07:22:58 (26 Dec) | 1 h 58 min 6 s | synthesis and seed 3, the seed of `make pnr` at that commit: every clock met, no hold violation line, bitstream packed, byte for byte that of seed 3 above |
| `.ci/run`, `CI_CORES=12`, empty environment | 15eea69 | 08:18:25 (26 Dec) | 34 min 37 s | passed: 45 top-level runs, every unit bench, the SDRAM window bench, the mutation rows and every planted fault caught, synthesis and packing; beside `make pnr` and the replay |
| `.ci/run`, `CI_CORES=12`, empty environment | b89d5d4 | 09:29:47 (26 Dec) | 34 min 2 s | passed, with other checks of b89d5d4 beside it for part of that time |
| `.ci/run`, `CI_CORES=12`, empty environment | b89d5d4 | 10:34:31 (26 Dec) | 1 h 5 min 23 s | failed (exit 2): `replay_take_during_flush` was killed at the bench's wall-clock limit of 1,800 s with no check run, while the five rows above ran beside it on the same 15 cores; the other 44 top-level runs, every unit bench, the mutation rows, the planted faults, synthesis and packing passed. The slowest two replays that passed took 1,503 and 1,513 s |
| `make io-probe` | b89d5d4 | 10:35:10 (26 Dec) | 18 s | 7 pins, 0 failed: the five RGMII receive inputs at 49 taps and both sample clock outputs at 112 taps; zero-hold delay word 0111011 |
| `make coverage-toggle TOP_JOBS=2` | b89d5d4 | 10:35:29 (26 Dec) | 36 min 42 s | `normal`, `reset_proc` and `link_stop` passed; 4,558 of 9,088 signal bits of `courante_top.sv` (50.2 %) and 1,374 of 3,372 of `link_engine.sv` (40.7 %) rose and fell |
| `make score-rows-planted` | b89d5d4 | 10:35:29 (26 Dec) | 39 min 50 s | `score_reset` caught by score_match (5 of 46 checks failed) |
| `make weight-switch-planted PLANTED_FAULTS=late_write` | b89d5d4 | 10:35:34 (26 Dec) | 28 min 57 s | `late_write` caught by record_match (4 of 36 checks failed) |
| `make weight-switch-planted PLANTED_FAULTS=no_wait` | b89d5d4 | 11:21:14 (26 Dec) | 25 min 53 s | `no_wait` not caught: `weight_switch` passed 36 of 36 checks on that copy (exit 2), the known miss |
| `.ci/run`, all 15 cores, empty environment | 3c80b42 | 11:51:07 (26 Dec) | 50 min 56 s | passed, alone on the machine: 45 top-level runs, every unit bench, the mutation rows and every planted fault caught, synthesis and packing. `replay_take_during_flush` took 1,777 s, 23 s under the bench's wall-clock limit then, and the next longest runs 1,344 and 1,269 s |
The replays may simulate up to 15,000 us, and `replay_take_during_flush`
simulated 7,992 us, with a lane training of about 1,100 us after power-up,
after each of its three reference losses and after each RESYNC that moved
the conversions. The fixed wall-clock limit of
1,800 s per run stopped it in one CI run and left it 23 s in another, so
the commit after 3c80b42 gives each top-level run the longer of 1,800 s
and 0.3 s per microsecond of its simulated-time limit, 4,500 s for a
replay; 0.3 s is a third above the 0.222 s per microsecond of that
replay in the passing CI run. That limit was seen to stop the run and fail
it: `run.py --no-build --cases replay_take_during_flush` on the build of
that CI run with `--wall-limit-s 5 --wall-s-per-us 0.002` ended with
"exit status -9 after the wall-clock limit of 30 s" and with
`--wall-limit-s 12 --wall-s-per-us 0.0001` after 12 s.

Commit adb0c31 mends the four-state run's planted copy, whose fault no
longer matched the ADC clock toggle of `timebase.sv` after the sample clock
fix; on 6491f18 that copy failed without simulating. fa4f686 and 4090863
add documents only.

## Full-size place and route

Synthesis gave 30,473 LUT4, 8,435 CCU2C, 61,174 flip-flops, 771 LUT RAMs,
119 DP16KD, 130 MULT18X18D and 7 DELAYG, against 30,453, 8,416, 61,140,
771, 119, 130 and 7 in release 1.1. The netlist (SHA-256
5cb5ad8a7683aa85fd9ee08b4751f75e7d95fb55a1285ca8d565da8cc9232035) is also
the one of the netlist smoke test. Before placement `flow/pnr.sh` checked
the pin plan (121 port bits, 121 LOCATE and 121 IOBUF statements, 996
checks) and the crossings of the netlist (2,846 endpoint bits in 151
groups, every group named by one of 108 table rows). The floorplan printed
the same region counts on all four seeds (doc/floorplan.rst). Synthesis
ended at 23:35:43 UTC, when the four seeds started side by side.

| Seed | HeAP | Refinement | Routing (router1) | Result |
|---|---|---|---|---|
| 1 (committed) | 508 s | 569 s | not finished: its last progress line, at 18,964 s, had 219 arcs left | ended by the end of the session; replayed in runs/routing-tail-3.md |
| 2 | 658 s | 636 s | 1,409 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,548,420 bytes) at 00:22:39 UTC |
| 3 | 690 s | 490 s | 5,206 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,555,661 bytes) at 01:23:55 UTC |
| 4 | 660 s | 617 s | 1,014 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,554,274 bytes) at 00:15:37 UTC |

Routed Fmax in MHz, with the estimate after placement in brackets, and
the range of release 1.1's four seeds:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Release 1.1 |
|---|---|---|---|---|---|---|
| proc_clk | 125 | not routed | 144.9 (109.1) | 147.3 (113.8) | 133.8 (112.2) | 131.8 to 145.2 |
| link_clk | 125 | not routed | 132.9 (105.5) | 140.3 (112.2) | 141.7 (104.8) | 134.3 to 143.3 |
| ref_clk | 100 | not routed | 133.2 (93.4) | 132.0 (91.2) | 130.8 (89.0) | 123.3 to 136.2 |
| rgmii_rxc | 125 | not routed | 163.7 (131.9) | 156.5 (129.8) | 179.2 (139.9) | 161.1 to 166.1 |
| osc_clk | 62 | not routed | 124.3 (82.2) | 115.0 (76.4) | 115.4 (76.4) | 116.7 to 132.3 |
| ADC A gearing | 150 | not routed | 181.3 (171.4) | 182.0 (164.8) | 181.0 (168.2) | 164.0 to 193.1 |
| ADC B gearing | 150 | not routed | 184.8 (173.5) | 175.4 (179.6) | 180.1 (175.7) | 186.2 to 197.9 |
| hold violation lines | |  | 0 | 0 | 0 | 0 |

The least margin of the routed seeds is link_clk on seed 2 (6.3 %), whose
limiting path runs from the link arbiter's owner register through
`payload_last` to the transmitter's step register, 7.53 ns with 4.32 ns of
it on one net from x 23 to x 111 in rows 72 to 84. proc_clk on seed 4 (7.0
%) is limited in block B's front end (`group_ready` to the clock enable of
`out_state`, 7.47 ns, 6.00 ns of it routing). ADC B's gearing clock fell
to 175.4 to 184.8 MHz from 186.2 to 197.9 MHz in release 1.1; its limiting
paths were not read.

Seed 3's report:

    clock_report: 17 constrained clock nets, 10 clocks with paths, 2 without, 0 related crossings, 0 hold violation lines
    link_clk                                     125.00     140.29    12.2%
    proc_clk                                     125.00     147.34    17.9%
    chain[1].capture.sclk                        150.01     175.38    16.9%
    link_clk -> proc_clk                                              4.82      8.00  chain[0].histograms.clear_bin_TRELLIS_FF_Q, handshake
    clock_report: every clock constrained and met, no hold violation, every crossing listed
    check_io_delays: rgmii_rxd[0]         B19  MIB_R1C77:PICT1    IOLOGICB DEL_VALUE 0110001 OUTDEL DISABLED, input of 49 taps: ok
    check_io_delays: adc_a_sample_clk_p   D4   MIB_R14C0:PICL0    IOLOGICA DEL_VALUE 1110000 OUTDEL ENABLED, output of 112 taps: ok
    check_io_delays: 7 pins, 0 failed
    pnr: passed, seed 3

Every routed crossing was named by a row of `flow/crossings.csv` and stayed
below the shorter period of its clocks. The closest on each seed is the
histogram clear handshake from link_clk to proc_clk: 5.34 ns on
seed 2, 4.82 ns on seed 3 and 4.88 ns on seed 4, against 8.00 ns.

Every seed used 55,517 of 83,640 logic cells (66 %), 61,174 flip-flops
(73 %), 771 LUT RAMs, 119 DP16KD and 130 MULT18X18D. `runs/full-run-25-placement.png` is the placement of seed 3 (one colour per region, outlines of the regions, grey for cells without a region), with its legend in `runs/full-run-25-placement.txt`, both written by `scripts/placement_png.py` in `flow/pnr.sh`.

## Routing tail

router1 had fewer than 300 arcs left after 1,400 s on seed 2, 1,008 s on
seed 4, 2,384 s on seed 3 and 2,097 s on seed 1. Seeds 2 and 4 then ended
within seconds. Seed 3 hovered below 400 arcs for 2,800 s and ended at
5,206 s, with its last batch of 1,000 iterations taking 813 s. Seed 1
hovered between 83 and 609 arcs from then on, with batches of 1,000
iterations taking up to 2,783 s, and its last progress line, at 18,964 s,
had 219 arcs left when the session ended. Seed 1 of release 1.1 and of run
24, on the netlist of c58910a, needed 13,530 and 11,997 s. A replay of
seed 1 with router1's debug output repeated its route step by step and put
its tail in block A's multiplier rows 10 and 34, and router2 did not
converge on any of the four placements (runs/routing-tail-3.md).

## Other checks

`make smoke-netlist` built the netlist with Verilator in 2,981 s (977 s to
verilate, 4 compile jobs) and ran `normal` for 18,319 us of simulated time
in 3,470 s: 40 of 40 checks, 174 of 174 records and scores exact, every
counter of both blocks equal to the model, latency mean 14.50 us and
maximum 21.19 us.

`make four-state` ran the design for 3,700 us in 4,745 s and the planted
copy for 200 us in 176 s side by side. The design passed 86 of 86 checks;
in the planted copy, whose ADC clock toggles and their tick parity have no
reset, both sample clock pins were unknown from 20.700 us.

`make long` ran eight runs of 1,250 us of stream side by side: 7,986
records exact, latency median 14.72 us, 99.9 % within 26.91 us and at most
28.34 us, 0 over 100 us; blocks A and B offered and carried 419,000 and
411,100 clean events per second at 1,020,700 and 987,700 triggers per
second, with no queue, reset or output drop, and each trigger identity
held. `make long-pauses` ran one run of 4,000 us with two pauses of 1,000
us: the ring was empty 290.7 and 291.7 us after them (0.291 and 0.292 P),
3,182 records exact and in order, latency at most 27.64 us for the records
born away from the pauses. `make ring-long`: 1,514 records exact, RING_PEAK
159 frames, ring empty 283.1 us after the pause, the 393 records born after
it within 23.57 us. These figures equal those of release 1.1.

`make coverage-top TOP_JOBS=8` ran the 45 short and unit runs of the top
level with line coverage: every run passed, and 4,017 of 4,205 line and
branch points of `rtl/` were hit (95.5 %).

`make ooc-all` timed every unit alone on seeds 1 and 2. Two of 82 clock
figures miss a third above their clock: the link engine's link_clk on seed
2 (169.1 and 164.6 MHz against 167) and the capture's gearing clock on
seed 1 (199.1 and 204.7 MHz against 200). Every other figure met; the
summary is `build/ooc-all/summary.md` of that run.

`.ci/run` ran the test command in a clean clone of 6491f18 with an empty
environment: 45 top-level runs passed, `unit_checks` caught its 90 planted
faults, `checks` 48 and `faults` 4; the SDRAM window bench passed 949
checks in each of four runs and caught its three planted window faults;
the controller bench passed 41 checks and caught nine planted part
violations; the seven mutation rows were caught.

## Committed seed

During run 25 the committed seed of `make pnr` was seed 1, and seed 1 did
not finish routing. Run 25 therefore does not meet the release rule that
nextpnr meets every clock on the committed seed and on at least one of
three others, all four reported: it met every clock on three seeds, none of
them the committed one, and reported three.

Commit 15eea69 made `make pnr` place on seed 3, chosen after this run among
the three seeds that met every clock, for the largest least margin
(link_clk 12.2 % against 6.3 % on seed 2 and 7.0 % on seed 4). A seed
picked from the results is not a committed seed in the sense of the rule,
so that choice does not meet it either. Commit 0d07288 changes the
multiplier cells' input wiring and makes seed 1 the committed seed again,
before the next full-size run (runs/full-run-26.md).

`make pnr` in a fresh clone of 15eea69 with an empty build folder
synthesized the same netlist (SHA-256 5cb5ad8a...2035) and placed and
routed it on seed 3: HeAP 889 s, refinement 656 s and router1 5,106 s,
beside the other runs of that morning. Its placement dump, its
configuration and its 1,555,661-byte bitstream (SHA-256
5c0c97e10b60d5f19329ad4d2dedc0c16a3fee160898413e22d87fd6bd5346e8) equal
those of seed 3 above byte for byte, and its clock report equals seed 3's
line for line: every clock met, no hold violation line, every crossing
named, the seven delays read back.

## Not run

`make full` was still routing seed 1 when its session ended, so its own
`make long` and `make coverage-top` had not started; both ran in checkouts
of their own. Seed 1 has no routed Fmax, crossing delays, I/O delay
read-back or bitstream in this run.
`make coverage-toggle`, `make io-probe`, `make weight-switch-planted` and
`make score-rows-planted` ran on b89d5d4 (rows above), whose RTL is that of
729be40. The `no_wait` copy of `make weight-switch-planted` is not caught
by the `weight_switch` case, as listed in README.md.
