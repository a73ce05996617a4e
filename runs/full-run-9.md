# Full-size run 9: block regions limited to rows 2 to 72, not routed

Run 7's second proc_clk limit was the normalization multiplier in row 58
with its registers 25 rows lower, in the part of a block region that has no
multiplier sites. This trial placed the netlist of commit 97e2b73 on seed 1
with the floorplan of run 8 changed only in the block rectangles, which end
at row 72 instead of 93 (`FLOORPLAN=build/run9/flow/floorplan.py`, a copy
with the four changed numbers). The block regions then hold 62 % and 67 %
of their flip-flop sites instead of 47 % and 51 %.

HeAP (1,092 s) and the refinement (1,315 s) finished, and the estimate
before routing gave proc_clk 114.5 MHz, where seed 2 of run 8 had 115.3 MHz
before routing, so the shorter regions gained nothing on that clock. Router2
did not converge:

    run 8, seed 2: iter=10 overused=412    iter=20 overused=14
    run 9, seed 1: iter=10 overused=3631   iter=20 overused=2020   iter=31 overused=3528

The denser block regions leave too few routing tracks around the arrays.
The run was stopped at the deadline after 31 router iterations, so it has
no routed timing figures, and the full-height block regions of run 8 stay
in the flow. Registering the multiplier inside the MULT18X18D remains the
fix for that path.
