# Long run 3: the register stages of the timing work

The RTL of commit 55de824 adds register stages to the rings, the snapshot
read, the register extension decode, the accounting and counters, the
synchronization command and the normalization products, and carries RGMII
across the die in two register stages each way. None of them may change a
record, a counter or the order on the wire, so the long run of
runs/long-run-2.md was repeated on it with the same command, `make long
LONG_RUNS=6 LONG_US=1667`, on the same stimulus seeds (7 to 12), with sync
markers at the reset SYNC_PERIOD.

    long: 7443 records, latency median 14.17 us, 90 % 16.98 us, 99 % 19.90 us, 99.9 % 22.39 us, max 25.15 us, 0 over 100 us
    long: block A: identity 10074 = 10074, clean events lost 0
    long: block B: identity 9920 = 9920, clean events lost 0
    long: PASS

Every record of the six cases matched the model, no record frame was
missing, and every counter of both blocks equalled the model's, with no
queue, reset or output drop. The cases took 918 to 986 s each, on a machine
that ran four place-and-route seeds beside them.

| Figure | Run 2 (RTL of c84820b) | Run 3 (RTL of 55de824) |
|---|---|---|
| Records, all exact | 7,443 | 7,443 |
| Latency median | 14.14 us | 14.17 us |
| Latency 99.9 % | 22.36 us | 22.39 us |
| Latency maximum | 25.12 us | 25.15 us |
| Records over 100 us | 0 | 0 |
| Queue, reset and output drops | 0 | 0 |

The records and counts are the same as in run 2. Latency grows by about
30 ns, which is the added register stages on the way to the wire.

`make ring-long` (a pause of 1,000 us) ran on the same RTL: 1,507 records
exact and in order, 159 frames stored, the ring empty 307.9 us after the
pause (0.308 P, as before), and the 371 records born after that within
23.25 us.

Not run: the long run with pauses, resets or the calibration and snapshot
modes, which the long cases never use. The reset of the SDRAM write data
register (commit b216eac) came after this run.
