# Release 1.1

The release runs were made on the tree of commit b4333ca, whose RTL is that
of commit c58910a: the scatter score as the fourth network output, the
DELAYG cells on the RGMII receive inputs and behind the sample clock
ODDRX1F cells, and the seven register and setting fixes. Each run had its
own clean checkout, a fresh clone of the main branch at b4333ca in a new
folder, with `build/` linked to a new, empty folder and a Python venv made
inside it from `requirements.txt` (`/work/rel/start.sh` of the release
machine, which is not part of the repository). The Debian package rumur
was installed for `make model`. The machine has 15 cores and 48 GiB, and
the runs shared it, with a load of 10 to 21.

The commits after b4333ca add run records and documents, and
`.ci/run` ran on the release commit itself (section "CI").

## Runs

| Command | Started (UTC) | Wall time | Result |
|---|---|---|---|
| `make full` | 00:14:10 | @FULLWALL@ | synthesis, and seeds 1 to 4 placed, routed, checked and packed: @FULLRES@ |
| `make smoke-netlist` | 00:14:09 | 3 h 16 min 15 s | `normal` on the netlist that place and route takes, release parameters: 40 of 40 checks, 174 of 174 records and scores exact, every counter equal to the model |
| `make four-state` | 00:14:08 | 2 h 54 min 52 s | 86 of 86 checks, no unknown control output after reset, release parameters but the PHY reset; the copy with a planted fault caught by both sample clock pins |
| `make model` | 00:18:52 | 8 min 6 s | 4 configurations pass (17,706 to 1,620,608 states), 17 bad variants fail as expected, 18 replayed counterexample cases pass |
| `make ooc-all OOC_SEEDS="1 2" OOC_JOBS=4` | 00:18:52 | 9 min 1 s | every unit completed, 3 of 82 clock figures short of a third above their clock (exit 1) |
| `make ring-long` | 00:18:53 | 26 min 48 s | a pause of 1,000 us, ring empty after 283.1 us (0.283 P), 1,514 records exact and in order, 38 checks |
| `make long-pauses` | 00:18:54 | 43 min 20 s | two pauses of 1,000 us, rings empty after 0.291 and 0.292 P, 3,182 records exact and in order, 38 checks |
| `make long` | 00:31:29 | 29 min 32 s | 7,986 records exact, 419,000 and 411,100 clean events per second offered and carried, latency at most 28.34 us, 8 runs of 40 checks |
| `make coverage-top TOP_JOBS=8` | 01:01:38 | 55 min 16 s | 42 of 42 runs pass, 95.5 % of line and branch points (3,987 of 4,176) |
| `.ci/run` with `CI_CORES=8`, empty environment (34c3c7e) | 02:05:35 | 1 h 13 min 37 s | passed: 42 top-level runs, every unit bench, 7 of 7 mutation rows and every planted fault caught, synthesis and packing |
@CI2ROW@

`make full` synthesizes the design, places and routes it on seeds 1 to 4
side by side with `flow/pnr.sh`, and then runs `make long` and `make
coverage-top`. Both also ran in checkouts of their own, started while the
seeds were placing, so that their figures did not wait for the routing.

## Full-size place and route

@FULL@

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

@CI@

## Not run or not checked

@NOTRUN@
