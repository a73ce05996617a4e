# Full-size run 7: every clock but proc_clk and link_clk met

The netlist of commit 97e2b73 (the RTL of run 6) was placed with the
floorplan of commit 702aa6f on seeds 3 and 4: the four rectangles, clusters
that feed both blocks left free, misnamed high-fanout registers left free
(the proc_clk and ref_clk resets and two others) and the link reset region
of run 6. Seed 3 stalled in the annealing refinement like run 6 and was
stopped. Seed 4 routed (HeAP 1,385 s, refinement 1,643 s, router2 553 s on a
shared machine) and missed proc_clk and link_clk, so no bitstream was
packed. No hold violation line and no related-clock check was reported, and
every crossing path that nextpnr reported stayed below its bound and ended
in an instance that `flow/crossings.csv` names.

## Before and after

| Clock | Target MHz | Run 4, seed 1 | Run 5, seed 2 | Run 7, seed 4 |
|---|---|---|---|---|
| proc_clk | 125 | 108.3 | 103.8 | 112.7 |
| link_clk | 125 | 120.7 | 105.8 | 108.5 |
| ADC A gearing | 150 | 107.7 | 96.7 | 160.1 |
| ADC B gearing | 150 | 150.0 | 146.6 | 172.0 |
| ref_clk | 100 | 107.1 | 102.4 | 131.1 |
| rgmii_rxc | 125 | 167.2 | 153.8 | 185.8 |
| osc_clk | 62 | 92.5 | 140.0 | 97.4 |

Both gearing clocks and ref_clk now meet their targets with margin, because
no capture or tag register is held on the wrong side of the die any more.

## Cause of the two misses

    proc_clk 8.87 ns: chain[1].prepare.normalize.m1_integral_TRELLIS_FF_Q_10 (92, 83)
        -> routing 2.51 ns -> m1_gain_MULT18X18D (92, 58) -> logic 3.07 ns
        -> routing 2.90 ns -> chain[1].prepare.normalize.m2_product_TRELLIS_FF_Q_13 (92, 86)
    link_clk 9.22 ns: clocks.link_reset_sync.rst_TRELLIS_FF_Q (71, 15)
        -> routing 8.53 ns -> link.registers.field_late_enable_TRELLIS_FF_Q_29 (61, 77)

The gain multiplier of the normalization uses neither its input nor its
output registers, so the 3.07 ns of the multiplier and the routing to and
from it form one path. The multiplier sites end at row 58, and the placer
put the normalization's registers 25 to 28 rows below, in the part of the
block region that has no multipliers. The next floorplan trial limits the
block regions to rows 2 to 72. The fix that does not depend on placement is
in the RTL: register the multiplier's inputs and product inside the
MULT18X18D.

The link reset now starts under the RGMII pins, where the link reset region
held it, but the held settings and field registers of the register file
that it resets are spread over the die towards the chains that read them.
A reset copy per group of registers, or no reset on registers that the
settings copy rewrites anyway, is the RTL fix. No flow setting shortens a
net whose loads are spread by their own connections.

## Placement

`full-run-7-placement.png` shows seed 4 before routing: green block_a, blue
block_b, orange capture_a, purple capture_b, pink the link (no region), grey
I/O cells and I/O logic, yellow clock cells, white the region outlines, and
red, cyan, magenta, lime, teal and lavender the cells left free (top-level
registers, `chain[0]` and `chain[1]` cells, clocking, time base, time
crossing).

## Not checked

Seed 3 did not finish. Only one seed routed, so this run says nothing about
the spread between seeds.
