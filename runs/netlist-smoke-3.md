# Netlist smoke test 3: the RTL of the timing work

The netlist smoke test was repeated on commit 35058bc, whose RTL is that of
0179d39 (the frame start registered in the arbiter and the registered
full-frame comparison, after run 2's 04be47f), with the same command:

    make smoke-netlist PYTHON=build/venv/bin/python SMOKE_JOBS=3

Four nextpnr runs and the long runs shared the machine.

## Result

    srst_unmap: 9136 flip-flops with a synchronous reset in 274 groups; 5405 in
    11 groups of 256 or more keep the LSR input, 3731 in 263 groups get the
    reset as logic
    build: done in 4385 s
    normal: block A counters (module/model): TRIGGERS 262/262 RECORDS 84/84
    PILEUPS 147/147 DROPS_COARSE 26/26 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: block B counters (module/model): TRIGGERS 234/234 RECORDS 89/89
    PILEUPS 115/115 DROPS_COARSE 25/25 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: latency of 173 records: mean 14.25 us, max 21.12 us, 0 exempt after a pause
    normal: 38 record frames, 84 + 89 records, 0 + 0 missing, 0 + 0 unchecked
    normal: 37 checks passed, 0 failed at 1500.623 us
    normal: PASS in 463 s

| Stage | Run 2 (04be47f) | Run 3 (RTL of 0179d39) |
|---|---|---|
| Netlist | 30,046 LUT4, 8,304 CCU2C, 60,312 TRELLIS_FF | 30,049 LUT4, 8,303 CCU2C, 60,314 TRELLIS_FF |
| Verilator build | 4,660 s | 4,385 s |
| Simulation | 677 s for 1,500 us | 463 s for 1,500 us |
| Records | 173 of 173 equal to the model | 173 of 173 equal to the model |
| Counters | every counter equal to the model | every counter equal to the model |
| Latency maximum | 21.11 us | 21.12 us |

Both netlists have 763 TRELLIS_DPR16X4, 119 DP16KD and 130 MULT18X18D.

## Not checked

Only `normal` ran on the netlist. The cells have no delays, so the test
shows the logic of the netlist and not its timing. The netlist is the one
of the short parameters, not the one that place and route takes.
