# Four-state run 5: the RTL of commit c15d39a

The RTL of c15d39a clears the ADC clock toggle asynchronously, hands
CAPTURE_LATENCY to ref_clk with a request and acknowledge, counts received
frames through backlogs, masks stale STATUS bits while proc_clk is held, and
adds register stages in the snapshot source, the sync slave and the
normalization. `make four-state` (200 us, design and planted copy side by
side) ran on it twice while the long runs, the netlist smoke test and the
coverage runs shared the machine.

The first run, on c15d39a itself, passed the design with 86 of 86 checks
but failed the target with `missed: planted`. The planted copy takes the
reset out of the ADC clock toggle by replacing its text, and with the
asynchronous reset the old replacement left `always_ff @(posedge ref_clk or
posedge ref_rst)` without a reset branch, which read_slang refused:

    xcheck: Yosys failed: ['ERROR: Design elaboration failed; see full log for details']
    missed: planted

Commit aa04ea5 replaces the whole block, sensitivity list included, with a
toggle on ref_clk alone. The second run passed:

    xcheck: if_semantics: 8838 statement multiplexers take the else branch on an
    unknown condition, 1544 ?: operators kept, 16 indexed writes ignore an unknown index
    design: PASS, 86 of 86 checks passed
    planted: adc_a_sample_clk_p FAIL 35860 of 35860 samples unknown, first at 20.700 us
    planted: PASS, planted fault caught by adc_a_sample_clk_p adc_b_sample_clk_p
    2 passed, 0 failed

| Run | Checks | Result | Simulation time |
|---|---|---|---|
| design | 86 of 86 (83 watched signals and 3 responses) | pass | 225 s |
| planted | both sample clock pins unknown from 20.70 us | caught | 158 s |

The whole target took 230 s. The stimulus still moves no event, so the
chain handshakes are seen only at their reset values (runs/four-state-1.md).
