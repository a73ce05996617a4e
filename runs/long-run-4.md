# Long run 4: the RTL of the timing work

The RTL of commit 0179d39 adds, since run 3, the reset of the SDRAM write
data register, the registered link paths and link_clk reset copies, the
MAC start judged a cycle ahead, the stage after the time FIFO, the frame
start registered in the arbiter and the registered full-frame comparison.
None of them may change a record, a counter or the order on the wire, so
run 3 was repeated on commit fe1f625 (the RTL of 0179d39) with the same
command, `make long LONG_RUNS=6 LONG_US=1667`, on the same stimulus seeds,
while four nextpnr runs and the netlist smoke test shared the machine.

    long: 7443 records, latency median 14.21 us, 90 % 17.01 us, 99 % 19.95 us, 99.9 % 22.43 us, max 25.19 us, 0 over 100 us
    long: block A: identity 10074 = 10074, clean events lost 0
    long: block B: identity 9920 = 9920, clean events lost 0
    long: PASS

Every record of the six cases matched the model, and every counter of both
blocks equalled the model's, with no queue, reset or output drop. The cases
took 922 to 998 s each.

| Figure | Run 3 (RTL of 55de824) | Run 4 (RTL of 0179d39) |
|---|---|---|
| Records, all exact | 7,443 | 7,443 |
| Latency median | 14.17 us | 14.21 us |
| Latency 99.9 % | 22.39 us | 22.43 us |
| Latency maximum | 25.15 us | 25.19 us |
| Records over 100 us | 0 | 0 |
| Queue, reset and output drops | 0 | 0 |

Latency grows by about 40 ns, the added register stages on the way to the
wire (five link_clk cycles).

`make ring-long` (a pause of 1,000 us) ran on the same RTL: 1,507 records
exact and in order, 159 frames stored, the ring empty 307.9 us after the
pause (0.308 P, as in run 3), and the 371 records born after that within
23.30 us (23.25 us in run 3). All 34 checks passed.

Not run: the long run with pauses, resets or the calibration and snapshot
modes, which the long cases never use.
