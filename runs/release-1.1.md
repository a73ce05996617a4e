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
@RUNS@

`make full` synthesizes the design, places and routes it on seeds 1 to 4
side by side with `flow/pnr.sh`, and then runs `make long` and `make
coverage-top`. Both also ran in checkouts of their own, started while the
seeds were placing, so that their figures did not wait for the routing.

## Full-size place and route

@FULL@

## Netlist smoke test and four-state run

@NETLIST@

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

@COVERAGE@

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
