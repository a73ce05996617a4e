# Sync and clock monitor units out of context

The marker check, the sync and monitor registers and the clock monitors were
placed and routed alone with `make ooc UNIT=<module> FREQ=<MHz>` (seed 1,
`--placer static`), which constrains every clock of the unit to `FREQ`. The
target is the unit's own clock with about a third of margin.

## Marker check

The first run of `sync_check` at 100 MHz met timing by 2.5 %. The critical
path ran from the expected-marker register through the 48-bit subtraction
`local_time - expected` and its compare into the catch-up decision:

    ref_clk: Source expected_TRELLIS_FF_Q_14.Q -> 48-bit CCU2C chain
        -> catching_up / expected next state, 9.75 ns

The window test and the distance to the expected marker now come from
registers (doc/clocks.rst, section "Marker check"). The model follows the one
change that this makes visible inside the unit, catching up in every second
cycle, and the committed unit vectors did not change.

| Unit | Clock | Target MHz | Fmax MHz | LUT4 | FF | CCU2C |
|---|---|---|---|---|---|---|
| sync_check, first run | ref_clk | 100 | 102.5 | 258 | 238 | 245 |
| sync_check, registered decisions | ref_clk | 100 | 162.2 | 266 | 243 | 248 |
| sync_registers | link_clk | 125 | 163.8 | 341 | 617 | 34 |
| sync_registers | ref_clk | 100 | 212.0 | | | |
| monitor_registers | link_clk | 125 | 282.6 | 143 | 315 | 0 |
| monitor_registers | osc_clk | 62 | 411.2 | | | |
| clock_monitor | osc_clk | 62 | 162.2 | 227 | 451 | 193 |
| clock_monitor | each watched clock | 300 | 711.2 to 754.2 | | | |

`sync_registers` ran at 125 MHz for both of its clocks. `clock_monitor` ran
at 300 MHz for every clock, so its osc_clk result is reported as a failure
by nextpnr and by `make ooc`, although 162 MHz is well above the 62 MHz of
the oscillator. The figures above are the last values that nextpnr printed.

The routed crossings of `sync_registers` were 1.12 ns (link_clk to ref_clk)
and 1.11 ns (back), and those of `monitor_registers` 0.94 and 1.33 ns, all
against a bound of 8 ns from `scripts/clock_report.py`.

## Clock pins as fabric clocks

The monitor clocks small counters from the reference and ADC bit clock pins.
Before that was built, two trial designs, kept outside the repository,
checked that nextpnr accepts it: a 4-bit counter on the ADC A bit clock pin
(P6) beside its ECLKSYNCB, CLKDIVF and an IDDRX2F, and one on the reference
pin (AD32) beside the main PLL input. Both placed and routed on the first
try and met 300 and 100 MHz (735.8 and 768.6 MHz).

One full-size run with the monitor (`make pnr SEED=1`, netlist of the tree
at commit eda6d57) placed the whole design, and nextpnr's estimate after
placement gave the pin counters 882.6 MHz (ADC A bit clock), 724.1 MHz (ADC B
bit clock) and 591.4 MHz (reference) against 300 and 100 MHz. The same
estimate put ref_clk at 72.6, proc_clk at 42.2 and link_clk at 31.0 MHz,
which are not routed figures. Routing was stopped by hand after 16 iterations
with 3,613 wires still overused, about 110 minutes into the run, so the
design with the monitor has no routed timing yet.

Not checked: hold, which nextpnr-ecp5 does not report, and the other seeds.
