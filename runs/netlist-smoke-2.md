# Netlist smoke test 2: the normal case on the netlist with the resets as logic

Commit 04be47f turns the synchronous reset of every group of fewer than 256
flip-flops into logic before Yosys maps the flip-flops (doc/floorplan.rst,
section "Control sets"), in `flow/synth.ys` and in `flow/netlist.ys` alike.
The smoke test was run once from the tree of that commit:

    make smoke-netlist PYTHON=build/venv/bin/python

`make netlist` synthesized the whole design with the parameters of the short
cases, and `tb/top/run.py --netlist` built the top-level testbench on
`build/netlist/courante.v` and ran the `normal` case ("Top-level testbench",
section "Netlist smoke test"). The machine ran ten to fourteen nextpnr runs
and the top-level cases at the same time, so the times below are long.

## Result

    srst_unmap: 9134 flip-flops with a synchronous reset in 274 groups; 5405 in
    11 groups of 256 or more keep the LSR input, 3729 in 263 groups get the
    reset as logic
    build: done in 4660 s
    normal: block A counters (module/model): TRIGGERS 262/262 RECORDS 84/84
    PILEUPS 147/147 DROPS_COARSE 26/26 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: block B counters (module/model): TRIGGERS 234/234 RECORDS 89/89
    PILEUPS 115/115 DROPS_COARSE 25/25 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: latency of 173 records: mean 14.25 us, max 21.11 us, 0 exempt after a pause
    normal: 38 record frames, 84 + 89 records, 0 + 0 missing, 0 + 0 unchecked
    normal: 37 checks passed, 0 failed at 1500.223 us
    normal: PASS in 677 s

| Stage | Figure |
|---|---|
| Netlist | 99,885 cells: 30,046 LUT4, 8,304 CCU2C, 60,312 TRELLIS_FF, 763 TRELLIS_DPR16X4, 119 DP16KD, 130 MULT18X18D |
| Verilator build | 4,660 s, 584 s of it to convert |
| Simulation | 677 s for 1,500 us |
| Records | 173 of 173 equal to the model, none missing |
| Counters | every counter of both blocks equal to the model |

The mean latency is 70 ns longer than in runs/netlist-smoke-1.md (14.25
against 14.18 us), whose netlist came from the RTL of commit c84820b; the
RTL has changed since (README, "Status"), and the RTL run of this commit's
`normal` case was not compared. Records and counters are equal to the model
in both.

## Not checked

Only `normal` ran on the netlist. The cells have no delays, so the test
shows the logic of the netlist and not its timing. The netlist is the one
of the short parameters, not the one that place and route takes, and the
frame start registered in the arbiter (commit 9c1a262) came after it.
