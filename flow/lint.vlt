`verilator_config
// Lint waivers

// Device cell models are behavioural and outside the lint
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// Unused outputs of device cells and FIFOs are left open on purpose
lint_off -rule PINCONNECTEMPTY

// The module is named clock_reset because clocking is a keyword
lint_off -rule DECLFILENAME -file "*rtl/clocking.sv"

// Power-up values on registers are intended, the device loads them at
// configuration
lint_off -rule PROCASSINIT

// Domain resets assert at once and release on their own clock, so they may
// drive both asynchronous and synchronous resets
lint_off -rule SYNCASYNCNET

// Not every unit uses every shared constant
lint_off -rule UNUSEDPARAM -file "*rtl/courante_pkg.sv"

// The linter does not read attributes, so a parameter that only sets ram_style
// looks unused
lint_off -rule UNUSEDPARAM -file "*rtl/nn_buffer.sv" -match "*'EBR'*"
