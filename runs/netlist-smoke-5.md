# Netlist smoke test 5: the RTL of commit c15d39a

The netlist smoke test ran on commit c15d39a, whose RTL carries the
pre-release fixes (the ADC clock toggle cleared asynchronously, the
CAPTURE_LATENCY handover, the receive count backlogs, the bit clock loss
count and the masked STATUS bits) and the register stages of the snapshot
source, the sync slave, the normalization and the link engine, with the
usual command:

    make smoke-netlist

The long runs, the four-state run, the coverage runs and the placement of
four seeds of the full design shared the machine.

## Result

    srst_unmap: 9204 flip-flops with a synchronous reset in 272 groups; 5405 in
    11 groups of 256 or more keep the LSR input, 3799 in 261 groups get the
    reset as logic
    build: done in 2590 s
    normal: block A counters (module/model): TRIGGERS 262/262 RECORDS 84/84
    PILEUPS 147/147 DROPS_COARSE 26/26 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: block B counters (module/model): TRIGGERS 234/234 RECORDS 89/89
    PILEUPS 115/115 DROPS_COARSE 25/25 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: latency of 173 records: mean 14.27 us, max 21.13 us, 0 exempt after a pause
    normal: 38 record frames, 84 + 89 records, 0 + 0 missing, 0 + 0 unchecked
    normal: 38 checks passed, 0 failed at 1500.623 us
    normal: PASS in 306 s

| Stage | Run 4 (RTL of 7c7d8b1) | Run 5 (RTL of c15d39a) |
|---|---|---|
| Netlist | 30,060 LUT4, 8,302 CCU2C, 60,322 TRELLIS_FF | 30,403 LUT4, 8,391 CCU2C, 60,848 TRELLIS_FF |
| Verilator build | 2,740 s | 2,590 s |
| Simulation | 356 s for 1,500 us | 306 s for 1,500 us |
| Records | 173 of 173 equal to the model | 173 of 173 equal to the model |
| Counters | every counter equal to the model | every counter equal to the model |
| Latency maximum | 21.12 us | 21.13 us |
| Checks | 37 | 38 (with ``sample_clock_width``) |

The latency maximum grew by 0.01 us, which was not looked into. The whole
target took 51 minutes.

## Not checked

Only `normal` ran on the netlist. The cells have no delays, so the test
shows the logic of the netlist and not its timing. The netlist is the one
of the short parameters, not the one that place and route takes, and it
has the full-size rings.
