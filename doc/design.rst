Design of the event-processing image
====================================

The image runs on an LFE5U-85F-8BG756 and serves two crystal blocks, A and B.
Each block has its own chain from the ADC lanes to finished records, and the
two chains meet in a time-ordered merge that feeds the Gigabit Ethernet link.
The register protocol on the same link loads settings, windows, gain and
correction maps and network weights.

The chain of one block is:

1. ADC lane capture deserializes 16 data lanes and the frame clock, aligns
   words, tags every sample with the local time of its conversion and hands
   one vector of 16 samples per ADC clock to proc_clk.
2. Sixteen channel front ends track the baseline and fire a leading-edge
   trigger. The event builder forms one block trigger, integrates all sixteen
   channels over one window that starts a fixed number of samples before the
   trigger, detects pile-up and fits the leading edge of the summed pulse.
3. The coarse window on the uncorrected energy decides which events go on.
4. Normalization applies the channel gains and divides by the sum.
5. Admission control and the network queue hold events for the array.
6. The network array computes x, y, depth of interaction and the scatter
   score.
7. Energy correction applies the position map, checks the fine window and
   builds the record.
8. The merge releases records of both blocks in time order, frames are
   assembled and sent.

Beside this path, calibration mode carries the sixteen integrals of every
event from admission to the record in a FIFO of their own, a ring in each
block keeps the raw samples for snapshots, and each block counts an energy
and a position histogram. These are described in the modes document.

Every figure that the RTL must reproduce is defined in `Processing
arithmetic`_. The Python model in ``model/`` implements the same definitions,
and the testbench compares every record bit for bit.


Processing arithmetic
---------------------

All operations are on integers. ``>>`` is an arithmetic shift (floor),
``sat16`` saturates to [-32768, 32767], and ``clamp(v, lo, hi)`` limits
``v`` to [lo, hi]. The front end runs once per ADC sample, so its results do
not depend on proc_clk timing.

Samples and tags
~~~~~~~~~~~~~~~~

A sample ``x[c][n]`` is the 12-bit unsigned code of channel ``c`` (0 to 7 are
the row sums, 8 to 15 the column sums) at sample index ``n``. Its tag is the
local time of its conversion in 10 ns ticks. Conversions fall on ticks of
one parity, the even timestamps once a zeroing pulse or RESYNC has set the
offset, so consecutive samples of one ADC differ by exactly 2 in tag.

Baseline
~~~~~~~~

Each channel keeps a baseline ``bl`` with 8 fractional bits (20 bits
unsigned). The baseline is updated on a delayed copy of the samples,
``xd[c][n] = x[c][n - PRE]`` with ``PRE = 4``. Processing of a channel starts
at the first sample index for which ``xd`` exists (the fifth sample after the
front end leaves reset), and ``bl`` is then initialized to ``xd << 8``. On
every later sample ``n``::

    if not busy[n]:
        bl = bl + (((xd[c][n] << 8) - bl) >> k)

where ``k`` is BASELINE_SHIFT (3 to 10) and ``busy[n]`` is defined under
`Block trigger and pile-up`_. The update of sample ``n`` happens after the
trigger decision of sample ``n``, so ``bl_prev`` below is always the value
left by sample ``n - 1``.

Channel trigger
~~~~~~~~~~~~~~~

For each channel and sample::

    d[c][n]     = x[c][n] - (bl_prev >> 8)              signed 13 bits
    over[c][n]  = d[c][n] >= THRESHOLD
    below[c][n] = d[c][n] <  THRESHOLD - HYSTERESIS
    fire[c][n]  = over[c][n] and armed[c]
    armed[c]    = 0 if fire[c][n] else (armed[c] or below[c][n])

``armed`` is 0 after reset, so a channel must see one sample below the
re-arm level before it can fire. While acquisition is disabled (CONTROL bit
0 clear) ``fire`` is forced to 0, but the baseline and ``armed`` keep
running.

Block trigger and pile-up
~~~~~~~~~~~~~~~~~~~~~~~~~

``any_fire[n]`` is the OR of ``fire[c][n]`` over the 16 channels. The block is
idle or inside the busy period of one event.

* Idle and ``any_fire[n]``: a block trigger at ``T = n``. The trigger
  counter is incremented, and ``busy_end = T + W + H - 1`` with ``W`` =
  WINDOW_LENGTH (8 to 32) and ``H`` = HOLDOFF (0 to 63).
* Busy, ``T < n <= T + ABSORB`` (``ABSORB = 4``): fires belong to the same
  pulse and are ignored.
* Busy, ``T + ABSORB < n <= busy_end`` and ``any_fire[n]``: a pile-up
  trigger. The trigger counter and the pile-up counter are each incremented
  by one, the event is marked piled up, and
  ``busy_end = max(busy_end, n + W + H - 1)``.
* At ``n = busy_end`` the event ends. A piled-up event adds one to the
  pile-up counter and leaves no record. A clean event goes on.

``busy[n]`` is true for ``T <= n <= busy_end``, so the baseline is frozen from
the trigger sample to the end of the busy period.

Integration
~~~~~~~~~~~

All sixteen windows start on the same delayed sample. With ``B[c]`` the
baseline of channel ``c`` as left by sample ``T - 1``::

    I[c] = sum(xd[c][T + i] for i in 0 .. W-1) - ((W * B[c]) >> 8)

``xd[c][T + i] = x[c][T - PRE + i]``, so the window begins ``PRE`` samples
before the trigger. ``I[c]`` is signed 18 bits. The uncorrected energy is
``E = sum(I[c])`` over all 16 channels, signed 23 bits.

Leading-edge fit
~~~~~~~~~~~~~~~~

The summed pulse is ``s[n] = sum(d[c][n])`` over the 16 channels (signed 17
bits). A least-squares line through ``s[T-1]``, ``s[T]`` and ``s[T+1]`` is
extrapolated to the baseline. The distance back from the trigger sample, in
units of 1/1024 tick (one sample is 2048 units), is::

    a = s[T-1] + s[T] + s[T+1]
    m = 3 * (s[T+1] - s[T-1])
    if a <= 0:                 back = 0,        clamped
    elif m <= 0:               back = BACK_MAX, clamped
    elif 4096 * a >= BACK_MAX * m:  back = BACK_MAX, clamped
    else:                      back = (4096 * a) // m

``BACK_MAX = 6144`` (three samples, the longest back-extrapolation ``S``).
The fit-clamped flag is set in the three clamped cases. The fine local time
of the event is ``time = tag(T) * 1024 - back``. The RTL computes the
quotient with a restoring divider, so no multiplier is used.

Coarse window
~~~~~~~~~~~~~

A clean event goes on if ``COARSE_LOW <= E <= COARSE_HIGH`` (E signed, the
limits unsigned 22 bits). Otherwise it is dropped with reason coarse.

Normalization
~~~~~~~~~~~~~

::

    u[c]  = min((max(I[c], 0) * GAIN[c]) >> 14, 2**17 - 1)    GAIN is Q2.14
    U     = sum(u[c])
    if U == 0: n[c] = 0 for all c
    else:
        p   = index of the leading one of U  (U < 2**21)
        if p >= 16: U1 = U >> (p - 16), u1[c] = u[c] >> (p - 16)
        else:       U1 = U << (16 - p), u1[c] = u[c] << (16 - p)
        R     = 2**33 // U1                   (2**16 <= R <= 2**17)
        n[c]  = (u1[c] * R) >> 21              (0 .. 4096)

The network inputs ``n[c]`` are activations in Q3.12 (4096 is 1.0).

Admission control
~~~~~~~~~~~~~~~~~

Admission is decided from tags, so it is exact and independent of proc_clk
timing. Time is counted in units of 2 ns, where a tick is 5 units and a
proc_clk cycle 4 units. For each event that passed normalization::

    ready = 5 * tag(T)
    start = max(ready, last_start + 4 * D)        D = 208
    if start - ready <= ADMIT_LIMIT * 4 * D:  admit, last_start = start
    else:                                     drop with reason queue

``last_start`` is minus infinity after a proc_clk reset. ADMIT_LIMIT
defaults to 37, so an admitted event waits at most 37 event intervals
(61.6 us) before the first layer. The array serves one event every ``D``
cycles, so the real wait tracks this virtual schedule within the fixed
transfer latency, and the network queue (64 events) cannot overflow.

Network
~~~~~~~

The network is 16, 128, 64, 32, 4 with ReLU after the hidden layers. Each
layer ``l`` has int8 weights ``W[j][i]``, int16 biases ``b[j]`` and a shift
``sh`` (1 to 15) from the weight set that the event carries::

    acc[j] = (b[j] << sh) + sum(W[j][i] * a[i])       exact, 32 bits
    y[j]   = sat16((acc[j] + round) >> sh)
    a'[j]  = max(y[j], 0)        hidden layers only

where ``round = 1 << (sh - 1)`` for ``sh`` from 1 to 15 and ``round = 0``
for ``sh = 0``, which a cleared shift register selects.

The four outputs are x, y, depth and the scatter score, all in units of
1/128 mm (4096 is 32 mm), and the record carries all four. The weight set is
chosen when an event enters the first layer, and the event keeps it through
all four layers. Every set has four output rows. The weight memories have no
reset, so a set computes with whatever its memories hold, and a score row
that a load did not rewrite stays that of an earlier load (interface
document, section "Memories").

Energy correction, fine window and record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    ix   = clamp((x + 4096) >> 9, 0, 15)       4 mm cells over -32 .. 32 mm
    iy   = clamp((y + 4096) >> 9, 0, 15)
    iz   = clamp(depth >> 9, 0, 3)             4 mm layers over 0 .. 16 mm
    cell = iz * 256 + iy * 16 + ix
    Ec   = min((max(E, 0) * MAP[cell]) >> 14, 2**24 - 1)     MAP is Q2.14

The event is dropped with reason fine unless ``FINE_LOW <= Ec <= FINE_HIGH``.
Otherwise its record is built as described in the interface document, with
timestamp ``(tag(T) - offset) * 1024 - back``, where ``offset`` and the
unsynchronized flag are those in force when the record is built.

Watermark and merge
~~~~~~~~~~~~~~~~~~~

Each block tracks the tags of its events in flight, from the block trigger
to the moment the event becomes a record in the record FIFO or is counted as
a pile-up or a drop. Events are not decided in trigger order, because a
pile-up or a coarse drop can be decided while an older event is still in the
array. The tag FIFO therefore has a pending section, from the trigger to
admission, and an admitted section, from admission to the record. The front
end removes a piled-up event from the tail of the pending section, admission
moves the head from one section to the other or removes it as a drop, and
the energy stage removes the head of the admitted section. The oldest tag in
flight is the head of the admitted section, or of the pending section when
nothing is admitted. The block watermark, in ticks, is::

    if events in flight:            wm = oldest tag - BACK_TICKS
    elif capture delivers samples:  wm = newest sample tag + 2 - BACK_TICKS
    else:                           wm = local time - FRONT_END_LATENCY - BACK_TICKS

with ``BACK_TICKS = 6``. The result saturates at 0 and is held monotonic. While capture is in
reset, the event being integrated is dropped with reason reset and the
watermark stays at the oldest tag still in the chain, so records of the other
block wait for older events that are still queued. It follows local time only
once the chain is empty.

Every future record of a block has ``time >= wm * 1024``. The merge looks at
the head record of each block's record FIFO:

* Both present: the smaller ``time`` leaves first, block A on a tie.
* Only A's head: it leaves when ``time <= wm_B * 1024``.
* Only B's head: it leaves when ``time < wm_A * 1024``.

Records of one block are in time order, because two events of one block are
at least ``W + H`` samples apart and the fit moves a time back by at most
three samples. The merged stream is therefore sorted by ``time`` with ties
broken towards block A, whatever the proc_clk timing. The testbench checks
the record stream in this order and does not depend on frame boundaries.

Counters
~~~~~~~~

Per block: triggers, records, pile-ups, and drops by reason (coarse, queue,
fine, reset, output). A record is counted once the transmitter has started
its frame. A record that was built and then lost in the outbound path is an
output drop instead. Once a block is idle and its records have left::

    triggers = records + pileups + drops_coarse + drops_queue + drops_fine
             + drops_reset + drops_output

The counters are 32 bits and wrap, so the identity holds modulo 2**32.


Unit interfaces
---------------

The units below are joined in ``rtl/courante_top.sv``. Types and constants
are in ``rtl/courante_pkg.sv``. Multi-channel buses are packed with channel
``c`` in bits ``[w*c + w-1 : w*c]``. A stream is a valid/ready pair: a word
moves on a cycle in which both are high. Unless stated, a unit runs on
proc_clk with the synchronous active-high reset ``proc_rst``.

.. list-table:: Block front end (``block_frontend``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - sample_valid, samples, sample_tag, capture_ready
     - in
     - 1, 16x12, 48, 1
     - from ``adc_capture``, one vector per ADC clock
   * - block_config
     - in
     - block_config_t
     - settings of this block
   * - acquire
     - in
     - 1
     - CONTROL bit 0
   * - event_valid, event_ready
     - out, in
     - 1
     - clean event after the busy period
   * - event_integrals
     - out
     - 16x18
     - signed ``I[c]``
   * - event_side
     - out
     - event_side_t
     - tag, back, fit clamped, energy ``E``
   * - count_trigger, count_pileup
     - out
     - 1, 2
     - increments this cycle
   * - count_drop_reset
     - out
     - 1
     - event aborted by a capture reset
   * - trigger_push, trigger_tag
     - out
     - 1, 48
     - block trigger and its tag, valid with trigger_push
   * - fate_pop
     - out
     - 1
     - a pile-up event ended or an event was aborted by a reset
   * - newest_tag, newest_valid
     - out
     - 48, 1
     - tag of the last processed sample

.. list-table:: Event preparation (``block_prepare``): coarse window, normalization, admission, network queue, tag FIFO and watermark
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - event_*
     - in
     -
     - from ``block_frontend``
   * - trigger_push, trigger_tag
     - in
     - 1, 48
     - block trigger, pushed into the tag FIFO
   * - fate_pop_frontend
     - in
     - 1
     - the newest pending event ended as a pile-up or reset drop
   * - fate_pop_record
     - in
     - 1
     - the oldest admitted event became a record or a fine-window drop
   * - local_time_proc, capture_ready, newest_tag, newest_valid
     - in
     - 48, 1, 48, 1
     - for the watermark
   * - net_valid, net_ready
     - out, in
     - 1
     - to the array
   * - net_act
     - out
     - 16x16
     - activations ``n[c]``
   * - net_side
     - out
     - event_side_t
     - carried through the array
   * - count_drop_coarse, count_drop_queue
     - out
     - 1, 1
     - increments
   * - watermark
     - out
     - 48
     - block watermark in ticks

.. list-table:: Network array (``nn_array``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - in_valid, in_ready, in_act, in_side
     - in, out, in, in
     - 1, 1, 16x16, SIDE_BITS
     - one event, at most one every 208 cycles, ``in_ready`` from the credit register
   * - active_set
     - in
     - 1
     - synchronized weight-set select, staged twice and sampled at first-layer entry
   * - set_in_use
     - out
     - 2
     - an event in the array uses set 0 or set 1
   * - out_valid, out_ready, out_position, out_set, out_side
     - out, in, out, out, out
     - 1, 1, 4x16, 1, SIDE_BITS
     - x, y, depth and score in 1/128 mm
   * - layer_shifts
     - in
     - 2 x layer_shifts_t
     - shifts of weight sets 0 and 1, from SHIFTS_SET0 and SHIFTS_SET1
   * - link_clk, link_rst, weight_write, weight_address, weight_data
     - in
     - 1, 1, 1, 17, 32
     - link_clk write port of the weight and bias memories (address map in the interface document)

.. list-table:: Energy correction and record (``energy_record``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - position, set, side, valid/ready
     - in
     -
     - from ``nn_array``
   * - offset, unsynchronized, calibration
     - in
     - 48, 1, 1
     - proc_clk copies from the time base, CONTROL bit 1
   * - admit_taken, admit_integrals, admit_refused
     - in
     - 1, 16x18, 1
     - every event handed to ``block_prepare`` with its integrals, and its coarse or queue drop one cycle later
   * - record_valid, record_ready, record_data, record_time
     - out
     - 1, 1, 513, 58
     - record word (kind in bit 512, byte 0 in bits 511:504, a plain record padded with zeros) and its merge key
   * - count_record, count_drop_fine, fate_pop
     - out
     - 1
     - increments, count_record registered one cycle after the merge takes the record
   * - link_clk, link_rst, map_write, map_address, map_data
     - in
     - 1, 1, 1, 10, 16
     - correction map writes, applied in proc_clk between lookups

.. list-table:: Merge and link (``merge``, ``link_engine``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - record_*[2], watermark[2]
     - in
     -
     - both blocks
   * - count_drop_output[2]
     - out
     -
     - record lost because the outbound buffer was full
   * - txd, tx_en, tx_er (link_clk)
     - out
     - 8, 1, 1
     - SDR side of the RGMII transmit cells
   * - rxd, rx_dv, rx_er (rx_clk)
     - in
     - 8, 1, 1
     - SDR side of the RGMII receive cells
   * - block_config[2], control (proc_clk)
     - out
     -
     - settings copied from the link_clk registers
   * - weight_*, map_* (link_clk)
     - out
     -
     - memory writes to each block
   * - counter increments (proc_clk)
     - in
     -
     - per block, crossed into the link_clk counters


Sizes and margins
-----------------

Network array and event interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One event needs 16 x 128 + 128 x 64 + 64 x 32 + 32 x 4 = 12,416
multiply-accumulates, or 4.97 GMAC/s per block at 400,000 events per second.
Each layer has its own lanes and works on a different event, so the event
interval D is set by the slowest layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - MACs
     - Lanes
     - Schedule
     - Cycles per event
   * - 16 to 128
     - 2,048
     - 10
     - 13 groups of 10 outputs x 16 inputs
     - 208
   * - 128 to 64
     - 8,192
     - 40 (5 rows x 8 columns)
     - 13 groups of 5 outputs x 16 inputs per column
     - 208
   * - 64 to 32
     - 2,048
     - 11
     - 3 groups of 11 outputs x 64 inputs
     - 192
   * - 32 to 4
     - 128
     - 1
     - 4 outputs x 32 inputs
     - 128

D = 208 cycles is 1.664 us at 125 MHz, so the array serves up to 601,000
events per second and is 67 % busy at 400,000. Each block uses 62
multipliers and 17 weight memories.

Network queue and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With Poisson arrivals at 400,000 per second and deterministic service D, the
queue is M/D/1 with load 0.666. From the exact M/D/1 waiting-time
distribution, the wait exceeds 40 us with probability 7.9 x 10^-9 and
61.6 us (37 intervals) with probability 3.8 x 10^-13. Admission control
refuses an event that would wait longer than 37 intervals, so at 400,000
events per second about one event in 77 days per block becomes a queue drop,
and at any higher rate the wait of every admitted event stays within 61.6 us.
The queue then holds at most 37 events, and its 64 entries leave margin for
the transfer latency between the virtual schedule and the array.

Latency budget
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage, link not paused
     - Latency
   * - ADC conversion and capture (ADC latency assumed at most 20 clocks)
     - 0.5 us
   * - Front end, event builder, coarse window, normalization (W + H = 24 samples and 89 cycles)
     - 1.2 us
   * - Network queue wait, bounded by admission control
     - 61.6 us
   * - Network pipeline, 4 x D (794 cycles from the transfer into the array to its output)
     - 6.7 us
   * - Energy correction and record
     - 0.2 us
   * - Frame flush timer
     - 5 us
   * - One maximum frame already on the wire
     - 12.3 us
   * - The record's own frame, up to a full frame after a burst
     - 12.3 us
   * - Total
     - 99.8 us

The merge wait is not added, because a record waits at most until the
slowest older event of the other block is done, and that event is itself
inside the same budget.

The registers added for timing sit inside these rows. The capture FIFO's
write register adds one sclk cycle (6.7 ns) to capture, and the transfer
into the array adds 2 proc_clk cycles (16 ns) before the first layer, which
the 762 cycles of the network row include. The decision stage of the front
end and the two-step input select of normalization add one cycle each, and
the fabric registers before and after the final normalization multiplier
two, to the 89 cycles of the front-end row. The registered corrected energy adds
one cycle to the energy stage, whose 11 cycles (88 ns) stay inside its row.
The activation tree, the
weight-write stages, the settings slices and the counter stage add nothing
to the path of an event.

Link bandwidth
~~~~~~~~~~~~~~

A record frame adds 50 bytes of preamble, headers, FCS and gap, and 12 bytes
of payload header, to its 24-byte records. At 800,000 records per second with
a 5 us flush, a frame carries about five records, so the link carries about
230 Mb/s, of which 154 Mb/s is record payload. A full frame of 61 records
is 1,514 bytes on the wire, or 12.1 us. Calibration mode, with 64-byte
records, uses 409.6 Mb/s of records and 80 Mb/s of overhead, about 490 Mb/s
(modes document, section "Link load"). A full calibration frame of 23
records is 1,522 bytes on the wire, or 12.2 us.

SDRAM
~~~~~

The SDRAM is assumed to be a 16M x 32 SDR part with CAS latency 3 at
100 MHz, 400 MB/s peak. The record ring takes 48 MB of whole frames, about
2.2 s at the full record rate and 0.9 s in calibration mode. The snapshot
ring takes the other 16 MB. During a drain at the full rate the SDRAM
carries at most 125 MB/s of reads and 22.4 MB/s of writes. The SDRAM
document gives the controller, the rings and the interface timing budget.

Clocks, resets and crossings
----------------------------

The clocks, the PLL settings and what a reset of each domain alone does are
given in the clocks document. Every unit document lists its own crossings
with the synchronizer and the bound on the routed delay:

.. list-table::
   :header-rows: 1

   * - Crossings
     - Document
   * - reset requests, PLL lock, local time and offset into proc_clk, sync
     - clocks, section "Crossings in these units"
   * - ADC gearing clock to proc_clk, ref_clk and osc_clk, tag base, training
     - capture, section "Clock crossings"
   * - records, settings copy, weight-set status, counters, PAUSE, requests
     - link, section "Clock crossings"
   * - ring commands, read completions, read slots, SDRAM ready
     - SDRAM, section "Clock crossings"
   * - weight and bias writes (dual-clock EBR), correction map writes
     - array, and ``energy_record``'s own gray-pointer FIFO
   * - mode settings, histogram requests, held snapshots and their ring reads
     - modes, section "Clock crossings"

Every multi-bit crossing is a gray-pointer FIFO, a gray count, a dual-clock
memory read only behind a synchronized pointer, or a request and
acknowledge with data held stable. nextpnr cannot bound a path between
clocks, so ``scripts/clock_report.py`` reads the worst routed path of every
pair of clocks from the timing report and fails the run when it exceeds the
shorter of the two periods. In the full-size runs recorded so far no crossing
exceeds its bound.

A reset of one domain alone has these effects on the chain, beyond those in
the clocks document. A capture reset drops the event being integrated with
reason reset and holds the watermark at the oldest tag still in the chain. A
proc_clk reset empties the chain and the merge, and takes its settings again
from link_clk when it ends. A link_clk reset empties the outbound buffer and
restarts the register protocol at number 0, and keeps the active weight sets.
An rx_clk reset drops the frame being received.


Resources
---------

.. list-table::
   :header-rows: 1

   * - Resource
     - Device
     - Plan
     - Whole design, full-size run 10
   * - LUT4 and carry cells (TRELLIS_COMB)
     - 83,640
     - about 55,000
     - 53,552
   * - Flip-flops
     - 83,640
     -
     - 55,547
   * - LUT RAM (TRELLIS_RAMW)
     - 10,455
     -
     - 1,207
   * - EBR
     - 208
     - 134
     - 77
   * - MULT18X18D
     - 156
     - 134
     - 130: 124 in the arrays, 4 normalization, 2 energy

The normalization and the leading-edge fit need fewer multipliers than the
estimate (two and none per block). The EBR count was not compared with the
estimate unit by unit. The flip-flop count is high for the LUT count,
because the arrays, the settings copies and the crossings are pipelined for
timing.


Contradictions between figures
-------------------------------

Where two figures of the specification disagree, the external one is kept.

* The SDRAM was to sit on the bottom side. The bottom side of the CABGA756
  package has 37 user pins, 24 in bank 4 and 13 in the configuration bank 8,
  and a 32-bit SDR SDRAM needs 57. The external part is kept, the clock,
  command, bank and address pins (21) are in bank 4, and the data bus and
  masks (36) are in bank 6 at the lower left corner, next to the bottom.
* The estimate gives the arrays 96 multipliers, 48 per block. With 48 lanes
  the event interval is at least 12,384 / 48 = 258 cycles (2.06 us), the load
  at 400,000 events per second is 0.83, and the wait exceeds 60 us for
  1.8 x 10^-5 of events, about seven late records per second per block. The
  100 us bound is kept, so each block has 62 lanes and D = 208.
* Time order and ride-through of link pauses conflict with the 100 us bound
  just after a pause. The ring drains at the link rate less the live rate, so
  a pause of length P takes 233.6 / (1000 - 233.6) P = 0.30 P to drain at
  the full record rate, and records born during the drain wait behind the
  backlog. Time order and ride-through are kept, and the 100 us bound
  applies to records born once the ring is empty.
* The plan gives calibration mode about 400 Mb/s. With the 50 bytes of
  overhead of each of the 200,000 frames per second it needs about
  490 Mb/s, so a pause of length P takes 490 / (1000 - 490) P = 0.96 P to
  drain in calibration mode rather than 0.67 P. The frame layout of the
  interface document is kept, and the larger figure is the one to plan
  with.
