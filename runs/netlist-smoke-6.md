# Netlist smoke test 6: the netlist of place and route

Until run 5 the smoke test simulated a netlist of its own, synthesized with
the short build's parameters (`PHY_RESET_CYCLES` 4096, 16 training words,
a 2 KB outbound buffer and a record ring limit of 8 frames). That netlist
was never the one that place and route takes. From commit 4ac323a,
`make netlist` runs `make synth` and converts `build/synth/courante.json`
to Verilog, and the bench follows the defaults of `courante_top`: a PHY
reset of 2^20 osc_clk cycles, 64 training words per tap, a 16 KB outbound
buffer and no record ring limit. The short-parameter netlist had no other
use, so its target is gone.

The run was made on commit 3539b8c, whose RTL is that of c15d39a, with

    make smoke-netlist SMOKE_JOBS=2

while the four-state run of the same commit and the work of other branches
shared the machine (load average 7 to 24 on 15 cores).

## Result

    srst_unmap: 9222 flip-flops with a synchronous reset in 272 groups; 5405 in
    11 groups of 256 or more keep the LSR input, 3817 in 261 groups get the
    reset as logic
    netlist: build/netlist/courante.v from build/synth/courante.json, cell counts equal
    build: verilator on the netlist .../netlist/courante.v, whose parameters the
    bench takes as PHY_RESET_CYCLES 1048576, CAPTURE_TRAIN_WORDS 64,
    CAPTURE_SETTLE_WORDS 256, OUTBOUND_BUFFER_LOG2 12, RING_FRAME_LIMIT 16777215
    build: done in 7338 s
    normal: PHY reset of 1048576 osc_clk cycles released at 16913.539 us, first request on RXC edge 3
    normal: STATUS 000000df at 17958.399 us
    normal: block A counters (module/model): TRIGGERS 262/262 RECORDS 84/84
    PILEUPS 147/147 DROPS_COARSE 26/26 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: block B counters (module/model): TRIGGERS 234/234 RECORDS 89/89
    PILEUPS 115/115 DROPS_COARSE 25/25 DROPS_QUEUE 0/0 DROPS_FINE 5/5
    DROPS_RESET 0/0 DROPS_OUTPUT 0/0
    normal: latency of 173 records: mean 14.27 us, max 21.13 us, 0 exempt after a pause
    normal: 38 record frames, 84 + 89 records, 0 + 0 missing, 0 + 0 unchecked
    normal: 39 checks passed, 0 failed at 18312.166 us
    normal: PASS in 5197 s

| Stage | Run 5 (short netlist, RTL of c15d39a) | Run 6 (netlist of place and route, RTL of c15d39a) |
|---|---|---|
| Netlist | 30,403 LUT4, 8,391 CCU2C, 60,848 TRELLIS_FF | 30,424 LUT4, 8,414 CCU2C, 60,881 TRELLIS_FF, 119 DP16KD, 130 MULT18X18D |
| PHY reset | 4,096 cycles, 66 us | 1,048,576 cycles, released at 16,913.5 us |
| Lanes aligned | about 1.1 ms | before the PHY reset ended, STATUS 0xdf at the first read (16,917.5 us) |
| Verilator build | 2,590 s | 7,338 s on 2 jobs (863 s of it verilation) |
| Simulation | 306 s for 1,500 us | 5,197 s for 18,312 us |
| Records | 173 of 173 equal to the model | 173 of 173 equal to the model |
| Counters | every counter equal to the model | every counter equal to the model |
| Latency maximum | 21.13 us | 21.13 us |
| Checks | 38 | 39 (with `phy_reset_length`) |

The whole target took 218.5 minutes: synthesis (6 min 53 s in a separate
`make synth` of the same RTL), the conversion to Verilog (15 s when run
alone), the build and the run. The build took
almost three times as long as in run 5 because it had 2 jobs on a loaded
machine, not because of the netlist.

`phy_reset_length` expects `phy_reset_n` to rise after 1,048,576.5 periods
of the 62 MHz OSCG model, 16,912.53 us. The model rounds its half period to
8,065 ps, so the pin rose at 16,913.54 us, inside the allowed 0.1 %. On the
short RTL build the same check passed at 66.077 us against 66.073 us, and
it failed in the `checks` case, which feeds it a reset half as long (both
on commit 4ac323a, `tb/top/run.py --cases checks normal`).

## The conversion

`build/netlist/courante.v` is written by `read_json` and `write_verilog`
from the JSON file that `make pack` and place and route read. Its `stat`
equals that of synthesis, line for line from `=== courante_top ===` on.
The comparison in `tb/netlist/Makefile.inc` was run by hand on a copy of
the synthesis statistics with one LUT4 fewer, and on a file without
statistics, and failed on both. A `write_verilog` added to a copy of
`flow/synth.ys` gave a JSON file equal byte for byte to that of
`make synth`, so synthesis repeats exactly, but a Verilog file that differs
in 611,990 diff lines. The differences seen are names of nets, because
`read_json` keeps every alias of a net. No structural comparison of the
two Verilog files was made.

`tb/top/run.py` takes the netlist's parameters from the defaults in
`rtl/courante_top.sv`. It stops when `flow/synth.ys` overrides a parameter,
which was tried on a copy of the script with `-G PHY_RESET_CYCLES=4096`.

## Not checked

Only `normal` ran on the netlist. The cells have no delays, so the test
shows the logic of the netlist and not its timing. The netlist of the RTL
changes now in progress elsewhere (the fourth network output, the link
engine fixes and the I/O delay cells) has not been simulated, and the
release must run this target again on its final RTL.
