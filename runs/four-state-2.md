# Four-state run 2: every watched signal known after reset

Run 1 (runs/four-state-1.md) found `sdram_dq` unknown from 20 ns after the
ref_clk reset until the first SDRAM write, because the write data register
of the SDRAM controller had neither a reset nor an initial value while the
controller drives the bus whenever no read is pending. Commit b216eac
clears the register in the ref_clk reset.

The time base now toggles one copy of the ADC clock for each ADC, so the
planted fault of the four-state run, which took the reset off the single
ADC clock register, no longer matched the source and the run failed on
it. Commit 9eff545 takes the reset off both toggles instead.

`make four-state` (200 us, design and planted copy side by side) on commit
9eff545:

    xcheck: if_semantics: 8943 statement multiplexers take the else branch on an
    unknown condition, 1312 ?: operators kept, 16 indexed writes ignore an unknown index
    (8944 in the planted copy)
    design: PASS, 86 of 86 checks passed
    planted: PASS, planted fault caught by adc_a_sample_clk_p adc_b_sample_clk_p
    2 passed, 0 failed

| Run | Checks | Result | Wall time |
|---|---|---|---|
| design | 86 of 86 (83 watched signals and 3 responses) | pass | 670 s |
| planted | both sample clock pins unknown from 20.70 us | caught | 535 s |

Every domain left reset as in run 1, including the second link_clk reset
that the clock monitor holds while the PHY clock is stopped. The stimulus
still moves no event, so the chain handshakes are seen only at their reset
values (runs/four-state-1.md, "Not covered").
