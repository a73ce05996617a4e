# Four-state run 3: the RTL of the timing work

The RTL changed after run 2 in the link paths, the reset of the small
flip-flop groups (a synthesis step, which the four-state run does not use),
the registered frame start and the registered full-frame comparison. The
four-state run was repeated on commit fa92e58, whose RTL is that of
0179d39, with the same command as run 2, `make four-state` (200 us, design
and planted copy side by side), while six nextpnr runs and the coverage
runs shared the machine.

    xcheck: if_semantics: 8966 statement multiplexers take the else branch on an
    unknown condition, 1559 ?: operators kept, 16 indexed writes ignore an unknown index
    (8965 in the planted copy)
    design: PASS, 86 of 86 checks passed
    planted: PASS, planted fault caught by adc_a_sample_clk_p adc_b_sample_clk_p
    2 passed, 0 failed

| Run | Checks | Result | Wall time |
|---|---|---|---|
| design | 86 of 86 (83 watched signals and 3 responses) | pass | 553 s |
| planted | both sample clock pins unknown from 20.70 us | caught | 454 s |

Every domain left reset at the times of run 2. The stimulus still moves no
event, so the chain handshakes are seen only at their reset values
(runs/four-state-1.md, "Not covered").
