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
| `make coverage-top` | RTL line coverage of every short and unit case of the top level |
| `make test-top-units` | top-level cases of synchronization, the record ring, snapshots, histograms, clock monitors and the outbound protocol cases |
| `make ring-long RING_PAUSE_US=n` | a link pause of n us past the on-chip buffer, with the drain time and the latency after it |
| `make model` | the two Murphi protocol models (needs Debian's rumur) |
| `make smoke-netlist` | synthesize the whole design with the parameters of the short cases and run the `normal` case on the netlist |
| `make four-state` | a four-state run of the top level in Icarus Verilog, and the same run on a copy with one reset taken out, which must fail |
| `make ooc UNIT=name FREQ=mhz` | one unit out of context |
| `make vectors` | export the full set of unit vectors from the model |
| `python3 -m model.train_network` | regenerate the network weights |

`build/` is where every result goes. Make it a link to a folder outside the
checkout if you want results to survive a fresh clone.

## Status

Each figure names the run or document that made it, and the commit whose
RTL it used. The RTL of this commit is that of 0179d39, which registers the
frame assembler's full-frame comparison. The commits after it change the
floorplan script (fa92e58), the documents and the run records.

On the RTL of 0179d39 these ran and passed: `make coverage-top` (31 of 31
cases, 94.3 % of line and branch points, commit fe1f625), `make long` and
`make ring-long` (runs/long-run-4.md), `make four-state`
(runs/four-state-3.md), `make smoke-netlist` (runs/netlist-smoke-3.md),
the sixteen top-level unit cases, `make lint`, the link, SDRAM and vector
benches and the fifteen short top-level cases. Its check (a record step
into a full frame) stopped the frame vector bench on a copy with a planted
fault. The crossing check runs in CI and before every full-size run. `make
model` (the Murphi models, which do not read the RTL) last ran on 02a4968.

Full-size run 21 (runs/full-run-21.md) placed the netlist of 0179d39's RTL
with the floorplan of fa92e58, which gives the capture EBRs and block A's
multipliers regions of their own. That removes the cause of the annealing
refinement stall that had stopped the committed seed 1 in runs 18 and 20,
found with the debugger on a repeat of run 20's seed 1 (doc/floorplan.rst,
section "Refinement after HeAP"). Every seed of run 21 finished placement.
The earlier full-size figures come from the netlists of commits 04be47f
(runs/full-run-19.md, seed 2 met every clock) and 9c1a262
(runs/full-run-20.md).

`.ci/run` last passed on a clean clone of 561bbae in an empty environment
in 14.1 minutes, with `CI_CORES=8` while three nextpnr runs shared the
machine.

### Met

| Target | Figure | Record |
|---|---|---|
| Both chains from serial ADC lanes to Ethernet frames, bit-exact to the model | 173 of 173 records exact in the `normal` case, with drifting bit-clock phase (CI) | doc/testbench.rst |
| Calibration records with their sixteen integrals, bit-exact to the model | 80 of 80 records and integrals exact in the `calibration` case (CI) | doc/testbench.rst |
| Snapshot frames through the SDRAM snapshot ring, and both histograms | `snapshot`: 9 + 8 snapshots as the model chooses, every sample exact. `histograms`: all four equal to the model, zero after a clear and with counting off (55de824). Passed again on the RTL of 0179d39 in the coverage runs | doc/top_cases.rst |
| Records within 100 us of the photon while the link is not paused | maximum 25.19 us, 99.9 % within 22.43 us, over 7,443 records in 10 ms of stream per block at 1,000,000 triggers per second per block (RTL of 0179d39) | runs/long-run-4.md |
| No loss of clean events at the full trigger rate | no queue, reset or output drop in the same 10 ms per block, every record exact (RTL of 0179d39). Rate model: 0 of 8.0 million lost | runs/long-run-4.md, runs/rate-model.md |
| Trigger identity, every counter equal to the model | every short case, including a pause with output drops and a reset of each clock domain alone in mid-traffic (CI) | doc/testbench.rst |
| Losing sync or the reference flags records until the module resynchronizes, without reconfiguration (R2, R3) | `sync_lost` and `rejoin` pass on 55de824 (RESYNC status 3 while lost, 4 for a reading that straddles a second loss, 0 for the rejoin, second stream exact in global time). Passed again on the RTL of 0179d39 in the coverage runs | doc/top_cases.rst |
| Register accesses answered as the interface document states | `registers` passes on 55de824: identity registers, 16 refused accesses, RESYNC words out of order (status 2 for a read between them), accesses while proc_clk is held in reset. Passed again on the RTL of 0179d39 in the coverage runs | doc/top_cases.rst |
| Link pauses ridden out in the SDRAM record ring in time order (R5, R6) | `ring_long` (RTL of 0179d39): a 1,000 us pause, 159 frames stored, 1,507 records exact and in order, ring empty after 307.9 us (0.308 P), the 371 records born after it within 23.30 us. `ring_loss` (0179d39, in the coverage runs): the ring emptied into DROPS_OUTPUT and the identity held | runs/long-run-4.md, doc/top_cases.rst |
| Outbound counterexamples of the Murphi model replayed | all eight in the ring bench at every delay of their sweeps, and all eight at the top level on 55de824 and again on the RTL of 0179d39 (coverage runs), the three with a reference loss judged by DROPS_OUTPUT, the trigger balance and RING_FRAMES | doc/sdram.rst, doc/top_cases.rst |
| SDRAM part timing checked by the model in every simulation | nine planted violations each caught, no violation in any case | doc/sdram.rst |
| Every check of the top-level testbench seen to fail on a bad input | 46 checks in the `checks` case, 3 in `faults`, 19 in `unit_checks` | doc/testbench.rst, doc/top_cases.rst |
| CI within the twenty-minute aim | `.ci/run` passed on a clean clone of 9eff545 in an empty environment in 1,132 s (18.9 min), with `CI_CORES=11` while a four-state run shared the machine. The top-level bench build takes 143 s since its sequence compiles at -O0 (doc/testbench.rst) | doc/testbench.rst |
| Fixed-point network within 0.3 mm of float on 99 % of held-out events | 99.997 % | runs/network-quantization.md |
| Register protocol and outbound path model-checked | 4 configurations pass, 17 bad variants fail | doc/protocol_models.rst |
| Every port has its pin and I/O standard, checked against the package database | 121 ports, 996 checks | doc/pins.rst |
| Every clock crossing of the netlist named with what it enters | 2,897 endpoint bits in 148 groups, named by 104 table rows (RTL of 0179d39), checked in CI and before every full-size run. Every crossing of the routed runs 14, 15, 16, 19, 20 and 21 is named as well | doc/clocks.rst |
| Hold checked after routing | the check is active (a planted short path fails it), and no routed seed of runs 4, 5, 7, 8, 14, 15, 16, 19, 20 and 21 printed a hold violation | runs/full-run-8.md, runs/full-run-21.md, doc/floorplan.rst |
| Smoke test of the top-level testbench on the synthesized netlist | `make smoke-netlist` on the RTL of 0179d39: `normal` passes all 37 checks, 173 of 173 records exact and every counter equal to the model (also on 04be47f and 20e59a3 before) | runs/netlist-smoke-3.md |
| No unknown control output after reset in a four-state run | `make four-state` on the RTL of 0179d39: 86 of 86 checks (every output port, the handshakes between the top-level units, three responses), and the copy with a planted fault caught | runs/four-state-3.md |
| RTL line and branch coverage of the top-level testbench, 90 % | 94.3 % (3,884 of 4,118 points) over every file of `rtl/`, 31 of 31 runs passing on fe1f625 (RTL of 0179d39), counting the function arms that Verilator does not count as missed | doc/testbench.rst |

Resources of the whole design, from the placement of run 21 (RTL of
0179d39, runs/full-run-21.md): 54,850 LUT4 and carry cells of 83,640
(65 %), 60,347 flip-flops (72 %), 763 LUT RAMs, 119 EBR of 208 and 130
MULT18X18D of 156 (83 %), against the estimate of about 54,500 LUTs, 148
RAMs and 116 multipliers (design document, section "Resources").

### Known issues

Misses:

* Timing closure is met on one seed only, so the release rule is not met.
  Run 19, seed 2 (netlist 04be47f, runs/full-run-19.md) met every clock
  with no hold violation line and every routed crossing named (link_clk
  128.1, proc_clk 138.5, ref_clk 135.8, rgmii_rxc 189.7, osc_clk 114.9,
  gearing 181.7 and 181.6 MHz), and its bitstream packed; it was not loaded
  into a device. Run 21 (RTL of 0179d39, runs/full-run-21.md):
  seed 2 met every clock but link_clk, at 114.9 MHz (proc_clk 125.1, ref_clk
  125.0, rgmii_rxc 190.1, osc_clk 118.3, gearing 169.0 and 196.5 MHz), with
  no hold violation line and every routed crossing named. Seeds 1, 3 and 4
  were still routing when the machine was shut down and have no result.
  Seed 2's link_clk path is a loop in the outbound ring: the flag that the
  ring holds no frame decides whether the frame at the assembler's head
  goes to the MAC or to the ring, and a ring write clears it in the same
  cycle; the ring's logic spread over 44 columns of the link band. Its
  proc_clk path is the proc_clk reset reaching capture B's vector FIFO from
  the link band; the capture units take that reset directly, where every
  other unit of a chain takes a local copy. The next attempt would give the
  capture units such a copy and judge the ring's route from a registered
  flag, with the ordering rules of the outbound model kept. Run 20 (9c1a262)
  reached link_clk 122.3 MHz, limited by the full-frame loop that 0179d39
  registers, and run 16 (02a4968) link_clk 123.4 and proc_clk 124.1 MHz.
* router2 does not converge on the whole design. It did not on runs 12 and
  13, nor on the netlist of commit abec051 without regions (static placer
  on seeds 1 to 3, HeAP with and without a density limit of 0.7), nor in
  run 14 with timing-driven routing switched off, with the default or the
  alternative weights (least overuse 2,242 wires after 85 iterations).
  `flow/pnr.sh` therefore routes with router1, which took 3,027 to 3,179 s
  on each placement of run 14. A placed netlist routed in a second nextpnr
  run (`SEPARATE_ROUTE=1`) loses its clock constraints, which
  `scripts/route_clocks.py` sets again from the placement log.
* The release rule (the committed seed and one of three others, all four
  reported) has not been met. The annealing refinement after HeAP, which
  stopped the committed seed 1 in runs 18 and 20, no longer stalls: every
  seed of run 21 finished it in 839 to 1,072 s (doc/floorplan.rst, section
  "Refinement after HeAP"). router1 remains slow and has long tails: it
  took 6,528 s on run 21's seed 2, and seeds 1, 3 and 4 still had
  64,000, 48,000 and 527 arcs left after about three and a half hours,
  when the machine was shut down.
* Units alone: the SDRAM rings reach 178.3 and 179.9 MHz on link_clk and
  183.6 and 203.0 MHz on ref_clk against 167 with the expanded stored flag
  (runs/sdram-rings.md). The
  link engine of commit 02a4968 reaches 155.8 and 137.9 MHz on link_clk
  and 182.0 and 162.0 MHz on proc_clk against 167 on seeds 1 and 2 (156.4
  and 149.7 MHz on link_clk on d181a6b, 119.1 and 120.2 MHz on 43e4c6e);
  the seeds differ by as much as the changes gain. On 0179d39 it reaches
  148.7 and 154.3 MHz on link_clk and 158.5 and 174.6 MHz on proc_clk,
  limited by the outbound ring's snapshot packing and the register
  engine's chunk count (runs/ooc-units.md). Capture's
  gearing logic reached 199.5 MHz against 200 on one of two seeds.
* The EBRs do not use their output registers, because the flow gives
  Yosys the cell without parameters. A fabric register follows every EBR
  read instead.
* The drain after a pause took 0.308 P against the plan's 0.3 P (`make
  ring-long` on 55de824 and on the RTL of 0179d39). Calibration mode needs about 490 Mb/s of the link,
  not 400 Mb/s, so a pause drains in about 0.96 P there (doc/design.rst).
* The top-level cases of synchronization, the ring, modes, clock monitors,
  the registers and the replays (`make test-top-units`, `make ring-long`)
  run outside CI.
* The toggle coverage predates this round's RTL changes (commit 0a5806d).
* A proc_clk reset alone makes both captures train their lanes again, so no
  block sends records for about 1.1 ms with the short training of the
  testbench (3.2 ms with the RTL defaults). The interface document does not
  ask for this.
* The short top-level cases reset one domain alone through testbench-only
  hooks on the reset requests. Only the PHY clock stop (`link_stop`,
  `clocks`) and the reference stop (`rejoin`, `ring_loss`) go through the
  clock monitor.
* No top-level case commits a weight set. The unit bench that joins the
  register file and one array covers the in-use guard, but not the hold of
  a commit after weight writes, which no case can make fail.
* The receive counts (REQUESTS_RECEIVED, FRAMES_BAD, PAUSES_RECEIVED) wrap
  if more than 255 of one kind arrive while link_clk is stopped.
* After the reference returns, the ADC sample clock pin pulses once about
  0.34 us later and the regular clock starts about 66 us later. Whether the
  ADC takes that pulse as a conversion is not judged (doc/top_cases.rst).
* Checked by reasoning only: the histogram read handshake needs a proc_clk
  reset of at least 256 oscillator cycles, and the ADC latency setting
  reaches ref_clk without a synchronizer, as a static value (doc/clocks.rst).
* Not exercised: a reference loss in the very cycle the MAC takes the ring
  head, which only the ring bench places (`replay_take_during_flush` sent
  its record in every iteration at the top level), a link_clk reset in the
  very cycle a snapshot frame ends, a proc_clk reset while a snapshot
  fills, histogram saturation beyond one bin, MARKER_TIME_HIGH and
  local-time wrap, losses of rx_clk or an ADC bit clock at the top level,
  and bus contention at the SDRAM read and write turnaround. The SDRAM
  interface budget rests on assumed FPGA I/O figures (doc/sdram.rst).
* The netlist smoke test runs only `normal`, on the netlist of the short
  parameters and with cells without delays. Its Verilator build takes
  about 77 minutes on 3 threads (runs/netlist-smoke-1.md), and took 73
  to 78 minutes on a loaded machine (runs/netlist-smoke-2.md, runs/netlist-smoke-3.md).
* Icarus cannot read the RTL itself, so the four-state run simulates
  read_slang's elaboration of it with the RTL's behaviour for unknown
  conditions, and its stimulus moves no event (runs/four-state-1.md,
  runs/four-state-2.md).
* Toggle coverage of the wiring of `courante_top` and `link_engine`, which
  line coverage does not instrument, is 48.6 % and 40.6 % over three cases
  on commit 0a5806d (doc/testbench.rst).
* The long run never pauses the link, resets no domain and leaves both
  modes off, so the record ring stays out of it.
* Not reached by any top-level case: the wrap of both SDRAM rings, a
  discarded snapshot, register accesses while the reference is lost, and
  the register engine's malformed and over-long requests. The list is in
  doc/testbench.rst.

Not built or not run:

* The fourth network output (scatter score), which the requirements add
  later. Its record field is reserved and reads 0.
