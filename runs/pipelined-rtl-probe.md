# Full-size probe of the pipelined RTL

The whole design was synthesized at commit ceb2260 (`make synth`: 44,534
flip-flops, 20,359 LUT4, 6,197 CCU2C, 62 DP16KD, 130 MULT18X18D) and placed
and routed once with `flow/pnr.sh` on seed 1, with the flow of the second
full-size run and no floorplan. The run was made to see which long nets
were left after the unit pipelining, not to close timing. A seed 2 run was
stopped during placement to stay within the core budget. Hold was not
checked, because nextpnr-ecp5 does not report it.

| Clock | Target MHz | Run 2, seed 1 | This run, seed 1 |
|---|---|---|---|
| proc_clk | 125 | 81.1 | 89.1 |
| link_clk | 125 | 107.2 | 100.3 |
| ADC A gearing | 150 | 148.2 | 168.0 |
| ADC B gearing | 150 | 148.2 | 141.4 |
| ref_clk | 100 | 180.7 | 154.6 |
| rgmii_rxc | 125 | 179.1 | 140.8 |

None of the paths that the pipelining addressed is among the worst. Without
a floorplan the placer still spread each chain over the die, and the worst
paths were these:

    proc_clk 11.23 ns: chain[0].network.layer_1.rst (56,71)
        -> routing 4.43 ns -> chain[0].network.pop LUT (92,26)
        -> routing 5.06 ns -> chain[0].network.reserved (27,72)
    link_clk 9.97 ns: link.receiver.queue_last (64,17)
        -> routing 2.41 ns -> link.engine.body_final LUTs -> body_final (56,12)
    ADC B gearing 7.07 ns: chain[1].capture.align.strobe_late LUTs
        (101,36) -> (90,39) -> (86,26)

The proc_clk path is the array's output handshake: the pop term, from
`out_valid` and the energy stage's `in_ready`, fed the output FIFO counters
and the frame reservation count. It was fixed after this run by applying a
pop one cycle later from a register, so that `out_ready` reaches only that
register. The link_clk path lies in the register engine's request parsing,
which the unit runs also show, and the gearing path in the alignment state
machine. Both are left to the floorplan or to later work.
