Clocks and resets
=================

The image has seven clocks of its own and one edge clock and one gearing
clock per ADC. Two PLLs and the on-chip oscillator make them, and
every domain has one synchronized, active-high reset.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Constraint
     - Used by
   * - ref_clk
     - main PLL CLKOP, from ``ref_clk_p``
     - 100 MHz
     - LPF on the pin, derived by nextpnr
     - local time, sync, ADC clock forwarding, tags
   * - proc_clk
     - main PLL CLKOS
     - 125 MHz
     - derived
     - processing chains and merge
   * - sdram_clk
     - main PLL CLKOS2
     - 100 MHz
     - derived
     - SDRAM clock pin only
   * - link_clk
     - link PLL CLKOP, from ``phy_clk``
     - 125 MHz
     - LPF on the pin, derived
     - MAC transmit, frames, registers
   * - link_txc
     - link PLL CLKOS, 90 degrees
     - 125 MHz
     - derived
     - RGMII TXC pin only
   * - rx_clk
     - ``rgmii_rxc``
     - 125 MHz
     - LPF on the pin
     - MAC receive
   * - osc_clk
     - OSCG, DIV 5
     - about 62 MHz
     - derived
     - reset sequencing, clock monitors, ADC training and SPI
   * - ADC edge and gearing clocks
     - ``adc_*_bit_clk_p`` through the capture unit
     - 300 and 150 MHz
     - LPF on the pin, gearing clock derived from CLKDIVF
     - ADC capture

nextpnr derives the PLL outputs from the input constraint and the PLL
parameters, and the oscillator from its divider. ``scripts/clock_report.py``
checks in the log of every run that each clock net carries a constraint and
meets it.


PLL settings
------------

Both PLLs run their VCO at 500 MHz and take feedback from CLKOP, so CLKOP is
aligned with the input pin. An output with CPHASE = DIV - 1 and FPHASE = 0
has no phase shift, and each CPHASE step adds 2 ns, each FPHASE step 250 ps.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - Output
     - DIV
     - CPHASE
     - FPHASE
   * - main (EHXPLL_LR)
     - 100 MHz, CLKI_DIV 1, CLKFB_DIV 1
     - CLKOP ref_clk
     - 5
     - 4
     - 0
   * -
     -
     - CLKOS proc_clk
     - 4
     - 3
     - 0
   * -
     -
     - CLKOS2 sdram_clk
     - 5
     - 4 + SDRAM_PHASE_STEPS / 8
     - SDRAM_PHASE_STEPS mod 8
   * - link (EHXPLL_UR)
     - 125 MHz, CLKI_DIV 1, CLKFB_DIV 1
     - CLKOP link_clk
     - 4
     - 3
     - 0
   * -
     -
     - CLKOS link_txc
     - 4
     - 4
     - 0

The SDRAM clock phase is the parameter ``SDRAM_PHASE_STEPS`` of
``clock_reset`` in steps of 250 ps. It stays 0 until the SDRAM timing budget
sets it. proc_clk and ref_clk come from one VCO, but every path between them
goes through a synchronizer, so their phase does not matter. nextpnr does not
relate the two (see Timing of the crossings below).


ADC sample clock
----------------

Local time counts ref_clk cycles from the release of ref_rst. A toggle
register in the time base starts at 0 with local time and always equals bit 0
of local time. An ODDRX1F on ref_clk takes the toggle on both data inputs, so
the pin rises on the ref_clk edge at which local time becomes even. The first
rising edge after a reset comes at local time 2, and every conversion edge
then lies on an even tick. After a relock the main PLL realigns ref_clk with
the reference, and ref_rst restarts local time and the toggle together, so
the phase of the ADC clock against the reference and against local time is
the same as before.


Local time and sync
-------------------

The sync pair is sampled by an IDDRX1F on ref_clk, and the time base uses its
rising-edge bit. Pulses are classified by their width in ticks when they end.

.. list-table::
   :header-rows: 1

   * - Width in ticks
     - Class
     - Action
   * - 2 to 7
     - marker (nominal 4)
     - ``marker_pulse`` for one cycle
   * - 12 to 20
     - zeroing (nominal 16)
     - ``zero_pulse``, offset latched, ``unsynchronized`` cleared
   * - any other
     - invalid
     - ``invalid_pulse``

The widths are an assumed backplane convention. On a zeroing pulse the offset
becomes the local time at the ref_clk edge on which the IDDRX1F took the
first high sample, so the timestamp (local time less the offset) reads 0 on
that tick. The IDDRX1F presents its sample one cycle later, and the time base
subtracts that cycle. Every pulse also reports the local time of its start in
``pulse_time``. A pulse that is already high when ref_rst ends is ignored.
``unsynchronized`` is set by ref_rst and cleared only by a zeroing pulse.
Marker checking and resynchronization are not built yet.

proc_clk receives local time, offset and the flag together as one word
through a dual-clock FIFO that takes a new word on every ref_clk cycle. The
copy lags by a few ticks and never runs ahead, so a watermark taken from it
is safe. While the crossing is
closed the copies hold their values and the flag is set.


Resets
------

A power-on counter in osc_clk starts from its configuration value. It holds
osc_rst for the first 1,024 cycles (about 16.5 us) and the PHY reset for the
first 2\ :sup:`20` cycles (about 17 ms). A PLL counts as locked once its LOCK
output, synchronized into osc_clk, has been high for 256 cycles (about
4.1 us). Each domain then has a reset request, registered in osc_clk so that
no glitch reaches an asynchronous input.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset requested while
   * - osc_clk
     - power-on count
   * - ref_clk
     - power-on count, main PLL not locked, ``hold_ref``
   * - proc_clk
     - power-on count, main PLL not locked, ``hold_proc``
   * - link_clk
     - power-on count, link PLL not locked, ``hold_link``
   * - rx_clk
     - PHY reset, ``hold_rx``
   * - ADC gearing clocks
     - set by the capture unit

The hold inputs are for the clock monitor, which is not built yet, and are
tied low. Each request enters a three-stage ``reset_sync`` in its domain. The
reset asserts at once, even while the clock is stopped, and releases on the
third clock edge after the request ends. Most units use the result as a
synchronous reset. ``cdc_fifo`` also uses it asynchronously for its port
state.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect on clocking, time base and I/O cells
   * - ref_clk
     - Local time, offset and the ADC clock toggle return to 0, and
       ``unsynchronized`` is set. The ADC sample clocks stay low and restart
       with the same phase. The time crossing to proc_clk closes, and the
       proc_clk copies hold while their flag is set. The sync IDDRX1F keeps
       sampling.
   * - proc_clk
     - The proc_clk copies of local time and offset return to 0 with the flag
       set, until the time crossing reopens a few cycles after the reset ends.
       ref_clk is not affected.
   * - link_clk
     - The RGMII transmit cells keep running from the link PLL and send what
       the link side drives during its reset. The PLLs are not affected.
   * - rx_clk
     - The RGMII receive cells keep sampling. Only the receive logic behind
       them is reset.
   * - osc_clk
     - Only at power-up. Every other domain is held in reset with it, and the
       PHY reset outlasts it.

No reset touches a PLL, so a domain reset never stops a clock.

Dual-clock FIFO
~~~~~~~~~~~~~~~

``cdc_fifo`` carries words between two domains with gray-coded pointers. Each
side has a port state in a two-bit gray cycle, OPEN, CLOSING, ZEROED and
WAITING, and each side sees the other's state through a two-stage
synchronizer.

* A reset of either side moves that side out of OPEN at once, and the other
  side leaves OPEN when it sees this.
* A side zeroes its pointer only when the other side is closed and so does not
  read it. Both sides then meet in WAITING and open together.
* A pointer copy passes three stages, one more than the state. A pointer that
  an asynchronous reset disturbs is never used before its CLOSING state has
  arrived.

For the ports this means:

* No port moves a word while its own side is in reset, and none in the first
  cycle after that reset ends.
* The other port closes within three cycles of its own clock after a reset
  asserts. Words that it accepts in those cycles are discarded.
* Every word still in the FIFO at a reset of either side is discarded, and
  the ports reopen only when both sides are out of reset and both pointers
  are zero.
* ``write_open`` and ``read_open`` tell each side when its port is open.

With ``WRITE_STAGE`` set, an accepted word is written into the memory and
counted in the write pointer one cycle later, from a register. The accept
term then drives that one register, and neither the memory enables nor the
pointer wait for it. The full flag is registered from the write pointer, the
word in that register and the seen read pointer, and it assumes that a word
is accepted in the current cycle as well, so it never depends on the accept
term. The FIFO then holds one word less than its depth at full write rate,
and a word reaches the read side one write cycle later. Capture uses this
form for its vector FIFO.

The gray codes need a routed delay on every crossing below the shorter of the
two clock periods. nextpnr has no constraint for that, so
``scripts/clock_report.py`` compares the worst path of every crossing in the
timing report with that bound and fails the run if it is exceeded.


Crossings in these units
------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
   * - osc_clk
     - ref, proc, link, rx
     - reset requests
     - ``reset_sync``, asynchronous assertion, three-stage release
   * - PLL LOCK
     - osc_clk
     - main and link lock
     - ``sync_bit``, two stages, then 256 cycles of qualification
   * - ref_clk
     - proc_clk
     - local time, offset, unsynchronized
     - ``cdc_fifo``, one word of 97 bits
   * - sync pin
     - ref_clk
     - backplane sync
     - IDDRX1F, sampled once (the sync is assumed synchronous to the reference)


Crossings of the whole design
-----------------------------

Every crossing of the synthesized netlist is named in
``flow/crossings.csv``, which is shown below. ``scripts/crossings.py`` walks
the netlist from every flip-flop, memory and input pin through the LUTs and
carry cells, and groups every timed input that is reached from another clock
by its launch clock, its capture clock and the instance it belongs to (with
indices replaced by ``*``). A block RAM whose write and read ports run on
different clocks counts as a crossing through its contents, and so does a
LUT RAM read in another domain. The check fails when a group matches no row,
or a row matches no group. Rows marked ``nextpnr`` in the column ``seen in``
name cells as nextpnr's reports do (packed I/O logic after its pin, a
divider reset as an endpoint without clock) and are used by the report
check only. ``make test-crossings`` runs the check in CI on the synthesized
design, and ``flow/pnr.sh`` runs it before every full-size run. On the
netlist of commit 97e2b73 it finds 2,513 crossing endpoint bits in 102
groups, all named by the 64 rows.

Names come from Yosys, which names a flip-flop after the net it drives. A
register that drives an input port of another unit can therefore carry that
unit's name, and the table says so where it happens.

.. csv-table::
   :file: ../flow/crossings.csv
   :header-rows: 1
   :widths: 13 13 26 8 8 32

The kinds are:

* reset: an asynchronous reset assertion into a ``reset_sync``, released
  synchronously.
* bit: a level, a toggle or a gray code through ``sync_bit``.
* fifo: the pointers, port states and read data of a ``cdc_fifo``. The read
  data leaves a LUT RAM written in the other clock and is used only behind
  the synchronized write pointer.
* gray: other gray-coded pointers and counters.
* handshake: a data word held stable from before its synchronized request
  until the acknowledge (``link_config_copy``, ``link_status_fetch``, the
  capture tag).
* memory: EBR or LUT RAM contents written in link_clk or rx_clk and read in
  the other clock only where the protocol keeps the two apart (the shadow
  weight set, the receive ring behind its descriptors).
* static: a setting that is not synchronized. The ADC latency reaches
  ref_clk from the proc_clk copy of the settings and is taken when the first
  frame mark arrives after alignment. A write to that register during an
  alignment can give a torn tag base. This is listed as a weakness.
* pin: an output pin driven by a flip-flop.

Timing of the crossings
~~~~~~~~~~~~~~~~~~~~~~~

nextpnr relates two clocks only when both are driven from one common net
through combinational cells, and then times the paths between them with the
clock delay difference. The outputs of a PLL are different nets driven by
the PLL cell itself, so nextpnr treats ref_clk and proc_clk (CLKOP and CLKOS
of the main PLL), and link_clk and link_txc, as unrelated. It prints a
``Max delay`` line for each crossing between them and checks nothing. A
probe (``tests/cases/timing/hold_probe.sv``, placed and routed by
``scripts/timing_cases.sh``) shows both cases: the 125 MHz and 100 MHz
outputs of one PLL get only ``Max delay posedge fast_clk -> posedge
main_clk: 0.77 ns``, while a clock delayed through eight LUTs from
``main_clk`` is related to it and gets a setup check, a clock-to-clock delay
and a hold check.

If the two PLL outputs were related, the closest launch and capture edges
would be 2 ns apart once in every 40 ns (the VCO aligns both every 40 ns),
and every synchronizer input between ref_clk and proc_clk would have to
settle in 2 ns. Because they are unrelated, the first stage of each
synchronizer has no setup requirement in nextpnr, and only
``scripts/clock_report.py`` bounds
these paths. It compares the data path delay of the worst path of every
clock pair that nextpnr reports with the shorter of the two periods and
fails above it, and it fails when the endpoint of that path lies in an
instance that ``flow/crossings.csv`` does not name for that clock pair.
nextpnr reports only the worst path of each pair, so the netlist check above
is what covers every path.


Crossings reported by nextpnr
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below lists every pair of unrelated clocks for which nextpnr
reported a path in full-size run 7, seed 4 (netlist of commit 97e2b73),
with the data path delay of the worst path, the bound that
``scripts/clock_report.py`` applies, the endpoint of that path and the row
of ``flow/crossings.csv`` that it matched. ``<async>`` stands for a pin.
rx_clk appears under its pin name ``rgmii_rxc``. The PLL-only clocks
sdram_clk and link_txc drive only I/O cells and have no paths. Every
reported path stayed below its bound, the closest being link_clk to rx_clk
(6.15 of 8.00 ns, the asynchronous set of the descriptor FIFO's write-side
reset).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Data path ns
     - Bound ns
     - Endpoint of the worst path
     - Entered by
   * - chain[0].capture.sclk
     - <async>
     - 2.12
     - 6.67
     - ``pin adc_a_spi_sclk``
     - ADC SPI outputs, registered in the gearing domain
   * - chain[0].capture.sclk
     - osc_clk
     - 0.94
     - 6.67
     - ``chain[0].capture.sequencer.request_sync.chain``
     - sync_bit of the training requests and results, levels held until answered
   * - chain[0].capture.sclk
     - proc_clk
     - 1.40
     - 6.67
     - ``chain[0].capture.proc_capture_sync.chain``
     - reset_sync of the capture reset into ref_clk and proc_clk
   * - chain[0].capture.sclk
     - ref_clk
     - 1.20
     - 6.67
     - ``chain[0].capture.tag.mark_sync.chain``
     - sync_bit of the frame mark toggle
   * - chain[1].capture.sclk
     - <async>
     - 1.60
     - 6.67
     - ``pin adc_b_spi_sclk``
     - ADC SPI outputs, registered in the gearing domain
   * - chain[1].capture.sclk
     - osc_clk
     - 1.57
     - 6.67
     - ``chain[1].capture.sequencer.request_sync.chain``
     - sync_bit of the training requests and results, levels held until answered
   * - chain[1].capture.sclk
     - proc_clk
     - 1.19
     - 6.67
     - ``chain[1].capture.vectors.write_gray_chain``
     - gray write pointer of the sample cdc_fifo
   * - chain[1].capture.sclk
     - ref_clk
     - 1.13
     - 6.67
     - ``chain[1].capture.ref_side_rst_LUT4_Z_C``
     - last stage of the same reset_sync, named after the capture reset it drives
   * - link_clk
     - proc_clk
     - 3.61
     - 8.00
     - ``link.registers.proc_join.chain``
     - reset_sync that holds the proc_clk side of the register file with link_rst
   * - link_clk
     - rgmii_rxc
     - 6.15
     - 8.00
     - ``link.receiver.descriptors.write_rst``
     - gray read pointer of the receive descriptor cdc_fifo, and the asynchronous set of its write-side reset
   * - osc_clk
     - <async>
     - 2.95
     - 16.13
     - ``pin phy_reset_n``
     - PHY reset output
   * - osc_clk
     - chain[0].capture.sclk
     - 3.95
     - 6.67
     - ``iologic adc_a_data_p``
     - the same IDDRX2F resets as nextpnr names them, after the lane pins
   * - osc_clk
     - chain[1].capture.sclk
     - 2.65
     - 6.67
     - ``iologic adc_b_data_p``
     - the same IDDRX2F resets as nextpnr names them, after the lane pins
   * - osc_clk
     - link_clk
     - 2.71
     - 8.00
     - ``link.registers.status_sync.chain``
     - sync_bit of the PLL lock levels
   * - osc_clk
     - proc_clk
     - 1.76
     - 8.00
     - ``clocks.proc_reset_sync.chain``
     - reset_sync of the domain, asserted at once, released after three edges
   * - osc_clk
     - ref_clk
     - 1.39
     - 10.00
     - ``clocks.ref_reset_sync.chain``
     - reset_sync of the domain, asserted at once, released after three edges
   * - osc_clk
     - rgmii_rxc
     - 1.15
     - 8.00
     - ``clocks.rx_reset_sync.rst``
     - reset_sync of the domain, asserted at once, released after three edges
   * - proc_clk
     - chain[0].capture.sclk
     - 1.41
     - 6.67
     - ``chain[0].capture.vectors.read_gray_chain``
     - gray read pointer of the sample cdc_fifo
   * - proc_clk
     - chain[1].capture.sclk
     - 1.20
     - 6.67
     - ``chain[1].capture.vectors.read_gray_chain``
     - gray read pointer of the sample cdc_fifo
   * - proc_clk
     - link_clk
     - 4.02
     - 8.00
     - ``link.registers.counters.block_events[1].event_count[8].crossing.reset_sync.chain``
     - sync_bit of the counter source reset in link_count_cross
   * - proc_clk
     - osc_clk
     - 3.72
     - 8.00
     - ``chain[1].capture.sequencer.proc_hold_sync.chain``
     - reset_sync that reports a held ref_clk or proc_clk domain to the sequencer
   * - proc_clk
     - ref_clk
     - 3.77
     - 8.00
     - ``chain[1].capture.tag.tag_base``
     - latency setting from the settings copy, used unsynchronized when the first frame mark arrives
   * - ref_clk
     - link_clk
     - 1.02
     - 8.00
     - ``link.registers.status_sync.chain``
     - sync_bit of the unsynchronized flag
   * - ref_clk
     - osc_clk
     - 4.16
     - 10.00
     - ``chain[1].capture.sequencer.ref_hold_sync.chain``
     - reset_sync that reports a held ref_clk domain to the sequencer
   * - ref_clk
     - proc_clk
     - 2.04
     - 8.00
     - ``chain[0].capture.out.next_tag``
     - tag_base, held from before tag_valid rises until the next capture reset
   * - rgmii_rxc
     - link_clk
     - 2.02
     - 8.00
     - ``link.receiver.event_count[2].crossing.reset_sync.chain``
     - sync_bit of the counter source reset in link_count_cross


Checks of the timing report
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.py`` reads the report and the log of every place and
route run and fails when:

* a clock net has no constraint, or is timed at another frequency than its
  constraint,
* a clock misses its target, or a check between related clocks fails,
* the log has no routing result, or a clock of the report has no
  ``Max frequency`` line after routing,
* any line after routing mentions a hold or min-delay violation,
* any line after routing fits none of the forms it knows,
* a crossing's worst data path exceeds the shorter period of its clocks, or
  ends in an instance that ``flow/crossings.csv`` does not name,
* the report, the log or the table cannot be read (exit status 2).

``tests/test_clock_report.py`` runs it in CI (``make test-model``) on the logs
and reports in ``tests/cases/timing``, which ``scripts/timing_cases.sh``
makes from the probe design (``make timing-cases``). The clean probe passes.
The probe with the short path between related clocks fails on its hold
lines, the clean log without the ``fast_clk`` Fmax line fails on the missing
line, the clean log with one altered Fmax line fails on the unparsed line, a
table without the ``fast_clk`` to ``main_clk`` row fails on the crossing,
and a missing log fails to run. The same test runs ``scripts/crossings.py``
on two netlists of ``crossing_probe.sv``: the one whose crossing passes a
synchronizer passes, and the one with a second, direct crossing fails.


External timing assumptions
---------------------------

These figures are assumed until the board and parts are fixed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Assumption
   * - RGMII receive
     - the PHY delays RXC inside itself (RGMII internal delay), so RXD and
       RX_CTL are centred on both edges of RXC at the pins
   * - RGMII transmit
     - the PHY adds no delay, and TXC leaves 2 ns (90 degrees) after the data
       from the link PLL
   * - Backplane sync
     - its edges reach the pin away from the rising edge of the reference, so
       that every module takes them on the same tick
   * - PHY clock
     - 125 MHz from the PHY once it leaves reset


Verification
------------

The clock and reset test (``tb/unit/clocking/run.sh``, Icarus) runs
``clock_reset`` with the PLL and oscillator models and short power-on
counts, and checks 28 conditions: every domain in reset at power-up, every
clock period, ref_clk aligned with the reference, sdram_clk 1 ns late with
``SDRAM_PHASE_STEPS`` at 4, link_txc 2 ns after link_clk, a hold of each
domain alone, the loss and return of the reference (ref_clk and proc_clk
held, realigned after relock) and of the PHY clock (link_clk alone held),
and every ref_rst release on a ref_clk edge. It fails when ``hold_ref`` is
disconnected.

The time base test (``tb/unit/timebase/run.sh``, Icarus) drives the time base
with the same I/O cells as the top level and checks 79 conditions: every pulse
width from 1 to 24 ticks, the offset and ``pulse_time`` against an
independent tick count, a zeroing pulse 5,000 ticks after reset, markers
leaving the offset alone, the flag after reset, a pulse already high at the
end of reset, and sample clock edges on even ticks only. It fails when the
latency compensation is removed (36 failures).

The FIFO test (``tb/unit/cdc_fifo/run.sh``, Icarus) runs five clock ratios
with 200 resets each, of either side alone, of both and overlapping, in
mid-traffic, and offers a word in the first cycle after every write reset.
It checks that the words of each open period arrive complete and in order,
that no stale word arrives after a reset, that no port moves a word during
its own reset or after the window above, and that no control output is
unknown. It runs every ratio once with ``WRITE_STAGE`` clear and once with
it set. It fails when a side ignores the other's reset (writes while the
read side is held in reset) or does not zero its pointer (stale words), and
with ``WRITE_STAGE`` set it fails (168 failures at the first ratio) when the
full flag rises one word later than it must.

Not covered: the PLL and I/O cell models are written from the primitive
descriptions, not checked against silicon. In particular the one-cycle latency
of IDDRX1F and the CPHASE convention of the main PLL are assumptions of the
models. Metastability and the pointer disturbance by an asynchronous reset
cannot occur in these simulations, so the extra pointer stage is covered by
the argument above only.
