# Long run 1: 10 ms of stream per block at the full trigger rate

The long top-level cases were run once on commit b562888, whose RTL is that
of commit 4c8ed80:

    make long

which is `tb/top/run.py --long --runs 8 --duration-us 1250`. Eight cases ran
side by side, `long1` to `long8` with seeds 7 to 14, each streaming 1,250 us
per block at 1.15 x 10^6 interactions per second per block after full lane
training with the RTL defaults (lanes aligned about 3.25 ms after power-up)
and with the 16 KiB outbound buffer of the RTL. Each case takes the normal
steps, including the register traffic at 30 % of the stream and the link
reset after the counters. The run took 1,857 s of wall time on a shared
machine, where each simulation got about a third of a core.

## Result

All eight cases passed all 36 of their checks, and the run ended with
`long: PASS` and `8 passed, 0 failed`.

| Case | Seed | Records (A + B) | Record frames | Maximum latency | Wall time |
|---|---|---|---|---|---|
| long1 | 7 | 457 + 470 | 196 | 21.34 us | 1,635 s |
| long2 | 8 | 445 + 442 | 194 | 22.21 us | 1,621 s |
| long3 | 9 | 482 + 484 | 200 | 20.74 us | 1,608 s |
| long4 | 10 | 474 + 472 | 200 | 24.37 us | 1,629 s |
| long5 | 11 | 451 + 462 | 196 | 21.87 us | 1,624 s |
| long6 | 12 | 477 + 430 | 197 | 25.64 us | 1,651 s |
| long7 | 13 | 459 + 438 | 195 | 22.55 us | 1,636 s |
| long8 | 14 | 466 + 449 | 198 | 21.71 us | 1,620 s |

Every one of the 7,358 records equalled the model's record, none was
missing, and none was unchecked. The latency from the timestamp to the end
of the record's frame on the wire, over all records:

    long: 7358 records, latency median 14.07 us, 90 % 16.80 us, 99 % 20.01 us,
    99.9 % 23.15 us, max 25.64 us, 0 over 100 us

The counters of the eight cases, read before each case's link reset and
summed per block:

| Counter | Block A | Block B |
|---|---|---|
| TRIGGERS | 10,172 | 9,804 |
| RECORDS | 3,711 | 3,647 |
| PILEUPS | 5,131 | 4,797 |
| DROPS_COARSE | 1,127 | 1,149 |
| DROPS_QUEUE | 0 | 0 |
| DROPS_FINE | 203 | 211 |
| DROPS_RESET | 0 | 0 |
| DROPS_OUTPUT | 0 | 0 |

The identity holds in both blocks (10,172 = 3,711 + 5,131 + 1,127 + 203 and
9,804 = 3,647 + 4,797 + 1,149 + 211), and no event inside the coarse window
and free of pile-up was lost: DROPS_QUEUE, DROPS_RESET and DROPS_OUTPUT are
0 in every case, and every counter equalled the model's.

## Against the rate model

The runner ran `model/rate.py` for one second of one block at 1,000,000
arrivals per second (seed 7) next to the testbench figures.

| Quantity, per second and block | Testbench, block A | Testbench, block B | Rate model |
|---|---|---|---|
| Triggers | 1,017,200 | 980,400 | 941,127 (analytic 940,434) |
| Pile-up counts | 513,100 | 479,700 | 512,678 |
| Events through the network (RECORDS + DROPS_FINE) | 391,400 | 385,800 | 400,215 admitted |
| Events refused by admission | 0 | 0 | 0 |

The testbench stimulus is 1.15 x 10^6 interactions per second, some of them
below the trigger threshold, so its trigger rate is near 1,000,000 per
second, while the rate model takes 1,000,000 arrivals, of which 941,000
fire the trigger. The rates agree within these differences, and neither
loses an admitted event. The rate model's latency to the record (median
8.69 us, 99.9 % 17.38 us, maximum 25.61 us) leaves out the flush timer and
the frame on the wire, which add about 5 to 6 us in the testbench figure.

## What this run did not check

* 10 ms per block is about 10,000 triggers per block. The queue tail of the
  rate model (waits above 40 us at 7.9 x 10^-9 of events) cannot show in a
  run of this length.
* The link was never paused and no domain was reset during the stream, so
  the output path ran from the on-chip buffer only.
* The wall time reflects a loaded machine. It is not a measure of the
  simulation speed.
