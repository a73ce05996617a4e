# courante-pet event-processing image

This is the FPGA image of a monolithic-crystal PET detector module with two
crystal blocks. Each block is read by a 16-channel 12-bit 50 MS/s ADC over
LVDS. The image finds events, integrates and times them, positions them with
a small fixed-point neural network, and sends time-ordered records over
Gigabit Ethernet (RGMII). Settings, windows, maps and weights are loaded over
the same link with a sequenced register protocol. The design is SystemVerilog
for an LFE5U-85F-8BG756, built with Yosys and nextpnr-ecp5.

## Documents

| Document | Contents |
|---|---|
| doc/design.rst | dataflow, processing arithmetic, unit interfaces, sizes and margins |
| doc/interface.rst | frames, records, register protocol, registers and memories |
| doc/design_review.rst | review findings with their fix and test |
| doc/pins.rst | pin and bank plan |
| doc/clocks.rst | clocks, resets and crossings |
| doc/floorplan.rst | placement regions, their sites and the placer |
| doc/capture.rst | ADC lane capture, training, alignment and tags |
| doc/frontend.rst | channel front ends, event builder, normalization, admission, watermark |
| doc/array.rst | network array and energy correction stage |
| doc/link.rst | merge, frames, MAC, PAUSE, register file and settings copy |
| doc/sdram.rst | SDRAM controller, record and snapshot rings, SDRAM timing budget |
| doc/modes.rst | calibration records, snapshots, histograms and their registers |
| doc/register_engine.rst | register protocol engine |
| doc/protocol_models.rst | register protocol and outbound path rules, checked in Murphi |
| doc/network.rst | the network, its training and fixed-point arithmetic |
| doc/model.rst | the reference model, synthetic events, vectors and stimulus |
| doc/unit_tests.rst | unit testbenches against the model vectors |
| doc/testbench.rst | the top-level testbench |
| doc/top_cases.rst | top-level cases of synchronization, the record ring, modes and clock monitors |
| doc/mutation.rst | planted faults that CI must catch |

## Build and test

The test command is

    make test

It runs the Verilator lint, the model's tests, the pin-plan check, the unit
testbenches, the short top-level testbench cases, the synthesis of the whole
design with packing for the device, and the planted-fault checks. `.ci/run`
installs the packages it needs, checks that Yosys, nextpnr-ecp5, ecppack,
Verilator and Icarus Verilog are present, and calls it as
`make -k -j 6 test` with the cores shared out between
the stages (`TOP_JOBS`, `UNIT_JOBS` and `MUTANT_JOBS`, see `.ci/run`). A
plain `make test` runs the stages one after another.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | place and route the whole design, timing report, placement picture, bitstream |
| `make full` | synthesis, place and route on four seeds side by side, the long testbench run and coverage |
| `make long LONG_RUNS=n LONG_US=n` | top-level testbench runs side by side at 1,000,000 triggers per second per block, compared with the rate model |
| `make coverage-top` | RTL line coverage of the short top-level cases |
| `make test-top-units` | top-level cases of synchronization, the record ring, snapshots, histograms, clock monitors and the outbound protocol cases |
| `make ring-long RING_PAUSE_US=n` | a link pause of n us past the on-chip buffer, with the drain time and the latency after it |
| `make model` | the two Murphi protocol models (needs Debian's rumur) |
| `make ooc UNIT=name FREQ=mhz` | one unit out of context |
| `make vectors` | export the full set of unit vectors from the model |
| `python3 -m model.train_network` | regenerate the network weights |

`build/` is where every result goes. Make it a link to a folder outside the
checkout if you want results to survive a fresh clone.

## Status

Each figure names the record or document that made it. The 14 short
testbench cases and the CI time come from a CI run on commit 4c8ed80 and
the long run from commit b562888 with the RTL of 4c8ed80, both before the
record ring, the clock monitors, synchronization and the modes were
merged. The coverage comes from commit 86f9113, which holds them. The full-size place and route figures come from the
netlist of commit aafac20, whose RTL is older than the accounting, the
capture output pacing and the array pipelining of this commit.
Each figure names the record or document that made it. The testbench and
coverage figures come from runs on commit 8bc9669, and the full-size place
and route figures from the netlist of commit 97e2b73 (runs/full-run-7.md and
runs/full-run-8.md), whose RTL later commits change only in comments. The RTL has since been
pipelined for timing (array input, weight writes, activations, capture FIFO,
settings, counters and map writes). With the RTL of commit 21a34db the
five short top-level cases pass again (the `normal` case with 173 records
exact, none missing, and at most 21.0 us of latency), but coverage, the long
run and the full-size runs with a floorplan have not been repeated.

### Met

| Target | Figure | Record |
|---|---|---|
| Both chains from serial ADC lanes to Ethernet frames, bit-exact to the model | 173 of 173 records exact in the `normal` case, with drifting bit-clock phase | doc/testbench.rst |
| Snapshot frames and both histograms at the top level | `snapshot` case: 9 + 8 snapshots sent whole, every sample and number right; `histograms` case: all four histograms equal to the model, then cleared and held with counting off, at commit db0a907 | doc/modes.rst |
| Calibration records with their sixteen integrals, bit-exact to the model | 80 of 80 records and integrals exact in the `calibration` case at commit 75cefeb | doc/testbench.rst |
| Records within 100 us of the photon while the link is not paused | maximum 25.64 us over 7,358 records in 10 ms of stream per block at 1,000,000 triggers per second per block | runs/long-run-1.md |
| No loss of the clean events in the top-level testbench at the full trigger rate | 0 queue, reset and output drops in 10 ms of stream per block, every record exact | runs/long-run-1.md |
| Trigger identity, every counter equal to the model | all 14 short cases, including a pause with output drops and the reset of each clock domain alone in mid-traffic | doc/testbench.rst |
| Losing the sync or the reference flags records until the module resynchronizes, without reconfiguration | `sync_lost` (42 checks) and `rejoin` (44 checks) pass at commit db0a907, outside CI. The marker check matches the model on every tick of 55,000 | doc/design_review.rst, doc/clocks.rst |
| Every check of the top-level testbench seen to fail on a bad input | 46 checks in the `checks` case, 3 in the `faults` case | doc/testbench.rst |
| Fixed-point network within 0.3 mm of float on 99 % of held-out events | 99.997 % | runs/network-quantization.md |
| No loss of the 400,000 clean events per second per block (rate model, 1,000,000 arrivals per second) | 0 of 8.0 million lost | runs/rate-model.md |
| Admitted events wait at most 37 event intervals in overload | 61.57 us longest wait | runs/rate-model.md |
| Register protocol and outbound path model-checked | 4 configurations pass, 17 bad variants fail | doc/protocol_models.rst |
| Every port has its pin and I/O standard, checked against the package database | 121 ports, 996 checks | doc/pins.rst |
| Network array alone at 167 MHz, with its pipelined input, write ports, activations and products | 182.5 and 174.3 MHz on two seeds | runs/ooc-units.md |
| RTL line and branch coverage of the top-level testbench, 90 % | 92.9 % (without `courante_top` and `link_engine`) | doc/testbench.rst |
| Network array alone at 167 MHz, with its pipelined input, write ports and activations | 185.0 and 179.2 MHz on two seeds | runs/ooc-units.md |
| RTL line and branch coverage of the top-level testbench, 90 % | 92.5 % over every file of `rtl/`, 17 runs on commit 86f9113 | doc/testbench.rst |
| ADC gearing clocks, ref_clk, rgmii_rxc and osc_clk meet their targets at full size | 160.1, 172.0, 131.1, 185.8 and 97.4 MHz on one seed | runs/full-run-7.md |
| No hold violation after routing | no hold line on any routed seed of runs 4, 5 and 7 | runs/full-run-7.md |
| Every clock but proc_clk meets its target at full size | seed 2 of run 8: link_clk 128.2, ADC gearing 172.2 and 175.6, ref_clk 131.3, rgmii_rxc 154.1, osc_clk 89.1 MHz | runs/full-run-8.md |
| No hold violation after routing | no hold line on any routed seed of runs 4, 5, 7 and 8 | runs/full-run-8.md |
| Every clock crossing of the netlist named with what it enters | 2,513 endpoint bits in 102 groups, 64 table rows, checked in CI | doc/clocks.rst |

### Known issues

Misses:

* Timing is not closed at full size. The best run, seed 2 of run 8, meets
  every clock but proc_clk, which reaches 114.2 MHz against 125, with no
  hold violation (runs/full-run-8.md). Over the three seeds of run 8
  proc_clk reached 90.8 to 114.2 MHz and link_clk 95.6 to 128.2 MHz. The
  worst proc_clk path of every seed is trigger setting logic that Yosys
  builds once and shares between the sixteen channel front ends, and the
  next is the gain multiplier of the normalization, which uses neither its
  input nor its output registers (runs/full-run-7.md). link_clk misses on
  two seeds on the link reset, which drives the register file's held
  settings spread over the die. All three need RTL changes: a registered
  copy of the combined setting per channel, registers inside the
  MULT18X18D, and reset copies or no reset on the held settings. Three
  floorplan and placer attempts with their causes are in runs/full-run-4.md,
  runs/full-run-7.md and runs/full-run-8.md, a fourth with shorter block
  regions congested the router (runs/full-run-9.md), and doc/floorplan.rst
  has the floorplan. No bitstream has been packed from a run that meets timing, and
  the release rule of four reported seeds was not run.
* Full-size runs take 50 to 70 minutes on the shared machine (HeAP, then
  about as long in nextpnr's annealing refinement, then router2), so fewer
  than four seeds were routed per run. A small placement region inside the
  block regions stalled the refinement on three of four seeds
  (runs/full-run-6.md).
* Hold is checked by nextpnr-ecp5 0.11.1. A planted short path between a
  clock and its copy through eight LUTs (`tests/cases/timing/hold_probe.sv`,
  run by `scripts/timing_cases.sh`) makes it print `1 Hold/min time
  violations` and stop with an error, and `scripts/clock_report.py` fails on
  any such line. Paths between unrelated clocks get neither a hold nor a
  setup check, and nextpnr does not relate the outputs of one PLL, so paths
  between ref_clk and proc_clk are bounded only by the crossing check
  (doc/clocks.rst).
* Capture's gearing logic alone reaches 219.7 MHz on seed 1 and 199.5 MHz
  on seed 2 against its 200 MHz unit target (runs/ooc-units.md).
* The link engine alone with the real register engine misses 167 MHz on
  link_clk (138.1 to 161.7 MHz on two seeds before and after the
  pipelining), on a path from the receive queue into the register engine's
  request parsing (runs/ooc-units.md).
* The pipelined RTL (input credit, staged weight writes, activation tree,
  capture write register, settings, counter and map write stages) has been
  timed only unit by unit, not yet placed and routed at full size with a
  floorplan.
  capture write register, settings and counter stages) was placed and
  routed at full size in runs 5 to 7, on one to two seeds each.
* The top-level testbench commits no weight set. The unit bench that joins
  the register file and one array covers the in-use guard, but not the hold
  of a commit after weight writes, which no case can make fail.
* The EBRs do not use their output registers, because the flow gives
  Yosys the cell without parameters. Every EBR read is followed by a fabric
  register instead.
* The twenty-minute CI time is not shown. One run of `.ci/run` on a fresh
  clone of commit 4c8ed80 took 29.6 minutes with `CI_CORES=8` (4 top-level
  cases at a time) on a machine shared with other work, at a load average of
  20 to 25. The top-level stage was the longest (a 441 s build and 14 cases
  of 229 to 495 s each), and synthesis took 384 s. A run alone on 15 cores
  has not been made.
* A proc_clk reset alone makes both captures train their lanes again, so no
  block sends records for about 1.1 ms with the short training of the
  testbench (3.2 ms with the RTL defaults). The interface document does not
  ask for this.
* The receive counts (REQUESTS_RECEIVED, FRAMES_BAD, PAUSES_RECEIVED) wrap
  if more than 255 of one kind arrive while link_clk is stopped.
* The top-level testbench resets one domain alone through testbench-only
  hooks on the reset requests (doc/testbench.rst).
* The wiring of `courante_top` and `link_engine`, which line coverage does
  not instrument, was measured only by toggle coverage over three cases:
  48.6 % and 40.6 % of their signal bits toggled (doc/testbench.rst).
* Snapshot frames leave the snapshot ring malformed. In a top-level
  simulation with CONTROL 5 and SNAPSHOT_DIVIDER 24, every snapshot entered
  the outbound stage as 1,048 bytes with the right header and number, but
  the frames read back from the ring began with 0xA4 to 0xA6 and were 445
  to 1,939 bytes long (doc/modes.rst). The cause lies behind the outbound
  stage's snapshot input and has not been found.
* A link_clk reset in the few cycles between the end of a snapshot frame
  and the release of its buffer sends that snapshot twice, the second time
  with the next number (doc/modes.rst).
* A proc_clk reset loses up to about 20 records that are already counted in
  RECORDS (in the merge and its FIFOs) without counting them as drops.
* Counters live in link_clk, so increments from proc_clk are lost while the
  PHY clock is absent.
* The top-level testbench does not drive a ref_clk or proc_clk reset, a
  link_clk reset in mid-traffic, or the directed protocol cases, and some of
  its checks have not yet been seen to fail (doc/testbench.rst).
* The long run lasted 600 us of stream, not the length of a real
  acquisition.
* Calibration mode needs about 490 Mb/s of the link, not the plan's
  400 Mb/s, so a pause of length P drains in 0.96 P (doc/design.rst).
* The histogram, snapshot and mode register units have been placed and
  routed only alone, on one seed (doc/modes.rst).
* The SDRAM interface budget rests on assumed FPGA I/O figures that have not
  been checked against the device data sheet, and the design with the
  SDRAM controller and rings has not been placed and routed
  (doc/sdram.rst).

Not built yet:

* Top-level cases of snapshot frames and histogram reads. Both pass their
  unit benches (doc/modes.rst).
* Top-level cases of marker checking, resynchronization and a reference
  loss. The marker check, the sync and monitor registers and the clock
  monitors are built and pass their unit benches (doc/clocks.rst), and the
  bench can stop the reference and send markers.
* Place and route of the whole design with the clock monitors, which clock
  small counters from the reference and ADC bit clock pins.
* Release checks: timing on four seeds, a smoke test of the synthesized
  netlist, a four-state Icarus run of the top level.
