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
     - ``rgmii_rxc``, a primary clock pin, straight into the clock network
       without a PLL
     - 125 MHz
     - LPF on the pin
     - MAC receive. RXD and RX_CTL each pass a DELAYG of 49 taps in front
       of their IDDRX1F (section "External timing assumptions" below)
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
``clock_reset`` in steps of 250 ps. The top level sets 20 steps, so
sdram_clk rises 5.0 ns after ref_clk, from the interface budget of the SDRAM
document. proc_clk and ref_clk come from one VCO, but every path between them
goes through a synchronizer, so their phase does not matter. nextpnr does not
relate the two (see Timing of the crossings below).

link_txc is one VCO period (2.0 ns) later than link_clk. The `external
interface timing <io_timing.rst>`_ document, section "RGMII transmit",
gives what is left of those 2.0 ns at the PHY pins.


ADC sample clock
----------------

Local time counts ref_clk cycles from the release of ref_rst. The time base
keeps one toggle register per ADC, and an ODDRX1F on ref_clk takes the
toggle on both data inputs. A DELAYG of 112 taps behind it
(``sample_clock_cell``) delays the pin by a fixed time. The delay places the
conversions in the middle of the capture's tag window. It is a fixed cell
setting with no clock of its own, so it adds no clock and no crossing.

The toggle rises only on a tick whose local time has bit 0 equal to the
sample phase, which is bit 0 of the sync offset. The pin therefore rises the
fixed delay after the ref_clk edge at which the timestamp (local time less
the offset) becomes even, and every conversion lies on an even timestamp.
Which phase you get depends on how the offset was last set.

.. list-table::
   :header-rows: 1

   * - Interval
     - Offset
     - The ADC clocks rise when
   * - From a zeroing pulse or an accepted RESYNC until the next ref_clk reset
     - set by the pulse or the RESYNC
     - the timestamp becomes even
   * - From the release of ref_rst until the first zeroing pulse or RESYNC
     - 0
     - local time becomes even, first at local time 2

The timestamp counts the backplane reference from the sync, so once the
module is synchronized the ADC clocks have the same phase against the
reference after every relock and on every module. Before that, the phase
follows the release of ref_rst, which comes from a request in osc_clk, so
after a relock it can lie on either of the two reference edges of a period.
A module that lost its sync without a ref_clk reset keeps its offset, and
with it the phase.

When a zeroing pulse or a RESYNC sets an offset whose bit 0 differs from the
old one, the toggle is held low for one extra tick. The ADCs see one period
of 30 ns with a low time of 20 ns, and no high or low time shorter than
10 ns. Local time neither stops nor jumps. The ADC outputs can lose their
word alignment across the long period, so both captures train their lanes
again and measure their tag base on the new phase. proc_clk sees bit 0 of
the offset change in the time crossing and raises the training request of
both captures, the same request that a CAPTURE_TRAIN write makes. Neither
block sends records until its lanes are aligned again, about 3.2 ms with
the default training ("ADC lane capture", section "Training"). The event
that a front end is integrating when its capture stops is counted in
DROPS_RESET, as after a CAPTURE_TRAIN write. An offset with the same bit 0
as before moves no clock, and no capture trains again. A reset of ref_clk
or proc_clk closes the time crossing, and the first word after it reopens
requests nothing, because that reset trains the captures anyway.

The pin changes only at the fixed delay after a rising edge of ref_clk, so
every high and low time is a whole number of ticks. ref_rst clears the toggle asynchronously. When
the reference is lost, ref_clk stops and the pin keeps its level, and ref_rst
clears the toggle while the clock is stopped. The first edge after the
reference returns therefore gives the ODDRX1F a 0, and both pins stay low
until they rise at local time 2. With a synchronous clear, a toggle stopped
at 1 reached the pin on that first edge, and the ADCs saw one pulse of one
tick about 0.34 us after the reference returned and about 66 us before the
clock started (rejoin case of the top-level testbench on commit 419d2b8,
"single sample clock pulse" at 1,390.645 us). The RST input of the ODDRX1F
is not used. It would drive the pin low at the moment ref_rst asserts, which
during a running clock can cut a high time short, and would move a pin that
a lost reference has stopped.

The delay from the ref_clk edge to the ADC clock pin, and the skew between
the two ADCs, are in the external interface timing document, section "ADC
sample clocks".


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

The widths are an assumed backplane convention. Every pulse reports the
local time of its start in ``pulse_time``, which is the local time at the
ref_clk edge on which the IDDRX1F took the first high sample. The IDDRX1F
presents its sample one cycle later, and the time base subtracts that cycle.
A pulse of width W that starts at tick S is classified in the cycle in which
local time is S + W + 2. A pulse that is already high when ref_rst ends is
ignored.

``sync_check`` owns the offset and the unsynchronized flag. On a zeroing
pulse the offset becomes ``pulse_time``, so the timestamp (local time less
the offset) reads 0 on the tick of its first high sample. ref_rst sets the
flag, and a zeroing pulse or a RESYNC clears it.


Marker check
------------

``sync_check`` keeps the local time ``E`` of the next expected marker. A
zeroing pulse sets ``E`` to its start plus SYNC_PERIOD, a RESYNC to the
marker's local time plus SYNC_PERIOD, and every marker that starts within
``E - 1`` to ``E + 1`` adds SYNC_PERIOD to it. The start of a pulse is known
two cycles after its first high sample, so the check declares the marker
missing in the cycle in which local time reaches ``E + 4`` with no pulse
started by ``E + 2``. A pulse that is still high then is waited for until
``E + 36``, which covers the longest width that the time base counts (31).

After a zeroing pulse or a RESYNC the check steps ``E`` forward by one period
while ``E`` lies two or more ticks in the past, and it judges no marker
meanwhile. Every comparison is a 48-bit subtraction in ref_clk, which wraps
with local time. To keep the subtractions off the decisions, the window test
uses the pulse start of the cycle before the class is known, and the
distance ``local time - E`` is registered, so it is one cycle old. The start
is known at least one cycle before the class, and ``E`` never moves between
two classifications while markers are checked, so the window test is exact.
A decision on the distance is taken only in a cycle in which ``E`` did not
move, so the missing test is exact too and catching up steps once in every
second cycle. A RESYNC that names a marker a second old, with the default
period, takes about 2,000 cycles (20 us) to catch up.

Every rule of the interface document, section "Marker check", is in
``model/sync.py``, which steps the time base and the check tick by tick. The
unit bench compares the RTL with it on every tick.

Period and global-time writes reach ref_clk through a ``cdc_fifo`` of 121
bits. Each word carries SYNC_PERIOD, and a RESYNC word also carries the new
offset (marker time less global time, computed in link_clk) and the marker
time. link_clk sends the period again whenever the crossing reopens after a
reset of either side, so ref_clk holds the default of 100,000 only for the
first few cycles after ref_rst. The marker number and time, SYNC_STATUS,
SYNC_ERRORS and a toggle that flips with every RESYNC taken come back through
a second ``cdc_fifo`` of 117 bits, written in every ref_clk cycle. link_clk
answers the last RESYNC word when it sees the toggle flip, and refuses it
with status 3 if the crossing closes first. The range of a SYNC_PERIOD
write (16 to 2**24 - 1) is judged in the cycle in which the slave takes the
request, into a register beside the held data, so the answer a cycle later
decides on that register and not on a comparison. Because ``cdc_fifo`` discards
every word at a reset of either side, a RESYNC can never reach a ref_clk
epoch that began after its checks.

proc_clk receives local time, offset and the flag together as one word
through a dual-clock FIFO that takes a new word on every ref_clk cycle. The
FIFO's flags and word pass a stage register before they load the copies,
so that the FIFO's read flag drives no enable far from it. The copy lags by
a few ticks and never runs ahead, so a watermark taken from it is safe. While the crossing is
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

The hold inputs come from the clock monitor, section "Clock monitors". Each
request enters a three-stage ``reset_sync`` in its domain. The
reset asserts at once, even while the clock is stopped, and releases on the
third clock edge after the request ends, so it is high for at least three
edges. Most units use the result as a synchronous reset. ``cdc_fifo`` also
uses it asynchronously for its port state.

Reset copies
~~~~~~~~~~~~

The units of ``link_engine`` are spread over the link band, and one net from
the link_clk ``reset_sync`` to all of their registers was the second longest
path of the link in the placement estimate of full-size run 13 (16.5 ns
into the register engine). Each of these
units therefore takes link_rst through one register of its own, placed next
to it, and acts on that copy. The copy is a plain register with a power-up
value of 1, and each one has the ``keep`` attribute, because Yosys would
otherwise merge the copies into one register. A unit acting on its copy is
in reset from the second link_clk edge of link_rst until the edge after
link_rst falls, one cycle later than link_rst at both ends.

.. list-table::
   :header-rows: 1

   * - Unit
     - Acts on its copy
     - Takes link_rst itself
   * - ``register_engine``
     - everything, its ports included
     -
   * - ``register_file``
     - the link_clk registers, the register bus included
     - the requests of ``link_join`` and ``proc_join``, and the counters' absent flag
   * - ``frame_assembler``
     - everything, ``record_ready`` included
     -
   * - ``outbound_ring`` with its slot readers and parsers
     - everything
     - the link_clk ports of the command and completion FIFOs (in ``sdram_ring``)
   * - ``link_arbiter``
     - everything
     -
   * - ``mac_tx``
     - the payload queue, the frame state, the pause counter and the byte stage
     - the output stage (``txd``, ``tx_en``, ``tx_er``) and the CRC
   * - ``mac_rx``
     - the reader of the request ring and the restart flag
     - the request of ``rx_join`` and the read port of the descriptor FIFO
   * - ``ring_registers``
     - everything
     -
   * - ``link_accounting``
     - its tallies, through its own two register stages (Merge and Ethernet link, section "Accounting")
     -

Every interface between two of these units is on the same copy latency, so
both ends see the reset in the same cycle. A unit that still runs in the
first cycle of link_rst can only trade with units that run as well, or with
a FIFO port, which closes at once. The units that keep link_rst itself do so
for three reasons. A crossing must see link_rst at once (``cdc_fifo``,
``reset_sync``, ``sync_bit``). The MAC's output stage clears ``tx_en`` from
the first edge of link_rst, and because link_rst is high for at least three
edges, the byte stage behind it is already in reset when the output stage
leaves it. The counters run through resets and see link_rst only as the
absent flag of their sources. No copy enters a crossing, so
``flow/crossings.csv`` has no row for them, and ``make test-crossings``
confirms that every crossing of the netlist is still named.

The other link_clk units of the top level (the extension decoder and its
slaves except ``ring_registers``, ``snapshot_source``, the link side of the
arrays and of the energy stages) keep link_rst itself.

In proc_clk, the units of each chain take proc_rst through two registers of
their own, each with the ``keep`` attribute (``rtl/courante_top.sv``): the
proc_clk side of ``adc_capture``, ``block_frontend``, ``block_prepare``, the
network array and the energy stage. All five leave reset in the same cycle,
two proc_clk edges after proc_rst falls. Up to commit 20e5d69 the capture
took proc_rst itself, and in full-size run 21 that net, from the link band
to the vector FIFO of capture B at the right edge of the die, was the
limiting proc_clk path (7.99 ns, runs/full-run-21.md). The capture's copy
enters two crossings, the sequencer's ``reset_sync`` of a held proc_clk
domain and the read port of the capture's vector FIFO. Both take a register
of their domain as their request, and their rows in ``flow/crossings.csv``
name them by endpoint, so the table is unchanged and ``make
test-crossings`` still names every crossing.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect on clocking, time base and I/O cells
   * - ref_clk
     - Local time, offset and the ADC clock toggle return to 0, and
       ``unsynchronized`` is set. The toggle clears at once, also while
       ref_clk is stopped, so the ADC sample clocks are low from the first
       ref_clk edge in reset and restart at local time 2, on the phase of
       the release of ref_rst until the next zeroing pulse or RESYNC
       (section "ADC sample clock"). The time crossing to proc_clk closes, and the proc_clk copies
       hold while their flag is set. The sync IDDRX1F keeps sampling.
   * - proc_clk
     - The proc_clk copies of local time and offset return to 0 with the flag
       set, until the time crossing reopens a few cycles after the reset ends.
       ref_clk is not affected. The events inside the chains are counted in
       DROPS_RESET and the records between the energy stage and the link side
       in DROPS_OUTPUT ("Merge and Ethernet link", section "Accounting").
       Both captures train their lanes again, so neither block sends records
       for about 3.2 ms after the reset ends (below).
   * - link_clk
     - The RGMII transmit cells keep running from the link PLL and send what
       the link side drives during its reset. The PLLs are not affected.
       Registers and counters are kept, and proc_clk and rx_clk hold their
       counts until the reset ends. Received frames are still judged and
       counted.
   * - rx_clk
     - The RGMII receive cells keep sampling. Only the receive logic behind
       them is reset.
   * - osc_clk
     - Only at power-up. Every other domain is held in reset with it, and the
       PHY reset outlasts it.

No reset touches a PLL, so a domain reset never stops a clock.

The outage after a proc_clk reset is the lane training of both captures
(ADC lane capture, section "Training"), which run side by side in their
gearing clocks at 150 MHz. The delay scan takes 17 lanes of 128 taps, and
each tap takes 3 x TRAIN_WORDS + 24 sclk cycles (16 to settle, the check, one
cycle to judge it and two delay steps of three cycles). The three ADC writes
take about 390 cycles each and are followed by 3 x SETTLE_WORDS + 1 cycles,
and the centring moves, the word search and the start-up add some 60 us. The
top level passes ``CAPTURE_TRAIN_WORDS`` and ``CAPTURE_SETTLE_WORDS`` as
TRAIN_WORDS and SETTLE_WORDS.

.. list-table::
   :header-rows: 1

   * - Training
     - Delay scan
     - From the end of proc_rst to capture_ready
   * - 64 and 256 words, the defaults
     - 470,016 cycles, 3.13 ms
     - 3.210 ms in the nominal case of the capture bench (``proc reset``), 3.208 ms from the short figure plus 315,072 cycles (2.10 ms)
   * - 16 and 64 words, the short build of the testbenches
     - 156,672 cycles, 1.04 ms
     - 1.108 ms in the nominal case of the capture bench (``proc reset``)

Both figures come from ``tb/unit/capture/run.sh`` on the RTL of commit
9fc1bf4, run once with the default sizes (``TRAIN_WORDS=64 SETTLE_WORDS=256``) and once
with the short ones. The other trainings of those runs took 3.197 to
3.223 ms and 1.107 to 1.122 ms, so the outage does not depend on the cause
of the reset. A reference loss adds the time until the clock monitor sees
the reference present again (about 66 us) before proc_rst ends.


Clock monitors
--------------

``clock_monitor`` runs in osc_clk. Each watched clock drives a 4-bit counter
without reset in its own domain, and bit 3 of it, one toggle every 8 cycles,
passes a two-stage ``sync_bit`` into osc_clk. The reference and both ADC bit
clocks are taken at their pins, where they also feed the main PLL and the
ECLKSYNCB of each capture. A PLL that runs on without its input, or a
capture whose gearing clock is stopped during its start-up, therefore
cannot hide a loss or fake one. A trial design with a 4-bit counter on the
ADC A bit clock pin beside its ECLKSYNCB and CLKDIVF, and one on the
reference pin beside the main PLL, placed and routed with nextpnr-ecp5 and
met 300 and 100 MHz. The whole design has not been placed and routed with the
monitor yet.

.. list-table::
   :header-rows: 1

   * - Clock lost
     - Hold
     - Effect
   * - reference
     - ``hold_ref``, ``hold_proc``
     - ref_clk and proc_clk domains in reset, ``reference_lost`` high
   * - proc_clk
     - ``hold_proc``
     - proc_clk domain in reset
   * - link_clk
     - ``hold_link``
     - link_clk domain in reset
   * - rx_clk
     - ``hold_rx``
     - receive side in reset
   * - ADC A or B bit clock
     - ``capture_hold``
     - the capture's sequencer is held, so the capture stays in reset and trains again after the hold

A hold begins with the loss and ends in the cycle in which the clock counts
as present again, 4,096 oscillator cycles after it resumed toggling. The
domain then leaves reset through its ``reset_sync``, after the PLL has locked
again where it has one. ``capture_hold`` enters the capture on the
sequencer's ``ref_rst`` input, which has its own ``reset_sync`` into
osc_clk.

REFERENCE_LOSSES is a 16-bit gray counter in osc_clk, which only power-up
clears. It counts every rise of ``hold_ref || !main_locked``, which is every
restart of local time after power-up. link_clk copies it bit by bit through
``sync_bit`` and converts it to binary. ``reference_present`` reaches
register_file and the sync registers through ``sync_bit``, and
``reference_lost`` is a level in osc_clk for the record ring.

The monitor registers read a copy that ``link_status_fetch`` takes of all
values together, again and again. A read after a link_clk reset waits for
the first copy.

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

The read side keeps its fill flag in a register. The flag compares the read
pointer and the seen write pointer that the coming edge loads, and a read
only selects between two compares prepared from registers, so
``read_valid`` comes from that register and the port state, and the read
term waits for no pointer compare. An asynchronous reset clears the flag together with
the port state. In simulation the FIFO stops with an error when the flag
differs from the compare of the pointers themselves. Without
``WRITE_STAGE`` the write side likewise prepares the full compares for a
write and for none, and the write term selects one.

With ``WRITE_STAGE`` set, an accepted word is written into the memory and
counted in the write pointer one cycle later, from a register. The accept
term then drives that one register, and neither the memory enables nor the
pointer wait for it. The full flag is registered from the write pointer, the
word in that register and the seen read pointer, and it assumes that a word
is accepted in the current cycle as well, so it never depends on the accept
term. The FIFO then holds one word less than its depth at full write rate,
and a word reaches the read side one write cycle later. Capture uses this
form for its vector FIFO.

With ``EBR`` set, the memory is placed in EBR and ``read_data`` comes from
the EBR read register. The EBR is read at the pointer that the coming edge
loads, so ``read_data`` still shows the head entry with no cycle more. An
entry becomes valid only after its gray pointer has crossed, so the read
that first shows it comes at least two read cycles after its write. Without
``EBR`` the memory is left to Yosys and read asynchronously. Capture's vector
FIFO and the two outbound FIFOs of the link use EBR.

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
   * - link_clk
     - ref_clk
     - SYNC_PERIOD, RESYNC offset and marker time
     - ``cdc_fifo``, 121 bits, depth 4
   * - ref_clk
     - link_clk
     - marker number and time, SYNC_STATUS, SYNC_ERRORS, RESYNC toggle
     - ``cdc_fifo``, 117 bits, depth 4, written every cycle
   * - watched clocks
     - osc_clk
     - divided toggles of the reference and ADC bit clock pins, proc_clk, link_clk, rx_clk
     - ``sync_bit``, two stages, one bit each
   * - osc_clk
     - link_clk
     - REFERENCE_LOSSES (gray code), reference present
     - ``sync_bit``, two stages
   * - osc_clk
     - link_clk
     - CLOCKS, CLOCK_COUNT, CLOCK_LOSSES
     - ``link_status_fetch``, 134 bits
   * - osc_clk
     - capture osc_clk logic
     - ``capture_hold``
     - same clock, then the sequencer's ``reset_sync``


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
check only. ``make test-crossings`` runs it in CI on the
synthesized design, and ``flow/pnr.sh`` runs it before every full-size run.
On the netlist of commit b4a807a it finds 4,090 crossing endpoint bits in
149 groups, all named by the 104 rows. On the netlist of commit 6f06036 it
found 3,869 bits in 147 groups, and with the row of the reference pin
toggle (ref_clk_p into ``monitor.toggle_sync``) taken out of the table, that
run failed on the group and exited with status 1. On the netlist of commit
9fc1bf4 it finds 2,844 bits in 152 groups, all named by the 108 rows, and
with the row of the latency request (``capture.tag.request_sync``) or of the
receive side's link_rst synchronizer (``receiver.link_absent_sync``) taken
out, it reports that group as missing from the table. Because Yosys can rename a
register from one netlist to the next, the two rows of the capture
sequencer's held-domain reset stage end in ``*`` and match the stage under
either of its names.

Names come from Yosys, which names a flip-flop after the net it drives. A
register that drives an input port of another unit can therefore carry that
unit's name, and the table says so where it happens. Yosys also merges
synchronizers that take the same input in the same clock, so one row can
stand for the copies in two units (``reference_present`` and ``proc_rst``
into link_clk).

.. csv-table::
   :file: ../flow/crossings.csv
   :header-rows: 1
   :widths: 13 13 26 8 8 32

The kinds are:

* reset: an asynchronous reset assertion into a ``reset_sync``, released
  synchronously.
* bit: a level, a toggle or a gray code through ``sync_bit``.
* fifo: the pointers, port states and read data of a ``cdc_fifo``. The read
  data leaves a LUT RAM or EBR written in the other clock and is used only
  behind the synchronized write pointer.
* gray: other gray-coded pointers and counters.
* handshake: a data word held stable from before its synchronized request
  until the acknowledge (``link_config_copy``, ``link_status_fetch``, the
  capture tag, the capture latency setting, the histogram requests and
  values, the held snapshot).
* memory: EBR or LUT RAM contents written in one clock and read in the other
  only where the protocol keeps the two apart (the shadow weight set, the
  receive ring behind its descriptors, the SDRAM read slots behind the
  completion FIFO).
* pin: an output pin driven by a flip-flop.

The histogram handshake also depends on the length of a proc_clk reset. The
mode registers drop a histogram read request one cycle after they see
proc_rst (the request leaves through a copy register), and they can raise
the next one three link_clk cycles after proc_rst ends. A clear request is
not dropped, and the histogram takes it again once it leaves reset. The
dropped request must therefore have left the proc_clk synchronizer before the
histogram leaves reset, which takes about four cycles. Every proc_clk reset
request lasts at least 256 oscillator cycles (the lock qualification), so
this holds. No testbench checks it.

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
reported a path in the release run, seed 1, its committed seed
(runs/release-1.0.md, netlist of the RTL of commit c15d39a). It gives the
data path delay of the worst path of each pair, the bound that
``scripts/clock_report.py`` applies (the shorter period of the two clocks),
the endpoint of that path and the row of ``flow/crossings.csv`` that it
matched. ``<async>`` stands for a pin, and rx_clk appears under its pin
name ``rgmii_rxc``. The PLL-only clocks sdram_clk and link_txc drive only
I/O cells and have no paths. Every reported path stays below its bound. The
closest are ref_clk to osc_clk (5.85 of 10.00 ns, the reset stage that
reports a held ref_clk domain to the capture sequencer) and link_clk to
proc_clk (5.59 of 8.00 ns, the histogram clear handshake). The table is
written by ``clock_report.py --rst`` from the run's timing report. The
same script checked seeds 2 and 3 of the release run in the same way, and
found every crossing named and below its bound there too.

.. include:: crossings_routed.inc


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

The `external interface timing <io_timing.rst>`_ document turns these
assumptions into budgets. With the receive assumption, rgmii_rxc reaches
the IDDRX1F cells later than the data by the insertion delay of the primary
clock network. rx_clk is RXC itself on that network, without a PLL, so both
IDDRX1F edges follow RXC's edges at any duty cycle, and a DELAYG of 49 taps
in front of every receive cell delays the data by about the same time. The
receive budget then closes on both nibbles at 45 and 55 % duty, on assumed
figures (section "RGMII receive" of that document). The sync budget holds
if the backplane changes the sync on the falling edge of the reference.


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
and the marker check with the same IDDRX1F and ODDRX1F cells as the top
level, without the output delay of the sample clocks, and checks 84
conditions: every pulse width from 1 to 24 ticks, the offset and
``pulse_time`` against an independent tick count, a zeroing pulse 5,000
ticks after reset, a marker off the period leaving the offset alone and
setting the flag, the flag after reset, a pulse already high at the end of
reset, sample clock edges on even timestamps only (apart from the four
ticks after bit 0 of the offset changes), and exactly one low time of
20 ns for each such change. The zeroing pulses of the bench change bit 0
of the offset five times. It failed when the latency compensation was
removed (36 failures), a run made before the marker check existed.
``run.sh`` then runs the bench on a copy of the time base whose clocks
ignore the sample phase, and requires both phase checks to fail.

Two cases check the sample clock around a reset. One asserts ref_rst half a
tick before an edge while the toggle is 1, and the other stops ref_clk with
the toggle at 1, asserts ref_rst while it is stopped and starts the clock
again 10 us later. In both, the pins must be low on every edge from the
first one in reset until they rise at local time 2, and no high or low time
may be shorter than 9 ns. With the synchronous clear of the toggle (commit
419d2b8) both quiet checks failed, the second with the pins high on the
first edge after the clock returned. The 9 ns check failed when the falling
half of one ODDRX1F was tied to 0 in a copy of the bench.

The tag bench (``tb/unit/tag/run.sh``, Icarus) runs the time base with the
sample clock cell, its output delay included, and ``adc_tag``. It stops
ref_clk, resets the time base while the clock is stopped and restarts it
with another phase, and checks that every rising edge, before and after
that relock, comes the same time after its ref_clk edge and on an even
tick, and that the first one after each reset comes at local time 2. The
unit tests document gives its tag checks.

The sync test (``tb/unit/sync/run.sh``, Icarus) has two benches.

* The check bench drives the time base and the marker check from the
  committed vectors in ``tests/cases/sync`` and compares offset, flag,
  marker number and time, SYNC_STATUS, SYNC_ERRORS and the RESYNC toggle with
  ``model/sync.py`` on every tick of two epochs (55,000 ticks). The vectors
  hold a reset released in the cycle before a marker (review finding M7),
  markers without zeroing, checked markers one tick early and late, a marker
  two ticks late and two ticks early (misplaced), three ticks late and a
  skipped one (missing), invalid pulses inside and outside the window, a
  RESYNC for the last marker and one for a marker three periods back, a
  period change, a RESYNC in the cycle of a zeroing pulse, a pulse high at
  the end of reset, a period of 40 and a pulse held high over the expected
  marker. A second module on the same sync input leaves reset one cycle
  later, so it misses the first marker, and the bench checks that its flag
  and timestamp equal the first module's on every tick before a RESYNC.
* The register bench runs the time base, the check and ``sync_registers``
  with ref_clk at 100 MHz and link_clk at 125 MHz and drives the extension
  handshake. It checks the SYNC_PERIOD range (15 and 2**24 refused, 16 and
  2**24 - 1 taken and read back), bad and read-only accesses, zeroing and
  markers, a misplaced marker, a RESYNC accepted (offset equal to
  marker time less global time, synchronized three periods later), a wrong
  marker number and words out of order (status 2), a RESYNC straddling a
  reference loss with the old and with the new loss count (status 4), reads
  and a RESYNC while the reference is lost (status 3), a link_clk reset
  keeping SYNC_PERIOD and REFERENCE_LOSSES, reads in the first cycle after
  that reset (SYNC_PERIOD answered, MARKER_NUMBER status 3 while ref_clk is
  still in reset), the period sent again after a
  ref_clk reset, and a reference loss while a RESYNC is carried out (status
  3).

``run.sh`` runs each bench, then plants bad inputs and requires failures:
the check bench with a marker moved by two ticks (11,000 failures), with a
checked marker left out (58,211), with a RESYNC offset off by one (6,100)
and with module B released together with A (the split-marker check fails),
the register bench with a wrong marker
number in the accepted RESYNC, with the reference loss left out of the
straddling case, and with the reference kept during the lost case, each of
which must fail its named check. These figures come from the runs of the
commit that adds this text.

The clock monitor test (second bench of ``tb/unit/clocking/run.sh``) runs
``clock_reset``, ``clock_monitor`` and ``monitor_registers`` with the PLL and
oscillator models and checks 47 conditions: no clock present and no hold
before 4,096 cycles, CLOCKS and every CLOCK_COUNT within 2 of the expected
value after one window, the loss of the reference, PHY clock, rx_clk and
each ADC bit clock 64 to 80 cycles after it stops, the holds of that domain
alone, presence again 4,096 to 4,120 cycles after it resumes, the release of
every domain, REFERENCE_LOSSES and CLOCK_LOSSES (the reference counts two
with proc_clk), a CLOCK_LOSSES read in the first cycle after a link_clk
reset, and a 0.5 us gap in the reference that is no loss but restarts local
time. It must fail with the reference at 90 MHz and with an
outage too short to be a loss, and ``run.sh`` checks both.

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
full flag rises one word later than it must. ``run.sh`` also fails when the
FIFO's own assertion prints an error. With the registered fill flag taken
from the compare for no read, whatever the read term, the first ratio with
``EBR`` set printed 403 assertion errors and failed 17 checks.

Not covered: the PLL and I/O cell models are written from the primitive
descriptions, not checked against silicon. In particular the one-cycle latency
of IDDRX1F and the CPHASE convention of the main PLL are assumptions of the
models. Metastability and the pointer disturbance by an asynchronous reset
cannot occur in these simulations, so the extra pointer stage is covered by
the argument above only. The oscillator model runs at exactly 62 MHz, while
the OSCG of the device is untrimmed, so the CLOCK_COUNT figures and the
monitor's time limits move with it on silicon. No test drives a record
through the time crossing while the offset changes, so the rule that such a
record may carry the old offset is shown by the design only.
