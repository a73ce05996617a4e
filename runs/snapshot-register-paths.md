# Snapshot read path and register extension registers

In run 12 (netlist of commit b1f5561, floorplan of commit 2950575) the
placer's estimate gave link_clk and proc_clk about 44 MHz.
`scripts/placed_paths.py` on the seed 3 placement put the snapshot ring
read first on link_clk, and several paths of the register extension and the
histograms close behind:

    28.71  link_clk   snapshots.read_sample -> snapshots.fetched_byte
    18.33  link_clk   link.registers.request_address -> modes.channel_block
    16.70  link_clk   link.registers.request_address -> chain[1].histograms.request
    14.24  proc_clk   chain[0].frontend.event_side -> chain[0].histograms.energy_bin
    13.49  proc_clk   chain[1].snapshot.in_valid -> chain[1].snapshot.filling
    12.73  link_clk   link.ring.outbound -> chain[0].snapshot.taken

The snapshot read started in the link band, added the held start in the
block region, read the LUT RAM there, selected the channel and came back
to the link band to select the block, all in one cycle. The mode registers
decoded the register file address in the cycle of the request, and the
histogram request register carried the name of the histogram's port, so
the floorplan put it and its decode logic in the block regions. Yosys had
merged the snapshot's input valid with the front end's copy and the
snapshot enable of both blocks into one register, which pulled them across
the die.

## Fix

The ring is now read in link_clk registers inside `snapshot_capture`: the
address from the link band, the address plus the held start, the 192-bit
vector and the selected code each take a cycle, and `snapshot_source` takes
the codes of both blocks and the held timestamp into the link band before
any select. The issue fields are delayed to match, and the byte queue grows
to 16 bytes (commit b52540c). The acknowledge leaves through a copy register
(b404947). The extension decoder and `mode_registers` register the request
and its decode, and the histogram request leaves through a copy register
(cc31da8). The histogram takes each event and record into a register before
it works out the bin, and clamps the energy bin without a carry chain
(6fd47fa, 9d0a4d4, 7a17918). On the proc_clk side the snapshot's ring write
enable is registered twice, and its enable, divider and input valid have
local copies that the keep attribute holds apart.

## Units alone

`make ooc UNIT=name FREQ=167`, seed 1, and a second nextpnr run on the same
netlist with `--seed 2`. The "before" runs used the RTL of commit 344fbcc.
A unit alone has its inputs on ports, which nextpnr does not time, so the
before figures leave out every path between units, the ring read among
them.

| Unit | Clock | Before, seed 1 | After, seed 1 | After, seed 2 | Commit |
|---|---|---|---|---|---|
| snapshot_capture | proc_clk | 205.2 | 273.2 | 248.6 | b52540c |
| snapshot_capture | link_clk | no path | 272.6 | 276.4 | b52540c |
| snapshot_source | link_clk | 194.0 | 199.2 | 190.6 | b404947 |
| mode_registers | link_clk | 244.3 | 235.0 | 235.6 | cc31da8 |
| register_extension | link_clk | no path | 1416.4 | 1406.5 | cc31da8 |
| histogram | proc_clk | 189.8 | 192.5 | 195.3 | 7a17918 |

The first histogram change (6fd47fa) reached only 157.2 MHz on seed 1. Its
worst path ran from the new energy register through the shift into the two
carry-chain comparisons of the clamp (6.36 ns). Commit 9d0a4d4 tests the
sign and the bits above the bin instead, which gives the same bin for all
2^23 values, and reached 193.8 MHz. The snapshot_source figure of b52540c
was 179.5 MHz, limited by the header byte select (5.57 ns).

## Whole design, synthesized

The whole design was synthesized with `flow/synth.ys` on commit 7a17918
and, for comparison, on 344fbcc. The top level of both commits leaves the
new `link_clk` port of `snapshot_capture` open, so the 7a17918 synthesis
read a copy of `courante_top.sv` with that one connection added. The same
copy was used for the top-level cases below.

A script kept in the build folder walked every register input of the
snapshot units, the mode registers, the decoder and the histograms back
through LUTs, carry cells and LUT RAM reads, and listed each same-clock path
that passes logic and joins the link region to a block region, with regions
taken from the cell names as `flow/floorplan.py` assigns them. On 344fbcc it
listed 173 such paths, the ring read and the histogram request decode among
them. On 7a17918 two are left, the merge's record valid into the histogram
of each block through one LUT (`link.merger.head_valid ->
chain[*].histograms.position_taken`). That LUT is the gate that forms the
record valid in the top level, outside these units.

`scripts/crossings.py` with `flow/crossings.csv` passes on 344fbcc (3,869
endpoint bits in 148 groups) and fails on 7a17918 (4,347 bits in 148
groups) on three lines:

    FAIL proc_clk -> link_clk into chain[*].snapshot (394 bits,
      chain[0].snapshot.read_address_TRELLIS_FF_Q.DI) is not in the table
    FAIL table row proc_clk -> osc_clk chain[*].capture.sequencer matches no crossing
    FAIL table row ref_clk -> osc_clk chain[*].capture.sequencer matches no crossing

The first is the held start and the ring read, now taken by link_clk
registers beside the ring. It is a handshake crossing like the existing
row for `snapshots`, and a copy of the table with one such row added for
`chain[*].snapshot` removes it. The other two are the rows for the reset
stage that Yosys sometimes names after a LUT in the sequencer. In this
netlist the stage carries the name of its own synchronizer again, so the
rows match nothing. The table itself is not changed in this series.

## Tests

| Test | Commit | Result |
|---|---|---|
| `tb/unit/link/run.sh` and `run.sh faults` | cc31da8 | 1,787 checks pass, all 6 faults caught |
| `tb/unit/weight_sets/run.sh` | cc31da8 | runs to the end, both faults flagged |
| `tb/unit/vectors/run.py --only snapshot`, with `--corrupt-each` | b404947 | 16 items exact, all 4 faults caught |
| `tb/unit/vectors/run.py --only histogram`, with `--corrupt-each` | 7a17918 | 8,223 items exact, all 4 faults caught |
| top-level `normal`, `calibration`, `checks`, `snapshot`, `histograms` | b52540c | all 5 pass |
| the same five cases | 7a17918 | all 5 pass |
| top-level `unit_checks` | 7a17918 | all 12 planted faults caught |

The top-level run on b52540c was built from the working tree just before
that commit, which differed from it only in the alignment of a few lines of
`mode_registers.sv`. It had 9 + 8 snapshots in `snapshot` with every frame
exact, and 36 checks passed in `histograms`. The run on 7a17918 gave the
same figures (`histograms` took 630 s). The link bench does not
reach the decoder or the mode registers, so these are covered only by the
top-level cases. A full-size placement of the new netlist was not run, so
no placed or routed figure for these paths exists yet.
