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
| doc/io_timing.rst | timing budgets of the RGMII, ADC lane, sample clock, sync and slow pins |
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
RTL it used. The RTL of this commit is that of 7c7d8b1, which expands the
outbound ring's stored flag on its own value and gives the proc_clk side of
each capture a reset copy of its own. The commits after it add run records
and documents.

On the RTL of 7c7d8b1 these ran and passed: `make test` (in CI, below),
`make long` and `make ring-long` (runs/long-run-5.md), `make four-state`
(runs/four-state-4.md), `make coverage-top` (31 of 31 cases, 94.3 % of
line and branch points, commit c2e5c1e), `make smoke-netlist`
(runs/netlist-smoke-4.md), the SDRAM and
link benches, and `make ooc` of `sdram_ring` and `link_engine`
(runs/sdram-rings.md, runs/ooc-units.md). The assertion that 7c7d8b1 adds
(the expanded ring write against the route decision) stopped the ring
bench on a copy with a planted fault. The crossing check runs in CI and
before every full-size run. `make model` (the Murphi models, which do not
read the RTL) last ran on 02a4968.

Full-size run 22 (runs/full-run-22.md) placed the netlist of 7c7d8b1 with
the floorplan of fa92e58 on four seeds side by side. The committed seed 1
and seeds 2 and 3 met every clock with no hold violation line and every
routed crossing named, and their bitstreams were packed; seed 4 missed
link_clk by 0.02 ns (124.6 MHz). This meets the release rule of the
requirements for place and route. No seed stalled in the annealing
refinement, which had stopped seed 1 in runs 18 and 20 (doc/floorplan.rst,
section "Refinement after HeAP"). Earlier full-size figures come from the netlists of 0179d39
(runs/full-run-21.md), 9c1a262 (runs/full-run-20.md) and 04be47f
(runs/full-run-19.md).

`.ci/run` passed on a clean clone of 6b7146c (RTL of 7c7d8b1), the commit
before this README change, in an empty environment in 7.0 minutes on 15
cores with nothing else running, and before that on c2e5c1e in 9.9
minutes with `CI_CORES=10` while three nextpnr runs shared the machine.

### Met

| Target | Figure | Record |
|---|---|---|
| Both chains from serial ADC lanes to Ethernet frames, bit-exact to the model | 173 of 173 records exact in the `normal` case, with drifting bit-clock phase (CI) | doc/testbench.rst |
| Calibration records with their sixteen integrals, bit-exact to the model | 80 of 80 records and integrals exact in the `calibration` case (CI) | doc/testbench.rst |
| Snapshot frames through the SDRAM snapshot ring, and both histograms | `snapshot`: 9 + 8 snapshots as the model chooses, every sample exact. `histograms`: all four equal to the model, zero after a clear and with counting off (55de824). Passed again on the RTL of 7c7d8b1 in the coverage runs | doc/top_cases.rst |
| Records within 100 us of the photon while the link is not paused | maximum 25.19 us, 99.9 % within 22.43 us, over 7,443 records in 10 ms of stream per block at 1,000,000 triggers per second per block (RTL of 7c7d8b1) | runs/long-run-5.md |
| No loss of clean events at the full trigger rate | no queue, reset or output drop in the same 10 ms per block, every record exact (RTL of 7c7d8b1). Rate model: 0 of 8.0 million lost | runs/long-run-5.md, runs/rate-model.md |
| Trigger identity, every counter equal to the model | every short case, including a pause with output drops and a reset of each clock domain alone in mid-traffic (CI) | doc/testbench.rst |
| Losing sync or the reference flags records until the module resynchronizes, without reconfiguration (R2, R3) | `sync_lost` and `rejoin` pass on 55de824 (RESYNC status 3 while lost, 4 for a reading that straddles a second loss, 0 for the rejoin, second stream exact in global time). Passed again on the RTL of 7c7d8b1 in the coverage runs | doc/top_cases.rst |
| Register accesses answered as the interface document states | `registers` passes on 55de824: identity registers, 16 refused accesses, RESYNC words out of order (status 2 for a read between them), accesses while proc_clk is held in reset. Passed again on the RTL of 7c7d8b1 in the coverage runs | doc/top_cases.rst |
| Link pauses ridden out in the SDRAM record ring in time order (R5, R6) | `ring_long` (RTL of 7c7d8b1): a 1,000 us pause, 159 frames stored, 1,507 records exact and in order, ring empty after 307.9 us (0.308 P), the 371 records born after it within 23.30 us. `ring_loss` (RTL of 7c7d8b1, in the coverage runs): the ring emptied into DROPS_OUTPUT and the identity held | runs/long-run-5.md, doc/top_cases.rst |
| Outbound counterexamples of the Murphi model replayed | all eight in the ring bench at every delay of their sweeps, and all eight at the top level on 55de824 and again on the RTL of 7c7d8b1 (coverage runs), the three with a reference loss judged by DROPS_OUTPUT, the trigger balance and RING_FRAMES | doc/sdram.rst, doc/top_cases.rst |
| SDRAM part timing checked by the model in every simulation | nine planted violations each caught, no violation in any case | doc/sdram.rst |
| Every check of the top-level testbench seen to fail on a bad input | 46 checks in the `checks` case, 3 in `faults`, 19 in `unit_checks` | doc/testbench.rst, doc/top_cases.rst |
| CI within the twenty-minute aim | `.ci/run` passed on a clean clone of 9eff545 in an empty environment in 1,132 s (18.9 min), with `CI_CORES=11` while a four-state run shared the machine. The top-level bench build takes 143 s since its sequence compiles at -O0 (doc/testbench.rst) | doc/testbench.rst |
| Fixed-point network within 0.3 mm of float on 99 % of held-out events | 99.997 % | runs/network-quantization.md |
| Register protocol and outbound path model-checked | 4 configurations pass, 17 bad variants fail | doc/protocol_models.rst |
| Every port has its pin and I/O standard, checked against the package database | 121 ports, 996 checks | doc/pins.rst |
| Every external interface has a timing budget, its assumed figures marked | SDRAM, RGMII transmit and receive, ADC lanes, sample clocks, backplane sync and the slow pins. Cell figures from the Trellis timing database (checked in CI), pad paths and clock networks assumed, because nextpnr times neither (`make io-probe`). Two budgets do not close, see the known issues | doc/io_timing.rst, doc/sdram.rst |
| Every clock crossing of the netlist named with what it enters | 2,900 endpoint bits in 147 groups, named by 104 table rows (RTL of 7c7d8b1), checked in CI and before every full-size run. Every crossing of the routed runs 14, 15, 16, 19, 20, 21 and 22 is named as well | doc/clocks.rst |
| Hold checked after routing | the check is active (a planted short path fails it), and no routed seed of runs 4, 5, 7, 8, 14, 15, 16, 19, 20, 21 and 22 printed a hold violation | runs/full-run-8.md, runs/full-run-22.md, doc/floorplan.rst |
| Smoke test of the top-level testbench on the synthesized netlist | `make smoke-netlist` on the RTL of 7c7d8b1: `normal` passes all 37 checks, 173 of 173 records exact and every counter equal to the model (also on 0179d39, 04be47f and 20e59a3 before) | runs/netlist-smoke-4.md |
| No unknown control output after reset in a four-state run | `make four-state` on the RTL of 7c7d8b1: 86 of 86 checks (every output port, the handshakes between the top-level units, three responses), and the copy with a planted fault caught | runs/four-state-4.md |
| Every clock met, hold too, on the committed seed and on at least one of three others, all four reported, and the bitstream packed | run 22, netlist of 7c7d8b1. Seed 1 (committed): proc_clk 130.0, link_clk 127.9, ref_clk 120.8, rgmii_rxc 191.2, osc_clk 117.8, gearing 180.5 and 206.1 MHz. Seed 2: 138.0, 130.8, 127.2, 181.9, 116.3, 165.7 and 189.8 MHz. Seed 3: 136.9, 130.6, 125.8, 189.9, 121.3, 179.5 and 176.1 MHz. Seed 4 missed link_clk at 124.6 MHz. ADC bit clocks 712 MHz or more against 300 on every seed, no hold violation line on any seed, bitstreams of seeds 1 to 3 packed, none loaded into a device | runs/full-run-22.md |
| RTL line and branch coverage of the top-level testbench, 90 % | 94.3 % (3,892 of 4,126 points) over every file of `rtl/`, 31 of 31 runs passing on c2e5c1e (RTL of 7c7d8b1), counting the function arms that Verilator does not count as missed | doc/testbench.rst |

Resources of the whole design, from the placement of run 22's seed 3 (RTL
of 7c7d8b1, runs/full-run-22.md): 54,844 LUT4 and carry cells of 83,640
(65 %), 60,355 flip-flops (72 %), 763 LUT RAMs, 119 EBR of 208 and 130
MULT18X18D of 156 (83 %), against the estimate of about 54,500 LUTs, 148
RAMs and 116 multipliers (design document, section "Resources").

### Known issues

Misses:

* Run 22 (netlist of 7c7d8b1, runs/full-run-22.md) met every clock on
  seeds 1, 2 and 3, but with little margin on link_clk (127.9 MHz on the
  committed seed, 2.3 %), and seed 4 missed link_clk by 0.02 ns (124.6
  MHz, the sync slave's period comparison into its status). The limiting
  link_clk path of seeds 1 to 3 is the snapshot source's header byte
  selection (7.65 to 7.82 ns, seven LUT levels); the proc_clk paths are
  decisions of a front end or of the normalization whose LUTs lie far apart
  in the block's region (7.25 to 7.70 ns). A netlist whose placement moves
  may therefore miss link_clk again; the next step would register the
  snapshot header selection and the sync slave's period comparison.
* The RGMII receive budget does not close (doc/io_timing.rst). With the
  PHY's internal receive delay, which the clocks document assumes, rgmii_rxc
  reaches the IDDRX1F cells later than the data by the insertion delay of
  the primary clock network (assumed 1.5 to 3.0 ns), which leaves -0.647 to
  -2.147 ns of hold. A PHY without the receive delay, a PLL on rx_clk or a
  matched delay on the data would fix it. Each needs a decision on the
  architecture or the RTL, and none is made.
* With the Trellis figures of the ODDRX1F and LVDS buffer, the forwarded
  sample clock reaches the ADC 1.90 to 3.00 ns after its ref_clk edge,
  against the 3.0 to 6.0 ns that the capture's tag window assumes. The
  window's early end then misses by 0.2 ns with every term at its minimum,
  and no integer CAPTURE_LATENCY covers the whole range, so K must be
  measured on the board (doc/io_timing.rst, section "ADC sample clocks").
* RGMII transmit (0.25 ns each side) and the backplane sync (3.0 ns) close
  only on assumed skew, PHY and backplane figures.
* router2 does not converge on the whole design. It did not on runs 12 and
  13, nor on the netlist of commit abec051 without regions (static placer
  on seeds 1 to 3, HeAP with and without a density limit of 0.7), nor in
  run 14 with timing-driven routing switched off, with the default or the
  alternative weights (least overuse 2,242 wires after 85 iterations).
  `flow/pnr.sh` therefore routes with router1, which took 3,027 to 3,179 s
  on each placement of run 14. A placed netlist routed in a second nextpnr
  run (`SEPARATE_ROUTE=1`) loses its clock constraints, which
  `scripts/route_clocks.py` sets again from the placement log.
* router1 is slow and has long tails: it took 6,118 to 12,931 s on the
  seeds of run 22, four runs sharing the machine with the test runs. The
  annealing refinement after HeAP no longer stalls (runs 21 and 22,
  doc/floorplan.rst, section "Refinement after HeAP").
* Units alone: the SDRAM rings reach 178.3 and 179.9 MHz on link_clk and
  183.6 and 203.0 MHz on ref_clk against 167 with the expanded stored flag
  (runs/sdram-rings.md). The
  link engine of commit 02a4968 reaches 155.8 and 137.9 MHz on link_clk
  and 182.0 and 162.0 MHz on proc_clk against 167 on seeds 1 and 2 (156.4
  and 149.7 MHz on link_clk on d181a6b, 119.1 and 120.2 MHz on 43e4c6e);
  the seeds differ by as much as the changes gain. On 0179d39 it reaches
  148.7 and 154.3 MHz on link_clk and 158.5 and 174.6 MHz on proc_clk,
  limited by the outbound ring's snapshot packing and the register
  engine's chunk count, and on 7c7d8b1 144.6 and 142.4 MHz on link_clk and
  173.4 and 167.6 MHz on proc_clk, limited by the ring's write and read
  decisions behind the assembler's frame and by the merge FIFOs' read
  decision (runs/ooc-units.md). Alone, the link engine therefore lacks the
  third of slack on link_clk that the other units have. Capture's
  gearing logic reached 199.5 MHz against 200 on one of two seeds.
* The EBRs do not use their output registers, because the flow gives
  Yosys the cell without parameters. A fabric register follows every EBR
  read instead.
* The drain after a pause took 0.308 P against the plan's 0.3 P (`make
  ring-long` on 55de824 and on the RTLs of 0179d39 and 7c7d8b1). Calibration mode needs about 490 Mb/s of the link,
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
  to 78 minutes on a loaded machine (runs/netlist-smoke-2.md, runs/netlist-smoke-3.md)
  and 46 minutes on a less loaded one (runs/netlist-smoke-4.md).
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
