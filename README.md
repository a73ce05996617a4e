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
testbenches, every top-level testbench case but the long ones, the synthesis of the whole
design with packing for the device, and the planted-fault checks. `.ci/run`
installs the packages it needs, checks that Yosys, nextpnr-ecp5, ecppack,
Verilator and Icarus Verilog are present, and calls it as
`make -k -j 6 test` with the cores shared out between
the stages (`TOP_JOBS`, `UNIT_JOBS` and `MUTANT_JOBS`, see `.ci/run`). A
plain `make test` runs the stages one after another.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make pnr` | place and route the whole design on the committed seed 1 (`SEED=n` for another), timing report, placement picture, bitstream |
| `make full` | synthesis, place and route on four seeds side by side, the long testbench run and coverage |
| `make long LONG_RUNS=n LONG_US=n` | top-level testbench runs side by side at 1,000,000 triggers per second per block, compared with the rate model |
| `make coverage-top` | RTL line coverage of every short and unit case of the top level |
| `make coverage-toggle` | toggle coverage of the wiring of `courante_top` and `link_engine` over three cases |
| `make test-top-units` | the top-level cases of synchronization, the record ring, snapshots, histograms, clock monitors, registers, requests and the outbound protocol cases alone (`make test-top` runs them too) |
| `make ring-long RING_PAUSE_US=n` | a link pause of n us past the on-chip buffer, with the drain time and the latency after it |
| `make long-pauses` | one long run at the full trigger rate with two link pauses of 1,000 us that the record ring carries |
| `make weight-switch-planted` | the `weight_switch` case on copies of the RTL with planted commit faults |
| `make score-rows-planted` | the `score_rows` case on a copy of the RTL whose score row a proc_clk reset clears, which must fail |
| `make io-probe`, `make io-cells` | what nextpnr times at the pins and the fixed I/O delays in the routed probe's configuration, and the I/O cell figures of the interface budgets from the Trellis database |
| `make model` | the two Murphi protocol models (needs Debian's rumur) |
| `make smoke-netlist` | synthesize the whole design, write the netlist that place and route takes (`build/synth/courante.json`) as Verilog and run the `normal` case on it with the release parameters, whole PHY reset included (3 h 16 min on 4 build jobs in the release 1.1 runs) |
| `make four-state` | a four-state run of the top level in Icarus Verilog with the release parameters and a PHY reset of 3.43 ms, and the same run on a copy with one reset taken out, which must fail (2 h 55 min in the release 1.1 runs) |
| `make ooc UNIT=name FREQ=mhz` | one unit out of context |
| `make ooc-all OOC_SEEDS="1 2" OOC_JOBS=4` | every unit of the top level out of context, each clock against its own need, summary in `build/ooc-all/summary.md` (runs/ooc-units.md) |
| `make vectors` | export the full set of unit vectors from the model |
| `python3 -m model.train_network` | regenerate the network weights |

`build/` is where every result goes. Make it a link to a folder outside the
checkout if you want results to survive a fresh clone.

## Release 1.1

Release 1.1 is commit a6eb02f. Its RTL is that of commit c58910a: release
1.0 with the scatter score as the fourth network output, the DELAYG cells
of the RGMII receive inputs and of the sample clocks, and the seven
register and setting fixes. The release runs were made from clean
checkouts of commit b4333ca, whose RTL, testbench and flow are those of
the release commit, with empty build folders (runs/release-1.1.md). Each
rule of the requirements' release list is below with its figure from those
runs. The RTL of release 1.1 has the four faults that the RTL of 729be40
mends (section "Status"): its SDRAM reads are taken one clock after the CAS
latency 3 window, which the project's SDRAM model of that time shared, so
on a real part every frame read back from a ring would come out wrong; a
record released into the closed outbound FIFO can wait through a PHY clock
loss; a frame cut off in its padding or FCS is counted as sent; and the
sample clock comes back on either phase of the reference after a relock.
The table stands as the record of that commit.

| Release rule | Figure | Met | Record |
|---|---|---|---|
| Full-length runs in Verilator show the stated rates | `make long`: 419,000 and 411,100 clean events per second offered and carried by blocks A and B at about 1,000,000 triggers per second, 7,986 records exact, no clean event lost, latency at most 28.34 us against 100 us. `make long-pauses`: two pauses of 1,000 us, 3,182 records exact and in order, none lost, rings empty after 0.291 and 0.292 P | yes | runs/release-1.1.md |
| nextpnr meets every clock, hold too, on the committed seed and on at least one of three others, all four reported, without allow-fail or allow-unconstrained | All four seeds met every clock with no hold violation line. Seed 1 (committed): proc_clk 139.0, link_clk 137.5, ref_clk 123.3, rgmii_rxc 165.9, osc_clk 130.5, gearing 181.7 and 191.5 MHz. Seed 2: 143.1, 134.3, 132.0, 161.1, 116.7, 179.1 and 197.9 MHz. Seed 3: 131.8, 143.3, 136.2, 166.1, 117.8, 164.0 and 186.2 MHz. Seed 4: 145.2, 136.8, 133.9, 165.1, 132.3, 193.1 and 196.9 MHz. router1 took 13,530, 15,350, 7,202 and 3,663 s. nextpnr ran without allow-fail or allow-unconstrained options. Placements and bitstreams equal those of run 24 file for file | yes | runs/release-1.1.md |
| Every port has its pin and I/O standard | 121 port bits, 121 LOCATE and 121 IOBUF statements, 996 checks against the Trellis package database, before every seed | yes | doc/pins.rst |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,844 endpoint bits of the netlist in 153 groups, each named by one of 108 table rows. Every routed crossing of the routed seeds named and below the shorter period of its clocks, the closest at 5.25 of 8.00 ns (link_clk to proc_clk, seed 4) | yes | doc/clocks.rst, runs/release-1.1.md |
| Each external interface has a timing budget, its assumed figures marked | SDRAM, RGMII transmit and receive, ADC lanes, sample clocks, backplane sync and the slow pins. The RGMII receive budget closes on both nibbles at 45 and 55 % duty (0.197 ns at the worst) and the sample clock tag window with 2.036 ns at each end, both on assumed figures, with the 49 and 112 taps read back from every routed seed's configuration. nextpnr times no pad path and no clock network | yes, on assumed figures | doc/io_timing.rst, runs/io-delays-1.md |
| The testbench covers 90 % of the RTL's lines | 95.5 % (3,987 of 4,176 line and branch points), 42 of 42 runs passing (`make coverage-top TOP_JOBS=8`) | yes | runs/release-1.1.md |
| The smoke test passes on the synthesized netlist | `make smoke-netlist` on the netlist that place and route takes, with the release parameters and the whole PHY reset: `normal` 40 of 40 checks, 174 of 174 records and scores exact, every counter equal to the model (3 h 16 min) | yes | runs/release-1.1.md |
| A short four-state run (Icarus) shows no unknown control output after reset | 86 of 86 checks with the release parameters and the full lane training, the PHY reset set to 212,992 osc_clk cycles (3.43 ms) instead of 1,048,576, because the whole reset would take about 14 hours in Icarus; the copy with a planted fault caught. 2 h 55 min | yes, PHY reset shortened | runs/release-1.1.md, doc/testbench.rst |
| The bitstream packs | `ecppack --compress` packed all four seeds (1,552,991, 1,552,176, 1,555,437 and 1,549,348 bytes). No bitstream was loaded into a device | yes | runs/release-1.1.md |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | doc/pins.rst with the PHY straps, doc/clocks.rst with the receive clocking, doc/floorplan.rst with the region counts of the release run | yes | |
| What is seen at the ports and registers is specified, with the outcome or a free order where requests meet | doc/interface.rst, with the score field, the fourth output's weights and the memory image rule, and its statements that no test checks listed there | yes | doc/interface.rst |
| Protocols model-checked | 4 configurations pass, 17 bad variants fail, 18 counterexample cases replayed | yes | doc/protocol_models.rst |
| CI within the twenty-minute aim | `.ci/run` passed in clean clones with an empty environment in 50 min 53 s with `CI_CORES=12` beside two nextpnr runs (ea3c85d), and in 1 h 13 min 37 s with `CI_CORES=8` beside five long runs (34c3c7e) | no, see the known issues | runs/release-1.1.md |

Every unit was also timed alone (`make ooc-all`, seeds 1 and 2): 79 of 82
clock figures reach a third above their clock; the link engine's link_clk
misses on both seeds and the capture's gearing clock on seed 2.

## Release 1.0

Release 1.0 is commit cb57414. Its RTL is that of commit c15d39a, and the
release runs were made from clean checkouts with empty build folders
(runs/release-1.0.md). Each rule of the requirements' release list is below
with its figure from those runs.

| Release rule | Figure | Met | Record |
|---|---|---|---|
| Full-length runs in Verilator show the stated rates | `make long`: 419,000 and 411,100 clean events per second offered and carried by blocks A and B at about 1,000,000 triggers per second, 7,990 records exact, no clean event lost, latency at most 28.24 us against 100 us. `make long-pauses`: two pauses of 1,000 us, 3,183 records exact and in order, none lost | yes | runs/release-1.0.md |
| nextpnr meets every clock, hold too, on the committed seed and on at least one of three others, all four reported, without allow-fail or allow-unconstrained | Seeds 1 (committed), 2 and 3 met every clock with no hold violation line: proc_clk 147.8, 139.0 and 143.2 MHz, link_clk 144.0, 136.2 and 136.7 MHz, every other clock with at least 18 % of margin. nextpnr ran without allow-fail or allow-unconstrained options. Seed 4 had not finished routing at the release commit (148 arcs left after 14,796 s), so it is reported with its placement estimate only | yes, seed 4 not finished | runs/release-1.0.md |
| Every port has its pin and I/O standard | 121 port bits, 121 LOCATE and 121 IOBUF statements, 996 checks against the Trellis package database | yes | doc/pins.rst |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,844 endpoint bits of the netlist in 153 groups, each named by one of 108 table rows. Every routed crossing of seeds 1, 2 and 3 named and below the shorter period of its clocks, the closest at 5.85 of 10.00 ns on seed 1 | yes | doc/clocks.rst |
| Each external interface has a timing budget, its assumed figures marked | SDRAM, RGMII transmit and receive, ADC lanes, sample clocks, backplane sync and the slow pins, with the routed I/O net delays of seed 1. nextpnr times no pad path and no clock network, so those figures are assumed. The RGMII receive budget and the sample clock tag window do not close | budgets written, two do not close | doc/io_timing.rst, doc/sdram.rst |
| The testbench covers 90 % of the RTL's lines | 95.4 % (3,971 of 4,161 line and branch points), 39 of 39 cases passing | yes | runs/release-1.0.md |
| The smoke test passes on the synthesized netlist | `normal`: 38 of 38 checks, 173 of 173 records exact | yes | runs/release-1.0.md |
| A short four-state run (Icarus) shows no unknown control output after reset | 86 of 86 checks, and a planted fault caught | yes | runs/release-1.0.md |
| The bitstream packs | `ecppack --compress` packed seeds 1, 2 and 3 (1,553,197, 1,557,931 and 1,559,915 bytes). No bitstream was loaded into a device | yes | runs/release-1.0.md |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | doc/pins.rst, doc/clocks.rst, doc/floorplan.rst with the region counts of the release run | yes | |
| What is seen at the ports and registers is specified, with the outcome or a free order where requests meet | doc/interface.rst, with its statements that no test checks listed there | yes | doc/interface.rst |
| Protocols model-checked | 4 configurations pass, 17 bad variants fail, 18 counterexample cases replayed | yes | doc/protocol_models.rst |
| CI within the twenty-minute aim | `.ci/run` passed on a clean clone of 778570e in an empty environment in 18 min 9 s with `CI_CORES=13`, one nextpnr run beside it. On 48f0ee4 it took 27 min 47 s with `CI_CORES=9` beside four | yes | runs/release-1.0.md |

Every unit was also timed alone (`make ooc-all`, seeds 1 and 2): 76 of 82
clock figures reach a third above their clock, and the link engine, the
network array and the capture's gearing logic miss on one or both seeds
(runs/release-1.0-ooc-units.md).

## Status

Each figure names the run or document that made it, and the commit whose
RTL it used. This commit's RTL is that of commit 0d07288: the RTL of
release 1.1 (commit c58910a) with four fixes, made in commit 729be40, and
a new input wiring of the multiplier cells. Each fix has a case or bench
that fails on the RTL of release 1.1 and passes on this RTL:

* SDRAM reads are taken inside the CAS latency 3 window. The controller
  takes a read word six ref_clk cycles after its READ leaves the command
  register, and the SDRAM clock runs 5.0 ns (20 steps) behind ref_clk
  instead of 6.0 ns, so that the read budget closes with 0.825 ns of setup
  and 0.924 ns of hold at the IDDRX1F with the bank 6 skew of 1.0 ns (SDRAM
  document, section "Interface timing budget"). The testbench's SDRAM
  model drives each word from tAC after edge n + 2 to tOH after edge
  n + 3, as the data sheets define CAS latency, and a window bench checks
  the model itself (doc/sdram.rst, section "Verification").
* A record that the merge releases while the outbound FIFOs are closed is
  dropped and counted in DROPS_OUTPUT, also the one that has already
  reached the stage register in front of them (`link_stop_release`,
  doc/link.rst, section "Merge").
* A record frame counts as sent (RECORDS, FRAMES_SENT, the running count,
  and SNAPSHOT_FRAMES for a snapshot frame) when its last FCS byte has gone
  to the RGMII cells, so the records of a frame that a PHY clock stop cuts
  off in its padding or FCS are counted in DROPS_OUTPUT (`link_stop_fcs`).
* The ADC sample clocks rise on ticks of even timestamp once a zeroing
  pulse or an accepted RESYNC has set the offset, so the conversions keep
  their phase against the backplane's reference after every relock. An
  offset whose bit 0 differs from the old one stretches one sample clock
  period to 30 ns, and both captures train their lanes again, about 3.2 ms
  (`sample_phase`, clocks document, section "ADC sample clock").

The multiplier wiring changes no function. Each network multiplier takes
its 16-bit activation and 9-bit weight at the top of the DSP cell's 18-bit
inputs and shifts the product back by 11 bits, and the clock, enable and
reset pins that no register of the cell selects stay unconnected. The 130
multipliers then route 4,160 input pins instead of 6,654, because the
low operand bits are constant zero inside the cell and no constant is
routed to the unused pins (array document, section "Lanes and memories").
It was made because router1's tail lay at block A's multiplier input
pins. The DSP branch of the wrappers is compared with the product on every operand
pair of the network widths (`tb/unit/dsp_multiply`, CI).

The fixes add no feature. Everything else of release 1.1 (section above)
stands, and the interface and SDRAM documents add seven statements of what the RTL
already did (SDRAM across a reference loss, SYNC_STATUS after a RESYNC,
field widths, SYNC_PERIOD out of range, the snapshot ring at a link_clk
reset, a snapshot kept through a reference loss, and from which event a
new setting holds).

### Sign-off of the RTL of 0d07288

Each rule of the requirements' release list, with its figure from runs on
this RTL (runs/full-run-26.md). Every run had a fresh clone and an empty
build folder. The committed seed, 1, was written into the flow in commit
0d07288, before the run started.

| Release rule | Figure | Met | Record |
|---|---|---|---|
| Full-length runs in Verilator show the stated rates | `make long`: 419,000 and 411,100 clean events per second offered and carried by blocks A and B at about 1,000,000 triggers per second, 7,986 records exact, no clean event lost, latency at most 28.34 us against 100 us. `make long-pauses`: two pauses of 1,000 us, 3,182 records exact and in order through the record ring, none lost, ring empty after 0.291 and 0.292 P. `make ring-long`: 1,514 records exact, ring empty after 0.283 P | yes | runs/full-run-26.md |
| nextpnr meets every clock, hold too, on the committed seed and on at least one of three others, all four reported, without allow-fail or allow-unconstrained | run 26, all four seeds reported. The committed seed 1 misses link_clk: 123.75 MHz against 125 (-1.0 %), every other clock met, no hold violation line. Seeds 2, 3 and 4 met every clock with no hold violation line. Seed 1: proc_clk 146.3, link_clk 123.75, ref_clk 122.8, rgmii_rxc 168.8, osc_clk 109.8, gearing 183.2 and 161.4 MHz. Seed 2: 148.7, 131.8, 120.8, 174.0, 130.2, 177.6 and 173.5 MHz. Seed 3: 142.8, 129.5, 122.4, 176.3, 119.3, 192.2 and 186.2 MHz. Seed 4: 147.8, 131.4, 125.6, 174.5, 118.3, 180.5 and 187.0 MHz. router1 took 11,465, 3,407, 1,739 and 6,994 s. nextpnr ran without allow-fail or allow-unconstrained options | no, the committed seed misses link_clk, see the known issues | runs/full-run-26.md |
| Every port has its pin and I/O standard | 121 port bits, 121 LOCATE and 121 IOBUF statements, 996 checks against the Trellis package database, before every seed | yes | doc/pins.rst |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,846 endpoint bits of the netlist in 152 groups, each named by one of 108 table rows (CI and before every seed). Every routed crossing of the four seeds named and below the shorter period of its clocks, the closest at 4.55 of 8.00 ns (link_clk to proc_clk, seed 3) | yes | doc/clocks.rst, runs/full-run-26.md |
| Each external interface has a timing budget, its assumed figures marked | SDRAM: read 0.825 ns of setup and 0.924 ns of hold, commands 2.8 and 3.5 ns, write data 2.3 and 3.0 ns, on the database's input cell figures and assumed skew, board and part figures. RGMII receive, sample clocks and the other interfaces as in release 1.1, with the seven delays read back from every routed seed's configuration | yes, on assumed figures | doc/sdram.rst, doc/io_timing.rst |
| The testbench covers 90 % of the RTL's lines | 95.5 % (4,018 of 4,206 line and branch points), 45 of 45 runs passing (`make coverage-top TOP_JOBS=4`) | yes | runs/full-run-26.md |
| The smoke test passes on the synthesized netlist | `make smoke-netlist` on the netlist that place and route takes (the same SHA-256), with the release parameters and the whole PHY reset: `normal` 40 of 40 checks, 174 of 174 records and scores exact, every counter equal to the model (2 h 50 min 55 s) | yes | runs/full-run-26.md |
| A short four-state run (Icarus) shows no unknown control output after reset | 86 of 86 checks with the release parameters and the full lane training, the PHY reset set to 212,992 osc_clk cycles (3.43 ms) instead of 1,048,576; the copy with a planted fault caught by both sample clock pins (2 h 44 min) | yes, PHY reset shortened | runs/full-run-26.md, doc/testbench.rst |
| The bitstream packs | `ecppack --compress` packed seeds 2, 3 and 4 (1,553,018, 1,550,062 and 1,553,695 bytes). `flow/pnr.sh` packs no bitstream for a seed that misses a clock, so the committed seed 1 has none. No bitstream was loaded into a device | yes, seeds 2 to 4 | runs/full-run-26.md |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | doc/pins.rst, doc/clocks.rst with the sample clock phase, doc/floorplan.rst with the region counts of run 26 | yes | |
| What is seen at the ports and registers is specified, with the outcome or a free order where requests meet | doc/interface.rst with the seven added statements, and its statements that no test checks listed there | yes | doc/interface.rst |
| Protocols model-checked | `make model` on the tree of commit 4090863: 4 configurations pass (17,706 to 1,620,608 states), 17 bad variants fail as expected, 18 replayed counterexample cases pass. The models describe the protocols, not the RTL: the outbound model moves a frame from the MAC onto the wire in one step, so the point within a frame at which it counts as sent is not in it | yes | doc/protocol_models.rst, runs/full-run-25.md |
| CI within the twenty-minute aim | `.ci/run` passed on a clean clone of fc67c51 (this RTL and the multiplier bench) in an empty environment in 2 h 6 min 31 s with `CI_CORES=5`, beside the four nextpnr runs, the netlist smoke test, the four-state run and the long runs of run 26, and on a7d2b3b alone with all 15 cores in 49 min 16 s. On the RTL of 729be40 it passed in 34 min 2 s to 50 min 56 s with 12 or 15 cores (runs/full-run-25.md) | no, see the known issues | runs/full-run-26.md, runs/full-run-25.md |

Every unit was also timed alone (`make ooc-all`, seeds 1 and 2, commit
fc67c51 with this RTL): 80 of 82 clock figures reach a third above their
clock, the network array 185.1 and 186.4 MHz against 167; the link
engine's link_clk misses on seed 2 (164.6 MHz against 167) and the
capture's gearing clock on seed 1 (199.1 MHz against 200)
(runs/full-run-26.md).

Scripts of the routing-tail study of release 1.1 stay in the tree, outside
the build and CI: `scripts/placement_load.py` and `scripts/router1_tail.py`
replay run 24's placement of seed 2, and run at commit 1d7576a, whose RTL
is that of release 1.1 (runs/routing-tail-2.md). Run 25 places a different
netlist, so the placement load does not apply to it; `scripts/router1_tail.py`
summed the replay of run 25's seed 1 at commit 0f80976, which needs no
placement load because that route repeats itself (runs/routing-tail-3.md).

### Met

| Target | Figure | Record |
|---|---|---|
| Both chains from serial ADC lanes to Ethernet frames, bit-exact to the model | 174 of 174 records exact in the `normal` case, with drifting bit-clock phase (CI on fc67c51) | doc/testbench.rst |
| Calibration records with their sixteen integrals, bit-exact to the model | 81 of 81 records and integrals exact in the `calibration` case, and 329 in `ring_wrap` through the record ring (CI on fc67c51) | doc/testbench.rst, doc/top_cases.rst |
| Snapshot frames through the SDRAM snapshot ring, and both histograms | `snapshot`: 9 + 8 snapshots as the model chooses, every sample exact. `snapshot_full`: the snapshot ring wrapped, 3 snapshots discarded and counted in SNAPSHOT_DROPS. `histograms`: all four equal to the model, zero after a clear and with counting off (CI) | doc/top_cases.rst |
| Records within 100 us of the photon while the link is not paused | maximum 28.34 us, 99.9 % within 26.91 us, over 7,986 records in 10 ms of stream per block at about 1,000,000 triggers and more than 400,000 clean events per second per block (`make long` on this RTL) | runs/full-run-26.md |
| No loss of clean events at the full trigger rate | 419,000 and 411,100 clean events per second offered and carried by blocks A and B over 10 ms each, no queue, reset or output drop, every record exact. With two pauses of 1,000 us: 3,182 records exact and in order, none lost (`make long-pauses` on this RTL). Rate model: 0 of 8.0 million lost | runs/full-run-26.md, runs/rate-model.md |
| Trigger identity, every counter equal to the model | every short case, including a pause with output drops, a reset of each clock domain alone in mid-traffic, a record released while the outbound FIFO is closed (`link_stop_release`) and a frame cut off in its FCS (`link_stop_fcs`, 71 bytes on the wire, its record in DROPS_OUTPUT and not in RECORDS), and every unit case (CI) | doc/testbench.rst |
| Losing sync or the reference flags records until the module resynchronizes, without reconfiguration (R2, R3) | `sync_lost`, `rejoin` and `loss_reads` (CI): RESYNC status 3 while lost, 4 for a reading that straddles a second loss, 0 for the rejoin, second stream exact in global time, and every register read during a loss as the interface document states | doc/top_cases.rst |
| Register accesses and requests answered as the interface document states | `registers` (16 refused accesses, RESYNC words out of order, accesses while proc_clk is held in reset), `request_errors` (malformed, over-long, count 0, runt and bad-FCS requests in mid-traffic), `receive_counts` (768 frames while link_clk is stopped, all counted) (CI) | doc/top_cases.rst |
| Weights load into a shadow set and switch between events | `weight_switch` (CI): a full second set loaded over the link while both blocks run, every one of 561 records exact against the set its flag names, one switch per block | doc/top_cases.rst |
| Link pauses ridden out in the SDRAM record ring in time order (R5, R6) | `make ring-long` (on this RTL): a 1,000 us pause, up to 159 frames stored, 1,514 records exact and in order, ring empty after 283.1 us (0.283 P), the 393 records born after it within 23.57 us. `ring_wrap` (CI): both pointers of a small record ring pass its end 4 times, every record exact and in order. `ring_loss` (CI): the ring emptied into DROPS_OUTPUT and the identity held | runs/full-run-26.md, doc/top_cases.rst |
| Outbound counterexamples of the Murphi model replayed | all eight in the ring bench at every delay of their sweeps, and all eight at the top level (CI), the three with a reference loss judged by DROPS_OUTPUT, the trigger balance and RING_FRAMES | doc/sdram.rst, doc/top_cases.rst |
| Clock losses handled as the interface document states | `clocks` (PHY clock), `clock_loss_a` and `clock_loss_b` (rx_clk and each ADC bit clock stopped at their pins): CLOCKS, CLOCK_LOSSES, CAPTURE_STATUS, drops, the other block within 100 us, retraining and exact records after the return (CI) | doc/top_cases.rst |
| The ADC sample clock pins show no runt or lone pulse | no high or low time under 10 ns in any case, the stretched period of a phase change included, and no edge between a reference return and the restart at local time 2 (CI). The check failed on 419d2b8, whose toggle sent one pulse | doc/top_cases.rst |
| The ADC sample clock keeps its phase against the reference after every relock (requirements: a phase that repeats after every relock) | `sample_phase` (CI): the reference stopped seven times for 3 to 23 us and brought back on the backplane's grid. Before each RESYNC the clocks came back on odd or even grid edges; after each RESYNC every judged rising edge of both pins lay the same delay after a grid edge of even global time, with one stretched period where the RESYNC moved the phase. It failed on the RTL of release 1.1 (`sample_clock_phase`) | doc/top_cases.rst |
| SDRAM part timing checked by the model in every simulation, and the model's read window that of the data sheets | nine planted violations each caught, no violation in any case. The window bench checks the model's read word at 949 points in four runs and catches three planted window faults; the controller bench wrote and read back 5,379 and 5,522 words (CI) | doc/sdram.rst |
| Every check of the top-level testbench seen to fail on a bad input | 48 checks in the `checks` case, 4 in `faults`, 90 in `unit_checks`, and 7 crafted sample clock faults in the bench's self-test. `receive_requests`, `sample_clock_quiet`, `loss_capture_status` and `loss_status` also failed on the RTL before their fixes | doc/testbench.rst, doc/top_cases.rst |
| Fixed-point network within 0.3 mm of float on 99 % of held-out events | release 1.0 weights: 99.997 %. Four-output weights on scattered events inside the coarse window: 99.669 % for the position, 99.765 % for the score (`python3 -m model.train_network`, held-out seed 9001, 162,732 events) | runs/network-quantization.md, runs/scatter-network.md |
| Scatter score separates scattered events (centroid more than 5 mm from the first interaction) from single deposits with an area under the ROC curve of at least 0.80 | 0.8595 in floating point and 0.8597 in fixed point on the same held-out set; 54.83 % of its events have more than one deposit | runs/scatter-network.md |
| The score of every record bit-exact to the model, and a set's score row kept as the memory image holds it (design review S1) | every top-level case compares all 24 record bytes, and `score_match` names a score fault (fails on a planted wrong score). `score_rows`: 190 records exact, 136 with a kept score row before and after a reference loss and 54 with a zeroed row. `weight_switch` between two sets whose scores differ: 561 records exact (commit 094a770) | doc/top_cases.rst |
| The network array alone a third over its clock | 186.4 and 182.4 MHz on seeds 1 and 2 at 167 MHz, after the register behind the layer 2 to 3 buffer EBR (release 1.0 seed 1: 161.7 MHz); the energy stage 191.5 and 194.2 MHz | runs/scatter-ooc.md |
| RGMII receive and sample clock budgets close, the delays in the routed design | receive: 0.297 and 0.299 ns of setup and hold on the rising nibble and 0.197 and 0.199 ns on the falling nibble at 45 and 55 % RXC duty. Tag window: 2.036 and 2.038 ns at its two ends, CAPTURE_LATENCY 41 from the budget. All on assumed figures. The seven delays read back from every routed seed of run 26 and from `make io-probe` | doc/io_timing.rst, runs/io-delays-1.md, runs/full-run-26.md |
| Register protocol and outbound path model-checked | 4 configurations pass, 17 bad variants fail, 18 counterexample cases replayed (`make model` on the tree of commit 4090863) | doc/protocol_models.rst, runs/full-run-25.md |
| Every port has its pin and I/O standard, checked against the package database | 121 ports, 996 checks, also before every seed of run 26 | doc/pins.rst |
| Every external interface has a timing budget, its assumed figures marked | SDRAM, RGMII transmit and receive, ADC lanes, sample clocks, backplane sync and the slow pins. Cell figures from the Trellis timing database (checked in CI), pad paths and clock networks assumed, because nextpnr times neither (`make io-probe`). Every budget closes on its assumed figures, see the known issues | doc/io_timing.rst, doc/sdram.rst |
| Hold checked after routing | the check is active (a planted short path fails it), and no routed seed of runs 4, 5, 7, 8, 14, 15, 16, 19, 20, 21, 22, 24, 25, 26 and of the release 1.0 and 1.1 runs printed a hold violation | runs/full-run-8.md, runs/full-run-26.md, doc/floorplan.rst |


Resources of the whole design, from the placement of run 26
(runs/full-run-26.md, the same on every seed): 55,535 logic cells
(TRELLIS_COMB) of 83,640 (66 %), 61,174 flip-flops (73 %), 771 LUT RAMs,
119 EBR of 208, 130 MULT18X18D of 156 (83 %) and 7 DELAYG, against 55,443,
61,140, 771, 119, 130 and 7 in release 1.1 and the estimate of about
54,500 LUTs, 148 RAMs and 116 multipliers (design document, section
"Resources").

### Known issues

Misses:

* nextpnr does not meet the release rule on the committed seed. In run 26,
  on the netlist of 0d07288 with seed 1 committed in the flow before the
  run, seed 1 routed in 11,465 s of router1 and missed link_clk by 1.0 %
  (123.75 MHz, a path of 8.08 ns against 8.00 ns), with every other clock
  met and no hold violation line. Seeds 2, 3 and 4 met every clock, link_clk
  with the least margin (5.5, 3.6 and 5.1 %). On all four seeds link_clk
  is limited by one path, from the link arbiter's `owner` or `pick`
  register to the transmitter's `step` register, with one net of 3.9 to
  4.1 ns across the link band: the arbiter is placed at the band's left end
  (x 19 to 21) and the transmitter at its right end (x 108 to 111). In run
  25, on the netlist of 729be40, the committed seed 1 did not finish
  routing (219 arcs left after 18,964 s), and seed 2's link_clk was limited
  by the same path (runs/full-run-25.md). The multiplier wiring of 0d07288
  was made against run 25's routing tail and does not touch this path.
  Not tried: a register on the arbiter's decision before it crosses the
  band, or a placement that keeps the arbiter beside the transmitter
  (runs/full-run-26.md).
* The link engine alone stays short of 167 MHz, a third over its clock:
  on c15d39a it reaches 163.2 and 151.2 MHz on link_clk and 153.9 and 162.1
  MHz on proc_clk on seeds 1 and 2, and with the seven register and
  setting fixes 154.5 and 162.5 MHz on link_clk, its worst path in the
  register engine, which no fix touches. Three well-founded attempts (the
  assembler's frame_valid kept twice with the ring's command register
  loaded whenever free, the ring's byte handshake flags registered from the
  next port state, and a registered move_word, taken back) raised link_clk
  from 144.6 and 142.4 MHz on 7c7d8b1, and its limiting paths now lie in
  different units on different seeds: the merge's release decision, the
  register file's mirror write and the ring intake (runs/ooc-units.md).
  `make ooc-all` in the release 1.0 and 1.1 runs gave the same figures
  for link_clk. On the RTL of 0d07288, as on that of 729be40, it reaches
  169.1 and 164.6 MHz on link_clk on seeds 1 and 2, so it misses on seed 2
  (runs/full-run-26.md).
* The capture's gearing logic alone reaches 199.1 MHz on seed 1 and 204.7
  MHz on seed 2 of `make ooc-all` on the RTL of 0d07288, as on that of
  729be40 (212.6 and 195.2 MHz in release 1.1), against 200 MHz, a third
  over its 150 MHz clock. In run 26's placement it reaches 177.6 to 192.2
  MHz for block A and 173.5 to 187.0 MHz for block B on seeds 2 to 4
  (runs/full-run-26.md).
* A commit sent right behind the last weight write cannot be made to fail
  at the top level on a copy whose commit does not wait for the write
  pipeline. The new set reaches the array through the settings copy, which
  is a few cycles slower than the write path, so `weight_switch` passes on
  that copy (`make weight-switch-planted`, doc/top_cases.rst). A copy whose
  writes land 1,024 cycles late is caught, and the array's own assertion
  fires there too.
* The RGMII receive budget closes only on assumed figures, by 0.197 ns
  at the worst (doc/io_timing.rst, section "RGMII receive"). No data sheet
  table of a centred DDR receive interface or of the delay cell's tap was
  found, so the clock insertion delay is taken from the 59 taps of the
  device's zero-hold compensation (1.278 ns, with 20 % either way), the tap
  from 20 to 30 ps, and the PHY is assumed to hold 1.2 ns of data before
  and after each edge at any duty cycle from 45 to 55 %. If the PHY holds
  that only at 50 % duty, hold fails by about 0.1 ns. The budget closes for
  an insertion delay from 0.825 to 1.733 ns. The testbench cannot show this
  timing.
* The sample clock tag window closes with 2.036 ns at each end on assumed
  figures, among them a tap of 20 to 30 ps and a mismatch of 2 ps per tap
  between the two sample clock cells (doc/io_timing.rst, section "ADC
  sample clocks"). A real IDDRX2F latency one edge clock cycle away from the
  capture model's would move every tag of a block by 2 ticks, which the
  budget does not cover and the first board must check (doc/capture.rst).
* CI misses the twenty-minute aim. On the RTL of 0d07288 `.ci/run`
  passed on fc67c51 in 2 h 6 min 31 s with `CI_CORES=5` beside the
  full-size runs of run 26, and on a7d2b3b alone with all 15 cores in
  49 min 16 s (runs/full-run-26.md). On the RTL of 729be40 it
  passed in 50 min 31 s with `CI_CORES=6` beside the four nextpnr runs of
  run 25, the netlist smoke test, the four-state run and two long runs,
  on 960a55b in 41 min 1 s with `CI_CORES=12` beside one nextpnr run, and
  on 15eea69 and b89d5d4 in 34 min 37 s and 34 min 2 s with `CI_CORES=12`
  (runs/full-run-25.md). On a new machine of the same kind it took
  50 min 56 s on 3c80b42 alone with all 15 cores, where
  `replay_take_during_flush` took 1,777 s, and with five other checks
  beside it `.ci/run` on b89d5d4 failed once, when that replay was killed
  at the top-level bench's wall-clock limit, then 1,800 s for every run.
  The limit is now the longer of 1,800 s and 0.3 s per microsecond of a
  run's simulated-time limit, 4,500 s for a replay. How long CI takes
  depends on the machine and on what shares it.
  The three cases added with the four fixes (`sample_phase`,
  `link_stop_release`, `link_stop_fcs`) take 145 to 285 s each. In the release 1.1 runs `.ci/run`
  passed in 1 h 13 min 37 s with `CI_CORES=8` beside three nextpnr runs,
  the netlist smoke test and the four-state run (runs/release-1.1.md),
  and in 50 min 53 s with `CI_CORES=12` beside two nextpnr runs,
  and at the landing before it in 2,335 s. Its stages used 402
  CPU minutes on commit 607d506, so even 15 free cores need about 27
  minutes; the cases added since release 1.0 (`score_rows`,
  `reset_writes`, `acquire_pileup`) and the replayed outbound
  counterexamples (up to 23 minutes each under load) are the longest.
* `snapshot_full` read SNAPSHOT_FRAMES as 14 with 15 snapshot frames seen
  on the first commit with four network outputs. The register counts a
  frame at its end, and a frame on the wire while the read executes
  reaches the testbench ahead of the response, so the check now takes the
  frames seen before the request as its lower bound and those seen after
  it as its upper bound. That the count was one frame in flight and not a
  lost count was not shown.
* After a PHY clock stop that cuts a frame off, TX_CTL stays high for
  three more byte times of that frame when the clock returns, although
  link_clk is in reset then: the pipeline registers between the MAC and the
  RGMII cells in `courante_top.sv` and the MAC's output register have no
  reset. Reported from a probe simulation of the cut-frame case and not
  made into a check; no case checks TX_CTL after the return. The host
  receives those bytes as part of a broken frame, which fails its FCS
  check.
* A link_clk reset while link_clk runs on counts a frame whose last FCS byte
  is still in the two registers before the RGMII cells as cut, although it
  leaves whole (doc/link.rst, section "Transmit"). Found by reasoning, not
  simulated. A one-cycle window at the first edge of link_rst, in which the
  report and the reset could meet, was also reasoned about and not seen in
  any case.
* A zeroing pulse or RESYNC that changes bit 0 of the offset makes both
  captures train their lanes again, so neither block sends records for
  about 3.2 ms. After a relock local time restarts on either parity, so
  about half the RESYNCs after a reference loss move the phase (4 of 7 in
  `sample_phase`). The event that a front end is integrating when its
  capture stops is counted in DROPS_RESET (clocks document, section "ADC
  sample clock").
* Not simulated at the top level: a zeroing pulse on an odd local time
  other than in `reset_ref`, and a RESYNC in the same cycle as a zeroing
  pulse. The ring bench still reports a frame as sent at its last payload
  byte, not at its last FCS byte, so the FCS timing of the counts is
  checked only at the top level.
* The SDRAM read budget closes on the Trellis database's IDDRX1F setup and
  hold (0.305 and 0.197 ns) and its input buffer delay, which no data
  sheet confirmed here. An input setup and hold of 0.5 and 1.0 ns at the
  pin would leave -0.8 ns of read hold at 20 steps (doc/sdram.rst). The
  SDRAM model forgets its contents while CKE is low, so tRAS and a command
  registered twice across a reference loss are stated in the SDRAM document
  and not checked by the model.
* The interface document does not say how snapshot frames lost on the wire
  enter the snapshot identity, and its statement that a setting holds for
  events converted after the response rests on the settings copy's "about
  ten link_clk cycles", which no case times.
* The seven register and setting fixes have top-level checks
  (`resync_period_kept` and `address_whole` in `registers`,
  `shifts_refused` in `weight_switch`, `clear_proc_reset`,
  `clear_link_reset` and `train_link_reset` in `reset_writes`,
  `acquire_busy` in `acquire_pileup`). Each of them failed on the RTL of
  release 1.0 and passed on the RTL of 42b69ab (doc/top_cases.rst, section
  "Register and setting outcomes"). A shifts write during a proc_clk reset now gets
  status 3 where release 1.0 kept it, and the histogram handshake in
  link_clk is cleared at power-up only (doc/modes.rst).
* Read in `register_file.sv` and not tested: a block register write
  reaches the read mirror one cycle before the settings copy that proc_clk
  takes, so a link_clk reset in that cycle would leave the register reading
  a value that proc_clk never took. The interface document does not state
  this outcome.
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
* router1 is slow and has long tails: 11,465, 3,407, 1,739 and 6,994 s on
  seeds 1 to 4 of run 26, 1,409, 5,206 and 1,014 s on seeds 2 to 4 of run
  25, whose seed 1 did not end in 18,964 s, and 13,530, 15,350, 7,202 and
  3,663 s on those of the release 1.1 run, beside the other runs. Moving the link band to row 66 relieved the link
  (runs/routing-tail.md), and the tail now lies in block A: on seed 2's
  placement of run 24 and seed 1's of run 25 router1's last arcs rip up
  wires between and beside block A's multiplier rows 10 and 34, where its
  costliest searches end, next to the integral queue and the energy
  stage's integral memory (runs/routing-tail-2.md, runs/routing-tail-3.md,
  doc/floorplan.rst, section "Where the tail lies now"). The multiplier
  wiring of 0d07288 routes 37 % fewer multiplier input pins and is the
  only change for it that has been run. With it every seed of run 26
  finished, seed 1 after 6,860 s on its last 300 arcs; one run does not
  show whether the change or the new placements made the difference
  (runs/full-run-26.md).
* The EBRs do not use their output registers, because the flow gives
  Yosys the cell without parameters. A fabric register follows every EBR
  read instead.
* The second of two 1,000 us pauses in `make long-pauses` drained in 0.298
  P against the plan's 0.3 P, a margin of 2.4 us (runs/long-run-6.md).
  Calibration mode needs about 490 Mb/s of the link, not 400 Mb/s, so a
  pause drains in about 0.96 P there (doc/design.rst).
* `make ring-long`, `make long` and `make long-pauses` run outside CI.
* The short top-level cases reset one domain alone through testbench-only
  hooks on the reset requests. The PHY clock, rx_clk, both ADC bit clocks
  and the reference are also stopped at their pins, through the clock
  monitor (`clocks`, `clock_loss_a`, `clock_loss_b`, `rejoin`,
  `ring_loss`, `loss_reads`).
* The testbench's ADC model stops its bit clock with its sample clock, so a
  reference loss also loses both bit clocks and CLOCK_LOSSES counts four.
  A real ADC may keep its bit clock, and then it counts two (interface
  document, section "Clock monitors").
* In `clock_loss_a` the CAPTURE_LATENCY write lands early in the
  retraining, so only the outcome in which that alignment takes the new
  value is produced. The other outcome rests on the tag bench.
* The receive count backlog stays within its gray range only because the
  clock monitor holds link_clk in reset about 1 us after the PHY clock
  stops (about 150 counts against 256). This is argued in the link
  document and not simulated.
* `ring_wrapped` and `snapshot_ring_wrapped` read the ring pointers inside
  the image, so they do not run on the netlist.
* Checked by reasoning only: the histogram read handshake needs a proc_clk
  reset of at least 256 oscillator cycles (doc/clocks.rst).
* Not exercised: a reference loss in the very cycle the MAC takes the ring
  head, which only the ring bench places (`replay_take_during_flush` sent
  its record in every iteration at the top level), a link_clk reset in the
  very cycle a snapshot frame ends, a proc_clk reset while a snapshot
  fills, histogram saturation beyond one bin, MARKER_TIME_HIGH and
  local-time wrap, a frame of 61 records written across the end of the
  record ring, an event that one weight set keeps and the other drops at
  the fine window, and bus contention at the SDRAM read and write
  turnaround. The SDRAM interface budget rests on assumed FPGA I/O figures
  (doc/sdram.rst).
* The netlist smoke test runs only `normal`, with cells without delays,
  and takes 1 h 51 min to 2 h 51 min on 4 build jobs, depending on what
  shares the machine (runs/full-run-25.md, runs/full-run-26.md).
* The four-state run keeps the release parameters and the full lane
  training but sets the PHY reset to 212,992 osc_clk cycles (3.43 ms)
  instead of 1,048,576 (16.9 ms), because the whole reset would take about
  14 hours in Icarus. Its power-on counter is therefore 18 bits wide
  instead of 21 (doc/testbench.rst, section "Release checks").
* Icarus cannot read the RTL itself, so the four-state run simulates
  read_slang's elaboration of it with the RTL's behaviour for unknown
  conditions, and its stimulus moves no event (runs/four-state-1.md,
  runs/four-state-2.md).
* Toggle coverage of the wiring of `courante_top` and `link_engine`, which
  line coverage does not instrument, is 50.2 % and 40.7 % over three cases
  on fc67c51, whose RTL is that of 0d07288 (runs/full-run-26.md).
* The long runs reset no domain and leave both modes off.
* Regions that no top-level case reaches are listed in doc/testbench.rst,
  section "Coverage": SDRAM command-queue stalls, a ring flush that meets a
  frame being taken in, a RESYNC that meets a reference loss, and a few
  waits on proc_clk resets and on the write store.

* The scatter score's position agreement has 0.67 % of margin against
  the 99 % figure, and on events without scatter the new weights position
  0.40 mm worse on average than those of release 1.0 (1.175 against
  0.772 mm). On scattered events the mean error to the first interaction
  is 2.151 mm (runs/scatter-network.md).
* The cross-sections of the scattered events come from a transcription of
  XCOM's element tables that was not compared with NIST's own pages. They
  give an attenuation length of 12.92 mm at 511 keV, while the light
  model's 11.4 mm, which the chain stimulus still uses with one
  unscattered interaction per arrival, is 12 % shorter (doc/network.rst).
* The unit vectors of the array are built from untrained random networks,
  so only the array's smoke bench and the top-level cases run the trained
  four-output weights.

Not built or not run:

* Seed 1 of run 26 missed link_clk, so `flow/pnr.sh` packed no bitstream
  for it. `make full`'s own `make long` and `make coverage-top`, which
  follow the seeds, were stopped; both ran in a checkout of their own.
  Seed 1 of run 25 has no routed figures, because its route did not end.
* `make full` in the release runs was stopped in its `make long` step
  after its four seeds had passed; `make long` and `make coverage-top`
  ran in checkouts of their own.
