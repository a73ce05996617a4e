# Memories with a registered read moved into EBR

Run 13 did not route. Its congestion was worst around block A's front end
and preparation and in the link band, where the outbound `cdc_fifo` halves
sat in LUT RAM, while only 77 of 208 EBR were used. Every memory whose read
is registered, or can be registered without a change that the model sees,
was therefore moved into EBR with `ram_style = "block"`:

| Memory | Size | Read | EBR |
|---|---|---|---|
| `chain[*].capture.vectors.memory` | 16 x 192 | `cdc_fifo` EBR form, proc_clk | 6 each |
| `chain[*].snapshot.ring` | 32 x 192 | link_clk, EBR register then one fabric register | 6 each |
| `link.outbound[*].half.memory` | 16 x 256 and 16 x 257 | `cdc_fifo` EBR form, link_clk | 8 each |
| `chain[*].network.buffer_3` | 64 x 16 | layer 4 activation register merged into the EBR | 1 each |

The EBR form of `cdc_fifo` reads at the pointer that the coming read edge
loads, so `read_data` shows the head entry with no added cycle and the
latency of the clocks document, section "Dual-clock FIFO", holds. The gray
pointer rules are unchanged. An entry is shown only after its write pointer
has crossed, so the read that first shows it is taken at least two read
cycles after the write. The snapshot read keeps its four link_clk cycles,
because the EBR read register takes the place of the old address register.
Every EBR output goes into a register before any logic (the capture output
register, the frame assembler's held word, the layer 4 activation stage and
the snapshot vector register), with one LUT in front of the link accounting
register. The synthesis log shows each of the eight memories as
`forced mapping to block RAM` and no other memory changed its mapping.

The preparation's `fifo_integrals` (72 LUT RAM cells per block) stays in
LUT RAM. It holds two entries and is read asynchronously into the
normalization, so EBR would add a cycle there.

## Resources

Both netlists were made with `make synth`, the one before from commit
abec051 in a separate build folder. The packed figures come from
`nextpnr-ecp5 --pack-only` on each netlist with the committed constraints.

| Cell | abec051 | This change | Change |
|---|---|---|---|
| LUT4 (Yosys) | 27,581 | 27,080 | -501 |
| CCU2C (Yosys) | 8,249 | 8,252 | +3 |
| TRELLIS_FF | 58,802 | 58,760 | -42 |
| TRELLIS_DPR16X4 / TRELLIS_RAMW | 1,208 | 759 | -449 |
| TRELLIS_COMB (packed) | 54,831 (65 %) | 51,646 (61 %) | -3,185 |
| DP16KD | 77 (37 %) | 119 (57 %) | +42 |
| MULT18X18D | 130 | 130 | 0 |

The EBR count stays below the 134 of the architecture's resource plan.

## Units alone

`make ooc UNIT=snapshot_capture FREQ=167 SEED=1` was run on both commits:

| snapshot_capture | abec051 | This change |
|---|---|---|
| link_clk Fmax | 272.6 MHz | 192.2 MHz |
| proc_clk Fmax | 273.2 MHz | 258.5 MHz |
| LUT4, FF, LUT RAM, EBR | 400, 533, 96, 0 | 206, 528, 0, 6 |

The new link_clk limit is the EBR clock-to-output into the vector register,
which is the shortest path that the EBR allows without its output register:

    clk-to-q  4.26  4.26 Source ring.0.3.DOB13
     routing  0.94  5.20 Net ring_vector[139] (60,46) -> (60,44)

`make ooc UNIT=adc_capture` stops in packing, because the DELAYF cells of
the lanes need top-level pins out of context, so the capture FIFO was not
timed alone. `link_engine` and `nn_array` were not timed alone again.

## Checks

These passed on the committed RTL: `make lint`, `tb/unit/cdc_fifo/run.sh`
(ten clock and write-stage cases, each with and without EBR), the capture,
link and nn_array unit benches, the snapshot and network vector benches,
the fifteen short top-level cases of `tb/top/run.py` and the crossing check
of `make test-crossings` on the netlist above (148 groups, every one named).
The crossing check failed on the same netlist with the table of abec051,
which names the old LUT RAM read registers. The `cdc_fifo` bench failed on a
copy that read the EBR at the current pointer and not the next one (10,506
failed checks).

Full-size place and route, the long Verilator runs, coverage, the
four-state run and the netlist smoke test were not run on this change, so
whether the design now routes is still open.
