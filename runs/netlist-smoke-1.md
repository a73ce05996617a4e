# Netlist smoke test 1: the normal case passes on the synthesized netlist

The smoke test was run once from the tree of commit 20e59a3:

    make smoke-netlist BUILD=build/release_check SMOKE_JOBS=3

`make netlist` synthesized the whole design with `flow/netlist.ys` in
about 7 minutes, and `tb/top/run.py --netlist` built the top-level
testbench on `build/netlist/courante.v` and ran the `normal` case
("Top-level testbench", section "Netlist smoke test"). An earlier build from
a copy of the same script, before the script was committed, wrote a
netlist that was byte for byte the same and passed the same case in 450 s.

## Result

    build: cells of sim/ecp5 used over the library: BB DP16KD TRELLIS_IO
    build: done in 4629 s
    normal: block A counters (module/model): TRIGGERS 262/262 RECORDS 84/84
    PILEUPS 147/147 DROPS_COARSE 26/26 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: block B counters (module/model): TRIGGERS 234/234 RECORDS 89/89
    PILEUPS 115/115 DROPS_COARSE 25/25 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: latency of 173 records: mean 14.18 us, max 21.04 us, 0 exempt after a pause
    normal: 38 record frames, 84 + 89 records, 0 + 0 missing, 0 + 0 unchecked
    normal: 37 checks passed, 0 failed at 1499.623 us
    normal: PASS in 559 s

| Stage | Figure |
|---|---|
| Netlist | 93,140 cells: 27,267 LUT4, 7,782 CCU2C, 56,466 TRELLIS_FF, 1,207 TRELLIS_DPR16X4, 77 DP16KD, 130 MULT18X18D, 34 IDDRX2F, 34 DELAYF, 38 IDDRX1F, 65 ODDRX1F, 32 TRELLIS_IO, 2 EHXPLLL |
| Verilator build | 4,629 s: 554 s to convert, 4,008 s of C++ on 3 threads, 4.6 GB |
| Simulation | 559 s for 1,500 us, STATUS showing both ADCs aligned at 1,146 us |
| Records | 173 of 173 equal to the model, none missing |
| Counters | every counter of both blocks equal to the model |

These are the records, counters and latency of the RTL run of the same
case ("Top-level testbench", section "Results").

Most of the build time goes to one C++ unit, because Verilator groups the
generated code into as many units as it has build threads. Verilator
itself takes 9 minutes.

## Not checked

Only `normal` ran on the netlist. The cells have no delays, so the test
shows the logic of the netlist and not its timing, and the netlist is the
one of the short parameters, not the one that place and route takes.
