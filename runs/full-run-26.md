# Full-size run 26: the multiplier input wiring of 0d07288, committed seed 1

Run 25 placed the netlist of RTL commit 729be40 on seeds 1 to 4. Seed 1,
then the committed seed, did not finish routing, and its replay put
router1's tail at the input pins of block A's multipliers in rows 10 and
34 (runs/routing-tail-3.md). Commit 0d07288 changes the wiring of those
pins and nothing else in the function:

* Each network multiplier takes its 16-bit activation and 9-bit weight at
  the top of the DSP cell's 18-bit inputs and shifts the 36-bit product
  back by 11 bits. The low input bits are then constant zero, which the
  cell's input select takes inside the DSP tile, where the sign-extended
  operands had routed the sign bit to every upper pin.
* The CLK1 to CLK3, CE1 to CE3 and RST1 to RST3 pins of every multiplier,
  which no register of the cell selects, are left unconnected instead of
  tied to the packer's constant nets.

On the packed netlist (`nextpnr-ecp5 --pack-only`) the 130 multipliers
route 4,160 input pins (32.0 each), 780 of them from the constant nets,
against 6,654 (51.2) and 1,950 on the netlist of 729be40. The same commit
makes seed 1 the committed seed of `make pnr` again, before this run
started. No file of `rtl/`, `constraints/`, `flow/`, `scripts/` or `sim/`
changed from 0d07288 to fc67c51, which adds the multiplier bench
`tb/unit/dsp_multiply`.

Every run below was made on 26 December from a fresh clone of the main
branch in a new folder, with `build/` linked to a new, empty folder, on
one machine with 15 cores and 48 GiB that the runs shared (load up to about 15).
A shell script outside the repository logged each command's start, end,
exit status and wall time.

## Runs

| Command | Commit | Started (UTC) | Wall time | Result |
|---|---|---|---|---|
| `make full` | 0d07288 | 15:54:09 | 4 h 5 min 37 s to the end of the last seed (19:59:46); stopped at 20:11 in its own `make long` | synthesis, and seeds 1 to 4 placed and routed side by side: seeds 2, 3 and 4 met every clock with no hold violation line and packed; seed 1, the committed seed, routed in 11,465 s and missed link_clk (123.75 MHz against 125.00) |
| `make smoke-netlist` | 0d07288 | 15:57:02 | 2 h 50 min 55 s | `normal` on the netlist that place and route takes (the same SHA-256), release parameters and the whole PHY reset: 40 of 40 checks, 174 of 174 records and scores exact, every counter equal to the model |
| `make four-state` | 0d07288 | 15:57:02 | 2 h 44 min 2 s | 86 of 86 checks, no unknown control output after reset, release parameters but a PHY reset of 212,992 osc_clk cycles; the copy with a planted fault caught by both sample clock pins |
| `make ring-long`, then `make long-pauses` | 0d07288 | 15:57:02 | 1 h 12 min 38 s | a pause of 1,000 us, ring empty after 283.1 us (0.283 P), 1,514 records exact and in order, 38 checks; two pauses of 1,000 us, ring empty after 0.291 and 0.292 P, 3,182 records exact and in order, 38 checks |
| `make ooc-all OOC_SEEDS="1 2" OOC_JOBS=4` | fc67c51 | 16:06:37 | 8 min 39 s | every unit completed, 2 of 82 clock figures short of a third above their clock (exit 1), the same two and the same figures as in run 25 |
| `.ci/run`, `CI_CORES=5`, empty environment | fc67c51 | 16:48:32 | 2 h 6 min 31 s | passed, beside the other runs of this record: 45 top-level runs, every unit bench with the multiplier bench and its planted fault, the SDRAM window bench, 7 of 7 mutation rows and every planted fault caught, synthesis and packing |
| `.ci/run`, all 15 cores, empty environment | a7d2b3b | 20:12:20 | 49 min 16 s | passed, alone on the machine: 45 top-level runs, every unit bench, the mutation rows and every planted fault caught, synthesis and packing; `replay_take_during_flush` in 1,671 s. a7d2b3b adds the documents of this record to fc67c51 |
| `make long`, then `make coverage-top TOP_JOBS=4` | 0d07288 | 17:23:41 | 2 h 13 min 19 s | 7,986 records exact, 419,000 and 411,100 clean events per second offered and carried, latency at most 28.34 us, 8 runs of 40 checks; 45 of 45 short and unit runs pass with line coverage, 95.5 % of line and branch points (4,018 of 4,206) |

## Full-size place and route

Synthesis gave 30,491 LUT4, 8,435 CCU2C, 61,174 flip-flops, 771 LUT RAMs,
119 DP16KD, 130 MULT18X18D and 7 DELAYG, against 30,473, 8,435, 61,174,
771, 119, 130 and 7 in run 25. The netlist (SHA-256
8d95a7a961e90b8d2d5d74599490708d2eee4027538121f53c7c5b00316dca14) is
also the one of the netlist smoke test. Before placement `flow/pnr.sh`
checked the pin plan (121 port bits, 121 LOCATE and 121 IOBUF statements,
996 checks) and the crossings of the netlist (2,846 endpoint bits in 152
groups, every group named by one of 108 table rows). The floorplan printed
the same region counts on all four seeds, within 15 cells of run 25's
(block A 16,984 of 24,072 COMB and 20,617 of 24,072 FF sites).

| Seed | HeAP | Refinement | Routing (router1) | Result |
|---|---|---|---|---|
| 1 (committed) | 1,721 s | 962 s | 11,465 s | link_clk 123.75 MHz against 125.00, every other clock met, no hold violation line, every crossing named; `flow/pnr.sh` stops on the missed clock, so it read back no delays and packed no bitstream; ended at 19:59 UTC |
| 2 | 1,369 s | 830 s | 3,407 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,553,018 bytes) at 17:37 UTC |
| 3 | 1,438 s | 940 s | 1,739 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,550,062 bytes) at 17:12 UTC |
| 4 | 1,313 s | 1,070 s | 6,994 s | every clock met, no hold violation line, every crossing named, the seven delays read back, bitstream packed (1,553,695 bytes) at 18:40 UTC |

HeAP and the refinement took two to three times as long as in run 25,
because
the machine carried the other runs of this record beside them.

Routed Fmax in MHz, with the estimate after placement in brackets, and
the range of run 25's three routed seeds:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Run 25 |
|---|---|---|---|---|---|---|
| proc_clk | 125 | 146.3 (115.3) | 148.7 (117.8) | 142.8 (116.2) | 147.8 (119.7) | 133.8 to 147.3 |
| link_clk | 125 | 123.75 (103.3), missed | 131.8 (103.5) | 129.5 (111.9) | 131.4 (106.2) | 132.9 to 141.7 |
| ref_clk | 100 | 122.8 (93.4) | 120.8 (99.1) | 122.4 (93.9) | 125.6 (87.3) | 130.8 to 133.2 |
| rgmii_rxc | 125 | 168.8 (122.9) | 174.0 (134.1) | 176.3 (134.1) | 174.5 (138.7) | 156.5 to 179.2 |
| osc_clk | 62 | 109.8 (76.0) | 130.2 (88.6) | 119.3 (79.0) | 118.3 (77.5) | 115.0 to 124.3 |
| ADC A gearing | 150 | 183.2 (194.4) | 177.6 (171.6) | 192.2 (177.5) | 180.5 (187.8) | 181.0 to 182.0 |
| ADC B gearing | 150 | 161.4 (183.5) | 173.5 (149.5) | 186.2 (183.1) | 187.0 (198.9) | 175.4 to 184.8 |
| hold violation lines | | 0 | 0 | 0 | 0 | 0 |

Seed 1, the committed seed, misses link_clk by 1.0 %: its limiting path
takes 8.08 ns against 8.00. On every seed link_clk is limited by the same
path, from the link arbiter's `owner` or `pick` register through its start
logic and the transmitter's stage-end logic to the transmitter's `step`
register, with one net of 3.86 to 4.10 ns from x 19 to 21 to x 108 to 111
across the link band. The arbiter is placed at the left end of the band
and the transmitter at its right end. Seed 2 of run 25 was limited by this
path too (7.53 ns, 4.32 ns of it on one net). The other seeds keep 5.5,
3.6 and 5.1 % on link_clk, and every other clock of every seed keeps at
least 7.6 % (block B's gearing clock on seed 1).

Seed 1's report, the committed seed:

    clock_report: 17 constrained clock nets, 10 clocks with paths, 2 without, 0 related crossings, 0 hold violation lines
    link_clk                                     125.00     123.75    -1.0%
    proc_clk                                     125.00     146.33    17.1%
    link_clk -> proc_clk                                              4.97      8.00  chain[0].histograms.clear_bin_TRELLIS_FF_Q_2, handshake
    FAIL link_clk: Fmax 123.75 MHz below 125.00 MHz
    pnr: FAILED, seed 1 (see build/full/seed1/nextpnr.log)

Its limiting path, from `nextpnr.log`:

    Info:   clk-to-q  0.40  0.40 Source link.arbiter.owner_TRELLIS_FF_Q_1.Q
    Info:    routing  4.10  5.87 Net link.transmitter.stage_end_TRELLIS_FF_Q_DI_LUT4_D_C_LUT4_D_Z[2] (21,75) -> (109,79)
    Info:      setup  0.00  8.08 Source link.transmitter.step_TRELLIS_FF_Q_2.DI
    Info: 1.48 ns logic, 6.61 ns routing

`scripts/check_io_delays.py`, run by hand on seed 1's configuration after
the run, read back the seven delays (7 pins, 0 failed). Every routed
crossing of the four seeds was named by a row of `flow/crossings.csv` and
stayed below the shorter period of its clocks. The closest on each seed is
the histogram clear handshake from link_clk to proc_clk: 4.97 ns on seed
1, 4.69 ns on seed 2, 4.55 ns on seed 3 and 4.91 ns on seed 4, against
8.00 ns.

Every seed used 55,535 of 83,640 logic cells (66 %), 61,174 flip-flops
(73 %), 771 LUT RAMs, 119 DP16KD and 130 MULT18X18D.

`runs/full-run-26-placement.png` is the placement of seed 1, the committed
seed, drawn by `scripts/placement_png.py` in `flow/pnr.sh` from the
placement dump written before routing (one colour per region, outlines of the
regions, grey for cells without a region), with its legend in
`runs/full-run-26-placement.txt`.

## Routing tail

Iterations and seconds of router1 at which fewer than 10,000, 1,000 and
300 arcs were left, read from the progress lines of `nextpnr.log`:

| Seed | Below 10,000 | Below 1,000 | Below 300 | End |
|---|---|---|---|---|
| 1 | 479,000, 2,449 s | 514,000, 3,337 s | 519,000, 4,605 s | 533,141, 11,465 s |
| 2 | 494,000, 2,089 s | 527,000, 2,643 s | 531,000, 2,844 s | 533,234, 3,407 s |
| 3 | 439,000, 1,355 s | 465,000, 1,548 s | 468,759, 1,739 s | 468,759, 1,739 s |
| 4 | 451,000, 1,737 s | 477,000, 2,429 s | 492,000, 4,835 s | 495,531, 6,994 s |

Every seed finished routing. Seed 1 fell below 1,000 and 300 arcs about
as early as seeds 2 and 4, then took 6,860 s for its last 300 arcs, with
batches of 1,000 iterations of up to 2,081 s; seed 4 took 2,159 s for its
last 300.

Run 25's seeds 2 to 4 had taken 1,409, 5,206 and 1,014 s of router1 on
the old wiring, and its seed 1 had not ended after 18,964 s. Here seed 3
routed in less time and seeds 2 and 4 in more, on placements that differ
from run 25's and with more load beside them. One run on four seeds does
not show whether the wiring change or the new placements ended seed 1's
route. Where the tails of this run lie was not read: router1 ran without
its debug output, and no seed was replayed.

## Other checks

`make smoke-netlist` built the netlist with Verilator in 4,248 s (1,380 s
to verilate, 4 compile jobs) and ran `normal` for 18,319 us of simulated
time in 5,599 s: 40 of 40 checks, 174 of 174 records and scores exact,
every counter of both blocks equal to the model, latency mean 14.50 us and
maximum 21.19 us. The netlist's multipliers are simulated with Yosys's
library model of MULT18X18D, not with the project's model that the
multiplier bench uses.

`make four-state` ran the design for 3,700 us in 9,832 s and the planted
copy for 200 us in 435 s side by side. The design passed 86 of 86 checks;
in the planted copy, whose ADC clock toggles have no reset, both sample
clock pins were unknown from 20.700 us.

`make long`, `make ring-long` and `make long-pauses` simulate the RTL, in
which 0d07288 changes only the unread operand bits of `nn_multiply`'s
behavioural branch, and gave the figures of run 25 line for line:
7,986 records exact, latency median 14.72 us, 99.9 % within 26.91 us and
at most 28.34 us, 0 over 100 us, 419,000 and 411,100 clean events per
second offered and carried at 1,020,700 and 987,700 triggers per second;
two pauses drained in 0.291 and 0.292 P with 3,182 records exact; one
pause of 1,000 us drained in 283.1 us, RING_PEAK 159 frames, the 393
records born after it within 23.57 us.

`make coverage-top TOP_JOBS=4` ran the 45 short and unit runs of the top
level with line coverage: every run passed, and 4,018 of 4,206 line and
branch points of `rtl/` were hit (95.5 %). The DSP branches of the
multiplier wrappers are not compiled in these runs, so the multiplier
bench and the netlist smoke test are what run them.

`make ooc-all` on seeds 1 and 2: the network array, whose multipliers
0d07288 rewires, reaches 185.1 and 186.4 MHz on proc_clk against 167 MHz.
The two misses are those of run 25 with the same figures, the link
engine's link_clk on seed 2 (164.6 MHz against 167) and the capture's
gearing clock on seed 1 (199.1 MHz against 200), in units that 0d07288
does not touch.

`.ci/run` ran the test command in a clean clone of fc67c51 with an empty
environment and `CI_CORES=5`: 45 top-level runs passed
(`replay_take_during_flush` in 1,680 s), `unit_checks` caught its 90
planted faults, `checks` 48 and `faults` 4; the multiplier bench passed
100,663,296 of 100,663,296 comparisons and its planted shift fault failed
2,095,072 of 3,145,728; the SDRAM window bench caught its three planted
window faults and the controller bench its nine planted part violations;
the seven mutation rows were caught.

In a fresh clone of fc67c51, from 18:58 UTC: `make io-probe` (16 s) read
back 7 pins with 0 failed and the zero-hold delay word 0111011;
`make coverage-toggle TOP_JOBS=2` (36 min 45 s) passed `normal`,
`reset_proc` and `link_stop` with 4,558 of 9,088 signal bits of
`courante_top.sv` (50.2 %) and 1,374 of 3,372 of `link_engine.sv` (40.7 %)
toggled; `make score-rows-planted` (38 min 14 s) caught `score_reset` by
score_match (5 of 46 checks failed); `make weight-switch-planted` caught
`late_write` by record_match (4 of 36 checks failed, 28 min 47 s) and did
not catch `no_wait` (36 of 36 checks passed, 28 min 35 s), the known miss.
These are the figures of b89d5d4 (runs/full-run-25.md).

## Not run

`make model` was not run on this RTL; the Murphi models do not read it.
`make full` was stopped at 20:11 UTC in its own `make long`, which follows
the seeds, so neither that step nor its `make coverage-top` ended there;
both ran in a checkout of their own (rows above). Seed 1's bitstream was
not packed, because `flow/pnr.sh` stops on a missed clock. No seed of
this run was replayed with router1's debug output.
