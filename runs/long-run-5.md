# Long run 5: the RTL of commit 7c7d8b1

Commit 7c7d8b1 expands the outbound ring's stored flag on its own value
(the same decision in every cycle), reads the status bit from a copy of
the flag, and lets each capture's proc_clk side leave reset two cycles
later, with the other units of its chain. None of them may change a
record, a counter or the order on the wire, so run 4 was repeated on
commit c2e5c1e (the RTL of 7c7d8b1) with the same command, `make long
LONG_RUNS=6 LONG_US=1667`, on the same stimulus seeds, while the last seed
of full-size run 22, the coverage runs, the four-state run and the netlist
smoke test shared the machine.

    long: 7443 records, latency median 14.21 us, 90 % 17.01 us, 99 % 19.95 us, 99.9 % 22.43 us, max 25.19 us, 0 over 100 us
    long: block A: identity 10074 = 10074, clean events lost 0
    long: block B: identity 9920 = 9920, clean events lost 0
    long: PASS

Every record of the six cases matched the model, and every counter of both
blocks equalled the model's, with no queue, reset or output drop. The
cases took 660 to 697 s each, and the target 763 s.

| Figure | Run 4 (RTL of 0179d39) | Run 5 (RTL of 7c7d8b1) |
|---|---|---|
| Records, all exact | 7,443 | 7,443 |
| Latency median | 14.21 us | 14.21 us |
| Latency 99.9 % | 22.43 us | 22.43 us |
| Latency maximum | 25.19 us | 25.19 us |
| Records over 100 us | 0 | 0 |
| Queue, reset and output drops | 0 | 0 |

`make ring-long` (a pause of 1,000 us) ran on the same RTL after it:
1,507 records exact and in order, 159 frames stored (RING_PEAK), the ring
empty 307.9 us after the pause (0.308 P), and the 371 records born after
that within 23.30 us, as in run 4. All 34 checks passed.

Not run: the long run with pauses, resets or the calibration and snapshot
modes, which the long cases never use.
