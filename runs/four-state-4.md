# Four-state run 4: the RTL of commit 7c7d8b1

Commit 7c7d8b1 expands the outbound ring's stored flag on its own value,
adds a copy of it for the status bit, and gives the proc_clk side of each
capture a reset copy of its own. The four-state run was repeated on commit
c2e5c1e, whose RTL is that of 7c7d8b1, with the same command as run 3,
`make four-state` (200 us, design and planted copy side by side), while
the last seed of full-size run 22, the coverage runs, the long runs and
the netlist smoke test shared the machine.

    xcheck: if_semantics: 8899 statement multiplexers take the else branch on an
    unknown condition, 1559 ?: operators kept, 16 indexed writes ignore an unknown index
    (8898 in the planted copy)
    design: PASS, 86 of 86 checks passed
    planted: PASS, planted fault caught by adc_a_sample_clk_p adc_b_sample_clk_p
    2 passed, 0 failed

| Run | Checks | Result | Simulation time |
|---|---|---|---|
| design | 86 of 86 (83 watched signals and 3 responses) | pass | 353 s |
| planted | both sample clock pins unknown from 20.70 us | caught | 280 s |

The whole target took 359 s. The count of statement multiplexers fell from
8,966 in run 3 to 8,899; the reason was not looked into. The stimulus still
moves no event, so the chain handshakes are seen only at their reset values
(runs/four-state-1.md, "Not covered").
