# Netlist smoke test 4: the RTL of commit 7c7d8b1

The netlist smoke test was repeated on commit c2e5c1e, whose RTL is that
of 7c7d8b1 (the outbound ring's stored flag expanded on its own value with
a status copy, and a proc_clk reset copy for each capture), with the same
command:

    make smoke-netlist PYTHON=build/venv/bin/python SMOKE_JOBS=3

The last seed of full-size run 22, the coverage runs, the long runs and
the four-state run shared the machine.

## Result

    srst_unmap: 9135 flip-flops with a synchronous reset in 274 groups; 5404 in
    11 groups of 256 or more keep the LSR input, 3731 in 263 groups get the
    reset as logic
    build: done in 2740 s
    normal: block A counters (module/model): TRIGGERS 262/262 RECORDS 84/84
    PILEUPS 147/147 DROPS_COARSE 26/26 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: block B counters (module/model): TRIGGERS 234/234 RECORDS 89/89
    PILEUPS 115/115 DROPS_COARSE 25/25 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: latency of 173 records: mean 14.26 us, max 21.12 us, 0 exempt after a pause
    normal: 38 record frames, 84 + 89 records, 0 + 0 missing, 0 + 0 unchecked
    normal: 37 checks passed, 0 failed at 1500.623 us
    normal: PASS in 356 s

| Stage | Run 3 (RTL of 0179d39) | Run 4 (RTL of 7c7d8b1) |
|---|---|---|
| Netlist | 30,049 LUT4, 8,303 CCU2C, 60,314 TRELLIS_FF | 30,060 LUT4, 8,302 CCU2C, 60,322 TRELLIS_FF |
| Verilator build | 4,385 s | 2,740 s |
| Simulation | 463 s for 1,500 us | 356 s for 1,500 us |
| Records | 173 of 173 equal to the model | 173 of 173 equal to the model |
| Counters | every counter equal to the model | every counter equal to the model |
| Latency maximum | 21.12 us | 21.12 us |

Both netlists have 763 TRELLIS_DPR16X4, 119 DP16KD and 130 MULT18X18D. The
whole target took 56 minutes; the machine was less loaded than in run 3.

## Not checked

Only `normal` ran on the netlist. The cells have no delays, so the test
shows the logic of the netlist and not its timing. The netlist is the one
of the short parameters, not the one that place and route takes.
