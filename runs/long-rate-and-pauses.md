# Offered rate of the long runs, and a long run with pauses

## Cause

Long run 5 sent 7,443 records over 10 ms of stream per block, about
372,000 per block and second. The records and counters cover the whole
stream, from its first sample after the zeroing to its last (the lead-in
before the zeroing holds a constant and makes no trigger), and arrivals
fill all of it but the quiet first 0.5 us and last 2 us. The shortfall is in
the stimulus itself. At 1.15 x 10^6 interactions per second the default
spectrum (85 % photopeak) gives about 1.0 x 10^6 triggers and 500,000 clean
events per second, but only about 77 % of the clean events lie inside the
coarse window, because many carry a second interaction that the front end
cannot see and so lie above COARSE_HIGH. Its expected offered rate is about
396,000 per second. Fine-window drops take another 5 % after the network,
which is the step from the offered rate to the records.

`python3 -m model.offered --runs 8 --duration-us 1250 --rate 1.15e6
--spectrum 0.85,0.11,0.04` on the streams of `make long` (seeds 7 to 14):

    block A: 1,017,200 triggers/s, 504,100 clean/s, 391,400 clean inside the coarse window/s (392,184/s over the arrivals), 391,400 admitted/s
    block B: 980,400 triggers/s, 500,700 clean/s, 385,800 clean inside the coarse window/s (386,573/s over the arrivals), 385,800 admitted/s
    offered rate below 400,000/s per block

These equal the counters of long run 1 on the same streams (block A 3,711
records and 203 fine drops). The streams of runs 4 and 5 (6 x 1,667 us,
seeds 7 to 12) offer 395,400 and 396,100 per second, and the network carried
every one of them.

## Fix

The long runs now have their own stimulus (`LONG_SPECTRUM` and `LONG_RATE`
in `model/stimulus.py`): 96 % photopeak, 3 % Compton and 1 % low-energy
interactions at 1.19 x 10^6 per second, which keeps the trigger rate at
1.0 x 10^6 per second. A pure photopeak would give only about 6,000 per
second more, because the events with a hidden second interaction stay above
the window. The short cases and unit vectors keep the default spectrum.

| Stream, per block and second | Triggers A, B | Offered A, B |
|---|---|---|
| `make long`, default spectrum at 1.15e6 | 1,017,200, 980,400 | 391,400, 385,800 |
| `make long`, long spectrum at 1.19e6 | 1,020,700, 987,700 | 419,000, 411,100 |
| `make long-pauses` (4,000 us, seed 31), long spectrum | 1,011,750, 1,012,000 | 413,000, 418,250 |
| 16 streams of 1,250 us (seeds 7 to 22), long spectrum, mean | 996,300 | 416,500 (spread 14,000 between streams) |

`tests/test_offered.py` checks both targets' streams with their make
defaults. With the old rate and spectrum put back into `model/stimulus.py`
both tests failed:

    E           AssertionError: assert 391400.0 >= 400000.0
    E           AssertionError: assert 384750.0 >= 400000.0

`make long` now also judges the rate from the module's counters and fails
below 400,000 per second per block.

## Runs

Every run below used the RTL of commit 7c7d8b1 and the bench of commit
d3cec55, except where a later bench is named, on two cores of the shared
machine. The first run's `run.py` differed from that commit only in two
lines of its report.

`make long LONG_RUNS=2 LONG_US=200`: the build took 276 s, and both cases
passed all 37 of their checks in 312 s and 304 s. All 317 records were
exact, with latency at most 24.26 us. The report failed as it should on a
trial this short: block A offered 437,500 per second and block B 382,500,
on 175 and 153 events.

    long: block B: offered 382,500/s (387,342/s over the arrivals), carried 382,500/s, below 400,000/s

`tb/top/run.py --long --pauses 2 --pause-us 300 --no-build` (1,822 us of
stream): 34 of 35 checks passed in 465 s. `pause_backlog` failed as it
should, because 252 and 263 records born while paused fit in the 4,096 words
of the outbound buffer. The ring was empty 97.0 us and 108.3 us after the
resumes.

`tb/top/run.py --long --pauses 2 --pause-us 1000 --no-build`, the defaults of
`make long-pauses`: all 3,183 records exact and in order, none lost, and
the counters of both blocks equal to the model's. 792 records were born in
each pause (4,752 words), RING_PEAK read 162 frames, and the 533 and 376
records born after the drains met 100 us with at most 27.36 us. The run
failed on `drain_time` alone, in 602 s:

    tb: ring empty 319.5 us after a pause of 1000 us (0.319 P)
    tb: FAIL drain_time at 6784.461 us: ring empty 328.2 us after resume 2, 0.3 P is 300.0 us

The bench read STATUS every 5 us from the resume on, and each response frame
takes link time from the drain. The stored frames came to about 27 KB, or
217 us of wire. Live records take 23 % of the link, so 217 / 0.77 = 283 us
was the drain without the polls, and 328 us means that the polls took about
a tenth of the link. The bench now polls only from 0.25 P after the resume
on (commit 07784bf).

The same command on the bench of commit 07784bf passed all 35 checks in
578 s (`long: PASS`, `2 passed, 0 failed`, counting the report):

    long: paused1: ring empty 289.9 us after a pause of 1000 us (0.290 P)
    long: paused1: ring empty 297.6 us after a pause of 1000 us (0.298 P)
    long: 2064 records born from 100 us before a pause until the ring was empty, latency up to 1015.61 us, not judged
    long: 1119 records, latency median 14.48 us, 90 % 18.08 us, 99 % 23.93 us, 99.9 % 26.60 us, max 27.36 us, 0 over 100 us
    long: block A: offered 413,000/s (413,258/s over the arrivals), carried 413,000/s, at least 400,000/s
    long: block B: offered 418,250/s (418,512/s over the arrivals), carried 418,250/s, at least 400,000/s

| Figure, `make long-pauses` defaults | Bench of d3cec55 | Bench of 07784bf |
|---|---|---|
| Records exact and in order, of 3,183 | all | all |
| DROPS_QUEUE, DROPS_RESET, DROPS_OUTPUT | 0 | 0 |
| Records born while paused, pauses 1 and 2 | 792, 792 | 792, 792 |
| RING_PEAK | 162 frames | 162 frames |
| Drain after pauses 1 and 2 | 319.5, 328.2 us | 289.9, 297.6 us |
| Records born after the drains, judged | 533, 376 | 556, 405 |
| Largest latency of a judged record | 27.36 us | 27.36 us |
| Checks | 34 of 35, `drain_time` failed | 35 of 35 |

The second drain now meets 0.3 P by 2.4 us only, and the check's 20 us
allowance for the polls is what keeps it from being marginal. At about
796,000 records per second the drain is close to the design document's
0.30 P, so a stream with a busier pause can exceed it.

`tb/top/run.py --long --runs 2 --duration-us 1250 --no-build` on the same
build ran the first two cases of `make long` with its defaults (seeds 7 and
8). Both passed all 37 checks, in 396 s and 384 s, and the report passed:

    long: 1957 records, latency median 14.36 us, 90 % 17.10 us, 99 % 19.97 us, 99.9 % 23.32 us, max 23.41 us, 0 over 100 us
    long: block A: offered 409,200/s (410,020/s over the arrivals), carried 409,200/s, at least 400,000/s
    long: block B: offered 402,800/s (403,607/s over the arrivals), carried 402,800/s, at least 400,000/s

These are the rates that `model.offered` gives for the same two streams.

`tb/top/run.py --ring-long-us 1000 --cases unit_checks --jobs 2` then ran
on the bench of commit 07784bf, on the build of `make ring-long` (default
stimulus, build 248 s). `ring_long` passed all 35 checks in 236 s, the
34 of long run 5 and `pause_backlog`: 1,507 records exact and in order,
760 records born while paused (4,560 words), RING_PEAK 159, the ring empty
282.9 us after the resume (0.283 P, 307.9 us with polls from the resume
on), and the 387 records born after it within 23.30 us. `unit_checks`
passed with all 20 planted faults caught, among them the two of this work:

    unit_checks: FAIL latency_after_drain at 0.000 us: pause 1: 1 records born after the drain, latency up to 120.00 us
    unit_checks: FAIL pause_backlog at 0.000 us: pause 1: 600 records born while paused, 3600 words, outbound buffer 4096 words

Wall time per simulated microsecond, with each simulation on one core of
the shared machine: 0.087 s (3,548 us in 311 s, the 200 us trial of
`make long`), 0.091 s (5,097 us in 465 s), 0.079 s (7,275 us in 578 s)
and 0.085 s (4,595 us in 390 s, a case of 1,250 us).
About 3,255 us of every run go to the lane training and setup before the
stream, so a case of `make long` with its defaults (about 4,600 us) needs
about 400 s, and `make long-pauses` about 600 s, besides the build of about
260 s on two jobs.

## Not run

The full `make long` (8 x 1,250 us), which is left for the final RTL.

The bench takes the moment of the first poll that sees STATUS bit 8 clear
as the moment the ring emptied. That is up to one poll (5 us and the read)
late, or up to 0.25 P late if a drain ever ends before the first poll, and
the records born in that gap are left out of the latency rule. In the run
with pauses only 1,119 of the 3,183 records are judged against 100 us,
because the two windows from 100 us before each pause until its drain end
cover about 2,800 us of the 4,000 us stream.
