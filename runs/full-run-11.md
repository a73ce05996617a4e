# Full-size run 11: the link band, stalled in HeAP

Run 10 left proc_clk and link_clk near 45 MHz after placement, with the
link spread between the RGMII pins at the top edge and the SDRAM pins at the
bottom. Before this run, two placements of the netlist of commit 88bfa95
were made without routing (`--no-route`) to see whether the floorplan or the
logic was at fault. The static placer without any region estimated proc_clk
57.8, link_clk 45.3 and ref_clk 81.8 MHz, so the link is slow with or
without the block regions. A report written with `--no-route` holds no
critical path, so no path was read from these two runs.

Commit 142e738 therefore gave the link and the units on the register
extension bus a band of their own along the bottom edge (rows 75 to 93),
beside both SDRAM banks, moved the blocks above it, and carried RGMII
transmit and receive across the die in two register stages each. The
capture strips were narrowed to six columns so that each block rectangle
held its multipliers without the sites under the strip, and the
normalization products moved into the DSP registers.

The netlist of commit 142e738 was placed on seeds 1, 2 and 3 with this
floorplan, and a variant with the band from row 70 on seed 1. None of the
four left the first HeAP iteration within 17 minutes. The same placement
with the default attempt limit stopped at once:

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1605$CCU2_COMB0'
    of type 'TRELLIS_COMB' after 10001 attempts

A pre-placement script that followed the carry nets from this cell found a
chain of 52 carry halves (the capture tag conversion), all in capture_a. A
carry chain runs to the right at eight halves a tile, so it needs seven
tiles, and the strip had six. With the attempt limit lifted
(`--placer-heap-cell-placement-timeout 0`) HeAP searched for a site for
ever.

## Fix

Commit 2950575 makes the strips eight columns wide again, gives block A the
two multiplier columns beside its strip, starts the link band at row 70
(the variant, which leaves the band 69 % full of LUTs instead of 84 %), and
makes `flow/floorplan.py` fail before placement on any carry chain wider
than its region. Run on the six-column strip, the check prints

    floorplan: FAIL capture_a: carry chain of 52 cells from $nextpnr_CCU2C_1617$CCU2_COMB0
    needs 7 tiles across, the region has 6

`flow/pnr.sh` now raises the attempt limit to 200,000 instead of lifting
it, so that a cell which can never be placed fails the run.

## Not run

No seed of this run was placed, routed or timed.
