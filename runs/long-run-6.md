# Long run 6: the RTL of commit c15d39a, the long stimulus and two pauses

The long runs now use a stimulus of their own that offers more than
400,000 clean events per second per block (runs/long-rate-and-pauses.md),
and a second target runs the full trigger rate through two link pauses.
Both ran on commit c15d39a, whose RTL carries the pre-release fixes and
register stages (the design review, section "Pre-release cases"), with
`make ring-long` beside them. The netlist smoke test, the four-state run
and the coverage runs shared the machine.

    make long
    tb/top/run.py --build-dir build/tb_top --long --pauses 2 --pause-us 1000 --no-build
    make ring-long

The second command is `make long-pauses` on the build of `make long`.

## make long, 8 x 1,250 us

    long: 7990 records, latency median 14.46 us, 90 % 17.61 us, 99 % 22.04 us,
      99.9 % 26.40 us, max 28.24 us, 0 over 100 us
    long: block A: identity 10207 = 10207, clean events lost 0
    long: block A: offered 419,000/s (419,840/s over the arrivals), carried 419,000/s, at least 400,000/s
    long: block B: identity 9877 = 9877, clean events lost 0
    long: block B: offered 411,100/s (411,924/s over the arrivals), carried 411,100/s, at least 400,000/s
    long: PASS

Every record of the eight cases matched the model, and every counter of
both blocks equalled the model's, with no queue, reset or output drop. Each
case passed its 38 checks in 529 to 543 s, and the target took 10.2 min.
The records and counters cover the whole stream of each case, from its
first sample after the zeroing to its last.

| Figure | Run 5 (RTL of 7c7d8b1, default spectrum) | Run 6 (RTL of c15d39a, long stimulus) |
|---|---|---|
| Stream per block | 6 x 1,667 us | 8 x 1,250 us |
| Triggers per second, A and B | 1,007,400 and 992,000 | 1,020,700 and 987,700 |
| Clean events offered per second, A and B | 395,400 and 396,100 (model) | 419,000 and 411,100 |
| Records, all exact | 7,443 | 7,990 |
| Latency 99.9 % | 22.43 us | 26.40 us |
| Latency maximum | 25.19 us | 28.24 us |
| Queue, reset and output drops | 0 | 0 |

## Two pauses of 1,000 us at the full trigger rate

One case of 4,000 us of stream pauses the link twice for 1,000 us. Each
pause holds 792 records (4,752 words against the on-chip buffer of 4,096),
so the record ring carries part of the stream.

    paused1: ring empty 290.1 us after a pause of 1000 us (0.290 P)
    paused1: ring empty 297.6 us after a pause of 1000 us (0.298 P)
    paused1: RING_PEAK 162 frames
    paused1: 645 record frames, 1574 + 1609 records, 0 + 0 missing, 0 + 0 unchecked
    long: 1119 records, latency median 14.50 us, ... max 27.38 us, 0 over 100 us
    long: block A: offered 413,000/s ..., carried 413,000/s
    long: block B: offered 418,250/s ..., carried 418,250/s
    paused1: 36 checks passed, 0 failed at 7275.451 us

All 3,183 records arrived exact and in time order, with no drop of any
kind. The 961 records born after either ring emptied met 100 us. The 2,064
records born from 100 us before a pause until its ring was empty are not
judged against 100 us, as the interface document states (section "PAUSE").
The second drain took 297.6 us against the plan's 0.3 P, so its margin is
2.4 us. The case took 638 s.

## make ring-long

    ring_long: ring empty 282.9 us after a pause of 1000 us (0.283 P)
    ring_long: pause 1: 387 records born after the ring was empty, latency up to 23.31 us
    ring_long: RING_PEAK 159 frames
    ring_long: 36 checks passed, 0 failed at 3169.786 us

1,507 records exact and in order. The drain is shorter than the 307.9 us of
run 5 because the bench now starts reading STATUS 0.25 P after the resume
instead of every 5 us from it, which took about a tenth of the link
(runs/long-rate-and-pauses.md). The case took 263 s.

Not run: the long cases with resets, calibration or snapshot mode.
