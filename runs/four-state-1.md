# Four-state run 1: the SDRAM data bus is driven unknown after reset

The four-state run of the top level elaborates the RTL with read_slang,
gives the statement multiplexers the RTL's behaviour for an unknown
condition, and simulates 200 us from power-up in Icarus Verilog 13, on the
design and on the copy with the planted fault ("Top-level testbench",
section "Four-state run"). It was made three times:

    make four-state FOUR_STATE_JOBS=1    (commits 507a812 and c11f2c1)
    make four-state                      (commit b48654f, both runs side by side)

The first run stopped the PHY clock at 70.6 us, before the clock monitor
counted link_clk as present, so the monitor made no hold. Commit c11f2c1
waits for the presence first. Commit b48654f only makes a hanging run
fail, and its run is the one that counts. The RTL is the same in all
three.

## Result

    if_semantics: 8704 statement multiplexers take the else branch on an
    unknown condition, 1249 ?: operators kept, 18 indexed writes ignore an
    unknown index
    design: sdram_dq is xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx (qualifier 1) at 20.720 us,
    0.020 us after its reset ended
    design: FAIL, 85 of 86 checks passed (failed: sdram_dq)
    planted: PASS, planted fault caught by adc_a_sample_clk_p adc_b_sample_clk_p
    1 passed, 1 failed

| Commit | Run | Watches without X | Responses | Second link_clk reset | Wall time | Result |
|---|---|---|---|---|---|---|
| 507a812 | design | 82 of 83 | 3 of 3 | 70.71 to 78.07 us, PLL relock only | 739 s | fail, `sdram_dq` |
| 507a812 | planted | 74 of 83 | 3 of 3 | 70.71 to 78.07 us, PLL relock only | 574 s | pass |
| c11f2c1 | design | 82 of 83 | 3 of 3 | 82.69 to 152.02 us, monitor hold | 645 s | fail, `sdram_dq` |
| c11f2c1 | planted | 74 of 83 | 3 of 3 | 82.69 to 152.02 us, monitor hold | 378 s | pass |
| b48654f | design | 82 of 83 | 3 of 3 | 82.69 to 152.02 us, monitor hold | 515 s | fail, `sdram_dq` |
| b48654f | planted | 74 of 83 | 3 of 3 | 82.69 to 152.02 us, monitor hold | 389 s | pass |

In the runs on c11f2c1 and b48654f every domain left reset: osc_clk at 16.525 us,
link_clk, proc_clk and ref_clk at 20.69 us, both ADC gearing domains at
22.737 us and rx_clk at 66.116 us. The PHY clock stopped at 82.610 us,
once the monitor counted link_clk as present, and link_clk came out of
the monitor's hold at 152.020 us. The empty request after it was answered
at 155.164 us. The fewest samples of any watch were the 22,749 of the
osc_clk signals. Neither ADC had aligned its lanes when the run ended.

A longer run of the design alone on commit c11f2c1,
`tb/xcheck/run.py --end-us 1500 --skip-planted`, took 4,428 s. Both ADCs
aligned their lanes at 1,140.1 and 1,140.2 us, so samples reached both
front ends for the last 360 us, and the result was the same: 85 of 86
checks, only `sdram_dq` unknown (295,856 of 295,860 samples).

In the planted copy the forwarded ADC clocks stay unknown, so the ADC
models never convert and the bit clocks never start. The six SPI pins
then fail as never out of reset, and `sdram_dq` fails as in the design.

## Cause

`dq_out` in `rtl/sdram_controller.sv`, the register written by
`if (command == COMMAND_WRITE) dq_out <= request_wdata;`, has neither a
reset nor an initial value, and `dq_drive` makes the data pins outputs
whenever no read is pending, which is all the time while the controller
idles. The image therefore drives unknown data onto `sdram_dq` from 20 ns
after the ref_clk reset until the first SDRAM write, which this stimulus
never makes. On the device every flop powers up at 0, so the pins carry
zeros, and the part ignores DQ outside a write. The check asks for no
unknown output, so it fails.

## Fix

Not made here, because the RTL is being changed for timing at the same
time. `dq_out` is an output port of the controller (line 41), written in
its own `always_ff` block (lines 276 to 278). An initial value on the port
(`output logic [31:0] dq_out = '0`), or a clear on `ref_rst` in that
block, removes the unknown. The run must pass after that change.

## Not checked

The stimulus leaves acquisition off (CONTROL 0) and loads no weights, so
no event or record moves through the chains, and in 200 us the lanes do
not align, so no sample does either. Beyond the samples of the longer
run, the handshakes of the chains are watched at their reset values only. The rx_clk domain has no signal between top-level units and is
judged only through the three responses.
