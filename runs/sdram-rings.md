# SDRAM rings: unit timing and the first top-level runs

## Unit timing

`sdram_ring` (the link side of the rings, the ref_clk command side, the
SDRAM controller, both ring FIFOs and the slot memories, without the I/O
cells) was run with `make ooc UNIT=sdram_ring FREQ=167` (Yosys
`synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context --placer static`,
every clock at 167 MHz). The first run, on commit b86e94e, reached 62.5 MHz
in link_clk and 94.1 MHz in ref_clk on seed 1. The worst link_clk path ran
from the FIFO port states through the flush, every routing and read
decision and the command FIFO write into the stored count:

    Info:  routing  0.71  1.11 Net command_fifo.write_state[0]
    Info:  logic    0.18  3.27 Source outbound.flush_LUT4_Z.F
    Info:  logic    0.18  9.44 Source command_fifo.write_fire_LUT4_Z_D_LUT4_Z.F
    Info:  ...             Sink outbound.stored_zero_TRELLIS_FF_Q.DI

Each following commit cut the path that the run before it reported, and
was run on seed 1:

| Commit | Change | link_clk MHz | ref_clk MHz |
|---|---|---|---|
| b86e94e | first run | 62.5 | 94.1 |
| ea5d959 | flush a cycle late, command register in front of the FIFO, head register on the ref_clk side | 103.8 | 95.5 |
| 06f1b4a | zero flag of the stored count stepped, no port state in the ref_clk decisions | 110.1 | 112.9 |
| 767b0db | room judged a cycle late | 105.6 | 107.9 |
| ae7b6a1 | command register loaded only when empty | 112.1 | 111.1 |
| 7687dfc | completions registered | 117.5 | 116.4 |
| 295cec9 | unread flags stepped | 115.4 | 100.1 |
| 8838a06 | snapshot commands in alternate cycles after a quiet record cycle | 126.5 | 104.7 |

The spread between neighbouring rows is partly placement: the ref_clk
logic did not change after 7687dfc. On seed 2, commit 295cec9 gave
113.0 MHz in link_clk and 106.7 MHz in ref_clk, and commit 8838a06
125.6 MHz and 117.8 MHz.

Commit 8838a06 meets 125 MHz in link_clk and 100 MHz in ref_clk on both
seeds, but without the third of slack that the other units were given.
The worst link_clk path now runs from a registered completion through the
read pointer wrap. Seeds 3 and 4 were not run.

Resources of commit 8838a06: 1,562 LUT4, 410 CCU2C, 33 TRELLIS_DPR16X4,
1,317 TRELLIS_FF, 3 DP16KD.

## Top-level runs

The `normal` and `pause` cases of `tb/top/run.py` ran on commit d2aede0
with the SDRAM model connected. Both failed: the model reported setup
violations 1 ns before every SDRAM clock edge (341 in `normal`, 1,711 in
`pause`), and in `pause` the frames read back from the ring were wrong
(frame type 0xa4, 32,550 error symbols). The model delayed its clock by
5.3 ns with a non-blocking assignment, more than half a period, and
Verilator lost edges on it. Commit 32cc6c7 takes the pins without a delay
and delays the read data by the round trip instead. On commit b86e94e
both cases passed, `pause` with 105 records counted as output drops at a
ring of 8 frames and STATUS 0x000000df (SDRAM ready).

The same two cases passed again on commit be276b0 (RTL of 295cec9) and on
commit 23bcb8d (RTL of 8838a06), with the same counters: in `pause` block A
lost 60 and block B 45 records at the full ring, and DROPS_OUTPUT equals
the records missing on the wire.

After merging main (commit 0d4eae3), the cases `pause`, `reset_ref`,
`reset_link_paused` and `reset_proc_paused` passed, and so did `snapshot`
(17 snapshot frames through the snapshot ring, each checked against the
ADC samples) and `ring_loss`. Malformed snapshot frames read back from the
ring, starting with 0xA4 to 0xA6, had been seen before in the `snapshot`
case. They have the pattern that the SDRAM model drives outside a valid
read window, which is what the model's lost clock edges produced before
commit 32cc6c7.

On commit 23bcb8d `tb/unit/sdram/run.sh` passed (controller bench 41
checks, nine planted faults each caught by its violation, ring bench 36,126
checks, two planted bench faults caught), and `tb/unit/link/run.sh`
passed with 1,787 checks.

Not run: the other top-level cases, `make test` as a whole, place and
route of the whole design with the rings.

## A third of slack

The rule for a unit alone is about a third of slack over its clock, so
`sdram_ring` must reach 167 MHz in link_clk (125 MHz) and 133 MHz in
ref_clk (100 MHz). Every run below used the steps of `make ooc
UNIT=sdram_ring FREQ=167` with every clock at 167 MHz. Each netlist was
synthesized once and placed and routed on seeds 1 and 2 side by side
(the target writes a single folder, so the same nextpnr-ecp5 command was
run with `--seed 1` and `--seed 2` into two). Rows without a commit were
working-tree states on the way to the commit below them, and their changes
are part of it.

| Commit | Change | link_clk seed 1 | link_clk seed 2 | ref_clk seed 1 | ref_clk seed 2 |
|---|---|---|---|---|---|
| 142e738 | start, the ring RTL of 8838a06 | 126.5 | 125.6 | 104.7 | 117.8 |
| (not committed) | span of a stored frame registered with its completion or descriptor, pointers wrapped by two adders side by side, used-word changes and drops registered, record sums split into written and taken; controller request register with the row hit found on the way in; port head loaded only when empty | 131.2 | 138.4 | 154.2 | 158.9 |
| (not committed) | frames towards the MAC parsed a cycle behind the bytes; command kinds decoded as the head loads, reads counted down | 155.6 | 144.9 | 153.3 | 154.0 |
| 5ace765 | flush a register; stored and unread counts stepped a cycle late behind exact flags; one flag per SDRAM command and registered wait flags; reads in flight counted a cycle late | 158.8 | 172.4 | 148.5 | 169.4 |
| (not committed) | two request registers in the controller behind a registered ready; descriptor filled a cycle after the last byte | 147.2 | 156.0 | 144.4 | 154.5 |
| 914fc53 | port requests leave through a register; ring command an OR of its five exclusive sources; slot reader's last-byte flag registered | 189.0 | 180.0 | 203.8 | 215.9 |
| 6d37a21 | controller's registered ready low during ref_rst | 189.0 | 180.0 | 203.8 | 215.9 |
| e51d82f | SDRAM ready passed out as seen in link_clk | 181.5 | 170.2 | 180.1 | 195.6 |

At the start the worst link_clk path ran from a registered completion
through the frame length, the read pointer sum, the wrap compare and its
subtraction (7.90 ns on seed 1), and on seed 2 from the port state through
`frame_ready`, the intake parser and the drop sum (7.96 ns). The worst
ref_clk path ran from the head register through the port's request
multiplexer, the controller's row comparison and its command into the row
registers (9.55 ns on seed 1):

    clk-to-q  0.40   0.40 port.head_valid_TRELLIS_FF_Q.Q
    ...
    setup     0.00   9.55 controller.open_bank_TRELLIS_FF_Q.CE
    2.19 ns logic, 7.36 ns routing

Most steps took a carry chain or a comparison out from behind a decision.
After 5ace765 the ref_clk misses on seed 1 were the handshake itself: the
controller's issue decision reached the port's address enables through
`request_ready` (6.74 ns). The two request registers alone did not help,
because the port's request multiplexer then drove the registered ready's
accept term and the row comparison (6.93 ns and 6.47 ns in the row after
5ace765). With the port's own output register (914fc53) no ref_clk path
crosses between the port and the controller in one cycle. In link_clk the
last misses were the chain from the command register state through the
turn and read decisions into the command multiplexer (6.79 ns), which the
OR of exclusive sources shortens.

The worst paths of 914fc53 are 5.55 ns in link_clk on seed 2 (the flush
through the close decision into the intake state, mostly routing) and
4.91 ns in ref_clk on seed 1 (port state into the address enables):

    clk-to-q  0.40   0.40 outbound.flush_TRELLIS_FF_Q.Q
    ...
    setup     0.00   5.55 outbound.intake_TRELLIS_FF_Q_1.DI
    1.29 ns logic, 4.26 ns routing

Resources of 914fc53: 1,529 LUT4, 512 CCU2C, 33 TRELLIS_DPR16X4, 1,896
TRELLIS_FF and 3 DP16KD (1,562, 410, 33, 1,317 and 3 at the start). The
added flip-flops are the span and wrap registers, the split record sums,
the drop pipeline and the second request register.

Latency. Completions, drops and the counts reach their registers one or two
link_clk cycles later, and a ring write's used words are counted two cycles
after it closes, for which the room for two of the longest frames still
holds. The frame count meets the ring's frame limit two cycles late, one
more than before. Each SDRAM request waits one cycle in the port's
register and at least one in the controller's. At the ports of
`sdram_ring` this shows only as later SDRAM commands, drop reports and
RING_FRAMES values, none of which the specification times to the cycle.
The route flag, the order of frames and the running count are unchanged.
A drain of 150 frames took 879.0 us in the ring bench on 914fc53 against
878.9 us on 5ace765, 98.3 % of the link in both.

`tb/unit/sdram/run.sh` passed on 5ace765 (controller bench 41 checks,
nine planted faults each caught by its violation, ring bench 36,314
checks, both planted bench faults caught), on 914fc53 and on 6d37a21 (ring
bench 36,493 checks, the rest the same). `tb/unit/link/run.sh` passed with
1,787 checks on all three, and `run.sh faults` caught all six planted
faults.

The new pointer arithmetic is only exercised where a ring wraps. A monitor
added to a copy of the ring bench for one run on 6d37a21, and not kept,
counted two wraps of the write and the read pointer of each ring without a
flush, in a run whose content checks all passed.

The short top-level cases that use the ring passed on d72350d (the rings of
914fc53 and the register engine's input register), with `python3
tb/top/run.py --build-dir build/tb_top --jobs 3 --cases normal pause
reset_ref reset_link_paused reset_proc_paused`: 37, 30, 27, 29 and 27
checks. In `pause` the ring of 8 frames overflowed as before, and block A
lost 60 and block B 45 records, each counted in DROPS_OUTPUT.

The cases of `make test-top-units` ran on 6d37a21 with `python3
tb/top/run.py --build-dir build/tb_top --units --jobs 3` (the target runs
two at a time). Twelve passed: `sync_lost`, `rejoin`, `snapshot`,
`histograms`, `clocks`, `ring_loss`, `unit_checks` and five replays. The
three known failures failed as listed in the README, because their case
definitions name `replay_frame`, which none of their steps calls. Every
check that ran in them passed (`replay_count_at_sdram_read_loss` 33,
`replay_loss_by_level` 33, `replay_take_during_flush` 38). `make test` as
a whole, the other short cases and place and route of the whole design
were not run.

On 6d37a21 `make test-crossings` failed: the SDRAM ready level was
synchronized both in the ring and in the register file, Yosys merged the
two identical chains and now kept the register file's name, and that
crossing was not in the table (`FAIL ref_clk -> link_clk into
link.registers.unit_status_sync`). The commits from 5ace765 on are
therefore not clean for CI. e51d82f passes the level that the ring has seen
on to the register file, so it crosses once, and `make test-crossings`
passes there (3,891 endpoint bits in 147 groups, each named by one of 101
rows). On e51d82f `make lint` is clean and the SDRAM and link benches pass
with all their planted faults. The extra output moved the placement: the
worst paths are 5.88 ns in link_clk on seed 2 (the flush into the command
register enables) and 5.55 ns in ref_clk on seed 1 (SDRAM ready into the
port's address enables), and the unit takes 1,539 LUT4. The top-level
cases were not run again on e51d82f.

Seeds 3 and 4 were not run.

## The stored flag expanded on its own value

In full-size run 21 the limiting link_clk path was a loop of the record
ring: the flag that the ring holds no frame decides the route of a frame,
the route decides whether a ring write starts, and the write clears the
flag in the same cycle (8.70 ns, runs/full-run-21.md). The flag now takes
its next state from the write worked out for both of its values
(`write_if_zero`, `write_if_some`), picked by the flag in the last step,
and bit 8 of STATUS comes from a second register with the same next state
and the `keep` attribute, so that the register file does not pull the flag
away from the route logic. The behaviour is cycle for cycle the same. A
simulation assertion compares the expanded write with `start_record_write`
in every cycle outside reset.

On the tree of this change: `tb/unit/sdram/run.sh` passed (controller
bench 41 checks, nine planted faults caught, ring bench 36,450 checks with
every outbound case at every delay of its sweep, both planted bench faults
caught) and `tb/unit/link/run.sh` passed (1,788 checks), with no assertion
message. The assertion was seen to fail once: on a copy whose
`write_if_zero` lacked the pause term, the ring bench stopped with
`outbound_ring: the expanded ring write differs from the route decision`
and printed no summary line, which the script counts as a failure. A
first planted copy, whose `write_if_some` lacked the `bypass_offered`
term, passed every check with no assertion message: a bypass offer is made
only while the ring holds no frame, and no write can start in the cycle
after it, so that term never decides.

`make ooc UNIT=sdram_ring FREQ=167`, seeds 1 and 2, one after the other:

| Seed | link_clk MHz | ref_clk MHz | Worst link_clk path |
|---|---|---|---|
| 1 | 178.3 | 183.6 | 5.61 ns, `ring_up` into the command register |
| 2 | 179.9 | 203.0 | 5.56 ns, the port state into the used-words step |

Both clocks of both seeds are more than a third above 125 and 100 MHz.
Seeds 3 and 4 were not run.
