# Release 1.1

The release runs were made on the tree of commit b4333ca, whose RTL is that
of commit c58910a: the scatter score as the fourth network output, the
DELAYG cells on the RGMII receive inputs and behind the sample clock
ODDRX1F cells, and the seven register and setting fixes. Each run had its
own clean checkout, a fresh clone of the main branch at b4333ca in a new
folder, with `build/` linked to a new, empty folder and a Python venv made
inside it from `requirements.txt`, by a shell script outside the
repository that also logged each run's start, end and wall time. The Debian package rumur
was installed for `make model`. The machine has 15 cores and 48 GiB, and
the runs shared it, with a load of 10 to 21.

The commits after b4333ca add run records and documents only, and
`.ci/run` ran on two of them (section "CI").

## Runs

| Command | Started (UTC) | Wall time | Result |
|---|---|---|---|
| `make full` | 00:14:10 | 5 h 9 min to the last seed | synthesis, and seeds 1 to 4 placed, routed, checked and packed: every clock met with no hold violation line on all four, the last at 05:22:56 UTC |
| `make smoke-netlist` | 00:14:09 | 3 h 16 min 15 s | `normal` on the netlist that place and route takes, release parameters: 40 of 40 checks, 174 of 174 records and scores exact, every counter equal to the model |
| `make four-state` | 00:14:08 | 2 h 54 min 52 s | 86 of 86 checks, no unknown control output after reset, release parameters but the PHY reset; the copy with a planted fault caught by both sample clock pins |
| `make model` | 00:18:52 | 8 min 6 s | 4 configurations pass (17,706 to 1,620,608 states), 17 bad variants fail as expected, 18 replayed counterexample cases pass |
| `make ooc-all OOC_SEEDS="1 2" OOC_JOBS=4` | 00:18:52 | 9 min 1 s | every unit completed, 3 of 82 clock figures short of a third above their clock (exit 1) |
| `make ring-long` | 00:18:53 | 26 min 48 s | a pause of 1,000 us, ring empty after 283.1 us (0.283 P), 1,514 records exact and in order, 38 checks |
| `make long-pauses` | 00:18:54 | 43 min 20 s | two pauses of 1,000 us, rings empty after 0.291 and 0.292 P, 3,182 records exact and in order, 38 checks |
| `make long` | 00:31:29 | 29 min 32 s | 7,986 records exact, 419,000 and 411,100 clean events per second offered and carried, latency at most 28.34 us, 8 runs of 40 checks |
| `make coverage-top TOP_JOBS=8` | 01:01:38 | 55 min 16 s | 42 of 42 runs pass, 95.5 % of line and branch points (3,987 of 4,176) |
| `.ci/run` with `CI_CORES=8`, empty environment (34c3c7e) | 02:05:35 | 1 h 13 min 37 s | passed: 42 top-level runs, every unit bench, 7 of 7 mutation rows and every planted fault caught, synthesis and packing |
| `.ci/run` with `CI_CORES=12`, empty environment (ea3c85d) | 03:37:53 | 50 min 53 s | passed, beside the two nextpnr runs still routing |

`make full` synthesizes the design, places and routes it on seeds 1 to 4
side by side with `flow/pnr.sh`, and then runs `make long` and `make
coverage-top`. Both also ran in checkouts of their own, started while the
seeds were placing, so that their figures did not wait for the routing.

## Full-size place and route

Synthesis gave 30,453 LUT4, 8,416 CCU2C, 61,140 flip-flops, 771 LUT RAMs,
119 DP16KD, 130 MULT18X18D and 7 DELAYG, against 30,424, 8,414, 60,881,
763, 119, 130 and none in release 1.0. The netlist is the same file as
those of run 24 and of this release's netlist smoke test (SHA-256
892e50781e92e69fc40cfdf81b9dd0214177482acaf835d96dd2e1610f183a29). Before
placement `flow/pnr.sh` checked the pin plan (121 port bits, 121 LOCATE and
121 IOBUF statements, 996 checks) and the crossings of the netlist (2,844
endpoint bits in 153 groups, every group named by one of 108 table rows).
The floorplan printed the same region counts on all four seeds
(doc/floorplan.rst), and the placement dump of every seed names the same
site for every cell as that of the same seed in run 24. nextpnr is
deterministic for one netlist and seed, so router1 took the same steps:
its progress lines (iterations, arcs routed, arcs ripped up, arcs left)
equal those of run 24 line for line on every seed, and only the times
differ with the machine's load.

| Seed | HeAP | Refinement | Routing (router1) | Result |
|---|---|---|---|---|
| 1 (committed) | 1,552 s | 1,194 s | 13,530 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,552,991 bytes, the same file as run 24's seed 1) |
| 2 | 1,611 s | 1,056 s | 15,350 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,552,176 bytes, the same file as run 24's seed 2) |
| 3 | 1,540 s | 1,057 s | 7,202 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,555,437 bytes, the same file as run 24's seed 3) |
| 4 | 935 s | 1,110 s | 3,663 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,549,348 bytes, the same file as run 24's seed 4) |

nextpnr ran without allow-fail or allow-unconstrained options. Routed Fmax
in MHz (`clocks.txt` of each seed, written by `scripts/clock_report.py`),
with the estimate after placement in brackets:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| proc_clk | 125 | 139.0 (108.9) | 143.1 (116.9) | 131.8 (106.9) | 145.2 (117.6) |
| link_clk | 125 | 137.5 (108.9) | 134.3 (109.1) | 143.3 (115.3) | 136.8 (100.8) |
| ref_clk | 100 | 123.3 (91.6) | 132.0 (93.4) | 136.2 (99.6) | 133.9 (100.8) |
| rgmii_rxc | 125 | 165.9 (156.2) | 161.1 (149.0) | 166.1 (136.4) | 165.1 (145.0) |
| osc_clk | 62 | 130.5 (88.6) | 116.7 (77.5) | 117.8 (78.3) | 132.3 (91.1) |
| ADC A gearing | 150 | 181.7 (177.1) | 179.1 (171.8) | 164.0 (164.5) | 193.1 (183.3) |
| ADC B gearing | 150 | 191.5 (179.2) | 197.9 (177.3) | 186.2 (166.6) | 196.9 (185.8) |
| hold violation lines | | 0 | 0 | 0 | 0 |

Seed 4's report, as `flow/pnr.sh` printed it:

    check_pins: 996 checks passed
    crossings: 101247 cells, 2844 crossing endpoint bits in 153 groups
    clock_report: 17 constrained clock nets, 10 clocks with paths, 2 without, 0 related crossings, 0 hold violation lines
    link_clk                                     125.00     136.80     9.4%
    proc_clk                                     125.00     145.22    16.2%
    link_clk -> proc_clk                                              5.25      8.00  chain[0].histograms.clear_bin_TRELLIS_FF_Q_5, handshake
    clock_report: every clock constrained and met, no hold violation, every crossing listed
    check_io_delays: rgmii_rxd[0]         B19  MIB_R1C77:PICT1    IOLOGICB DEL_VALUE 0110001 OUTDEL DISABLED, input of 49 taps: ok
    check_io_delays: adc_a_sample_clk_p   D4   MIB_R14C0:PICL0    IOLOGICA DEL_VALUE 1110000 OUTDEL ENABLED, output of 112 taps: ok
    check_io_delays: 7 pins, 0 failed
    pnr: passed, seed 4

The routed crossing closest to its bound is link_clk to proc_clk at 5.25
of 8.00 ns on seed 4 (the histogram clear handshake). Seed 3 has the least
margin of any clock: proc_clk 5.4 % and block A's gearing clock 9.3 %.

Every seed used 55,443 of 83,640 logic cells (66 %), 61,140 flip-flops
(73 %), 771 LUT RAMs, 119 of 208 DP16KD, 130 of 156 MULT18X18D (83 %) and
7 DELAYG.

## Placement picture

`release-1.1-placement.png` is seed 1's placement, drawn from its
placement dump by `scripts/placement_png.py` at 6 pixels per tile (127 by
96 tiles, 117,847 cells): green block_a, blue block_b, orange capture_a,
purple capture_b, pink the link band, dark red block A's multiplier
region, white the region outlines, light grey the I/O cells and yellow
the clock cells; cells without a region take the colour of their
top-level instance (red for the top level itself). The legend
with every colour is `release-1.1-placement.txt`, written by the same
script. It is the same picture, byte for byte, as that of run 24's seed 1.

## Netlist smoke test and four-state run

`make smoke-netlist` synthesized the design in its own checkout (the same
netlist as `make full`, SHA-256 892e5078...3a29 for both and for run 24),
wrote `build/synth/courante.json` as Verilog with equal cell counts
(101,247 cells), built the bench with Verilator on 4 jobs in 5,450 s and
ran `normal` on it in 5,996 s. The bench takes the netlist's own parameters:
the PHY reset of 1,048,576 osc_clk cycles was released at 16,913.5 us, the
lanes trained with 64 and 256 words, and then:

    normal: latency of 174 records: mean 14.50 us, max 21.19 us, 0 exempt after a pause
    normal: scores of 174 records equal to the model's, 174 of them not 0, from 38 to 2338
    normal: 38 record frames, 84 + 90 records, 0 + 0 missing, 0 + 0 unchecked
    normal: 40 checks passed, 0 failed at 18319.070 us
    normal: PASS in 5996 s

Both blocks' counters equalled the model's (block A TRIGGERS 262, RECORDS
84; block B 234 and 90). The cells simulate without delays.

`make four-state` elaborated the RTL with read_slang and the release
parameters except `PHY_RESET_CYCLES`, set to 212,992 (3.43 ms) by
`FOUR_STATE_PARAMETERS`, because Icarus simulated 8.5 ms of the design in
about 7 hours in an earlier attempt, so the release value of 1,048,576
cycles would need about 14 hours. The lane training ran in full: both ADCs
were aligned at 3,237.5 and 3,237.7 us, the PHY reset ended at 3,435.6 us,
the three requests and the PHY clock stop followed, and every watch
reported at 3,700 us:

    design: run sequence done at 3512.852 us
    design: end of run at 3700.000 us, 4 frames sent by the image
    design: simulation took 10485 s
    design: PASS, 86 of 86 checks passed
    planted: PASS, planted fault caught by adc_a_sample_clk_p adc_b_sample_clk_p
    2 passed, 0 failed

The planted copy, whose ADC clock toggle has lost its reset, ran for 200 us
in 341 s beside it.

## Long runs and coverage

`make long` ran eight runs of 1,250 us of stream side by side (29 min 32 s
from 00:31:29 UTC). Every run passed its 40 checks. Over the 10 ms of
stream per block:

    long: 7986 records, latency median 14.72 us, 90 % 17.89 us, 99 % 22.44 us, 99.9 % 26.91 us, max 28.34 us, 0 over 100 us
    long: block A: identity 10207 = 10207, clean events lost 0
    long: block A: offered 419,000/s (419,840/s over the arrivals), carried 419,000/s, at least 400,000/s
    long: block B: identity 9877 = 9877, clean events lost 0
    long: block B: offered 411,100/s (411,924/s over the arrivals), carried 411,100/s, at least 400,000/s

Release 1.0 carried the same offered rates with 7,990 records and a
maximum latency of 28.24 us; the stimulus is the same, and the record
counts differ because the weights and therefore the fine window's
decisions differ.

`make long-pauses` (43 min 20 s from 00:18:54 UTC) ran one run of 4,000 us
with two pauses of 1,000 us. The ring was empty 290.7 and 291.7 us after
the pauses (0.291 and 0.292 P against the plan's 0.3 P), 3,182 records
were exact and in order with none missing, every score equal to the
model's, and 38 checks passed. `make ring-long` (26 min 48 s from 00:18:53
UTC) paused the link for 1,000 us: the ring held up to 159 frames and was
empty 283.1 us after the pause (0.283 P), 1,514 records were exact, and
the 393 records born after the ring was empty had a latency of at most
23.57 us; 38 checks passed.

`make coverage-top TOP_JOBS=8` (55 min 16 s from 01:01:38 UTC) ran the 42
short and unit runs of the top level with line and branch coverage; all 42
passed and the RTL total is 95.5 % (3,987 of 4,176 points), against 95.4 %
(3,971 of 4,161) in release 1.0.

## Protocol models

`make model` (8 min 6 s from 00:18:52 UTC): the four configurations pass
(17,706, 753,020, 58,800 and 1,620,608 states in 24, 85, 6 and 99 s), the
17 bad variants fail with the expected property, and the 18 replayed
counterexample cases pass.

## Units out of context

`make ooc-all OOC_SEEDS="1 2" OOC_JOBS=4` (9 min 1 s from 00:18:54 UTC)
timed every unit of the top level alone and exited 1 for three of 82 clock
figures short of a third above their clock: the link engine's link_clk
(154.5 and 162.5 MHz against 167) on both seeds and the capture's gearing
clock on seed 2 (195.2 against 200 MHz). The network array reached 186.4
and 182.3 MHz on proc_clk and the energy stage 191.5 and 194.2 MHz, the
figures of runs/scatter-ooc.md.

## CI

`.ci/run` ran twice in clean clones with an empty environment (`env -i`,
`HOME` an empty folder): on commit 34c3c7e with `CI_CORES=8` beside three
nextpnr runs, the netlist smoke test and the four-state run (1 h 13 min
37 s), and on commit ea3c85d with `CI_CORES=12` beside two nextpnr runs
(50 min 53 s). Both passed: the lint, the model's tests, the pin plan, every
unit bench, the 42 top-level runs, synthesis and packing, the 7 live
mutation rows each caught, and the planted faults of the `checks` (48),
`faults` (4) and `unit_checks` (79) cases. Both miss the twenty-minute aim.
The two commits differ from the release commit only in run records and
documents. The CI run of the landing before the release took 2,335 s.

## Not run or not checked

* `make full` runs `make long` and `make coverage-top` after its four
  seeds. Both ran in checkouts of their own (above), and `make full` was stopped at 05:27 UTC in
  its `make long` step, after the four seeds had passed.
* `make coverage-toggle` was not run; its figures are those of release
  1.0.
* `make io-probe` was not run again. `scripts/check_io_delays.py` in
  `flow/pnr.sh` read the seven delays back from every routed seed's
  configuration.
* The netlist smoke test simulates the cells without delays. The
  four-state run shortens the PHY reset, as stated above.
* No bitstream was loaded into a device.
* The routing tail in block A (runs/routing-tail-2.md) is read but no
  change for it was run, and router1 still takes up to 15,350 s on one
  seed of this run.
