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
