ADC lane capture
================

Each block has one ``adc_capture``. It deserializes the 16 data lanes and the
frame lane of its ADC, trains a delay on every lane, finds the word boundaries
and hands one vector of 16 samples per ADC clock to proc_clk. Every vector
carries the local time of its conversion as a tag. The tag is counted from
one measurement made after alignment, so the phase of the bit clock has no
effect on it once the lanes are aligned.

The ADC sends 12-bit words MSB first at 600 Mb/s per lane, DDR on a 300 MHz
bit clock. The frame lane is high for the first six bits of every word. The
bit clock pin drives an ECLKSYNCB, whose output is the 300 MHz edge clock
(eclk), and a CLKDIVF divides it by two into the 150 MHz gearing clock
(sclk). Every lane passes through a DELAYF and an IDDRX2F, which delivers four
bits per sclk cycle with Q0 the earliest. A gearbox per lane slips the bit
stream by 0 to 15 bits and assembles one word every three sclk cycles.

The files are ``rtl/adc_capture.sv`` (top), ``adc_sequencer.sv`` (osc_clk
start-up and reset), ``adc_gearbox.sv`` (slip and word per lane),
``adc_align.sv`` (training and word search in sclk), ``adc_spi.sv`` (register
writes to the ADC), ``adc_tag.sv`` (ref_clk measurement) and
``adc_output.sv`` (proc_clk output). The vectors cross to proc_clk in a
``cdc_fifo`` of 16 entries in six EBRs, written through its write register
(``WRITE_STAGE`` and ``EBR``, clocks document, section "Dual-clock FIFO"), so
that the write term of a strobe drives one register and not the memory. The
output loads ``samples`` and ``sample_tag`` on every proc_clk cycle, because
they count only in the cycle of ``sample_valid``, and only the tag counter
waits for the read term.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - bit_clk_pin, frame_pin, data_pins
     - in
     - 1, 1, 16
     - pins
     - lane inputs after the LVDS buffers, the bit clock on a PCLK pin
   * - ref_clk, ref_rst, local_time
     - in
     - 1, 1, 48
     - ref_clk
     - local time in 10 ns ticks
   * - sample_phase
     - in
     - 1
     - ref_clk
     - bit 0 of local time at the conversions, bit 0 of the sync offset
   * - proc_clk, proc_rst
     - in
     - 1, 1
     - proc_clk
     -
   * - osc_clk, osc_rst
     - in
     - 1, 1
     - osc_clk
     - start-up sequencer and clock monitor
   * - adc_spi_cs_n, adc_spi_sclk, adc_spi_mosi
     - out
     - 1, 1, 1
     - sclk
     - ADC register writes. adc_spi_miso is not used.
   * - capture_rst_out
     - out
     - 1
     - sclk
     - the sclk-domain reset, for status
   * - sample_valid, samples, sample_tag
     - out
     - 1, 192, 48
     - proc_clk
     - one vector per ADC clock, valid for one cycle. Channel ``c`` is in ``samples[12c+11:12c]``.
   * - capture_ready
     - out
     - 1
     - proc_clk
     - aligned and the tag base is known
   * - latency_ticks
     - in
     - 16
     - proc_clk
     - K of the tag measurement, register CAPTURE_LATENCY
   * - train_request
     - in
     - 1
     - proc_clk
     - a rising edge restarts capture and training
   * - status
     - out
     - 32
     - proc_clk
     - see `Status`_

``samples`` is packed, as every multi-channel bus in the design, so that the
block front end takes it without conversion. The ``BLOCK`` parameter has no
effect on the logic.


Start-up
--------

The sequencer in osc_clk holds the gearing and the sclk domain in reset until
ref_clk and proc_clk are out of reset. It then stops eclk at the ECLKSYNCB,
releases CLKDIVF and all IDDRX2F, and starts eclk again, each step eight
osc_clk cycles long. Releasing the gearing with eclk stopped makes CLKDIVF and
every IDDRX2F start on the same edge, so they agree on which eclk edges end a
group of four bits. The sclk-domain reset is released once a full window of
64 osc_clk cycles (about 1 us) has seen at least eight edges of sclk divided
by 16. The same check runs continuously afterwards and restarts capture when
the bit clock stops.


Training
--------

Training runs in sclk after every release of the sclk-domain reset. It needs
three writes to an ADC test-mode register. The writes are clocked from sclk,
so the ADC must send its bit clock from power-up, before any register is
written (assumed). The register map below is assumed
until the ADC is chosen, and the address and values are parameters of
``adc_align``.

.. list-table:: ADC register writes (assumed)
   :header-rows: 1

   * - Write
     - Address
     - Value
     - ADC output
   * - Deskew pattern
     - 0x0D
     - 0x0001
     - alternating bits, 101010101010 on every lane
   * - Sync pattern
     - 0x0D
     - 0x0002
     - 111111000000 on every lane, aligned with the frame
   * - Normal data
     - 0x0D
     - 0x0000
     - conversions

A write is 24 bits, the 8-bit address followed by the 16-bit value, MSB
first, with CS low for the frame. The ADC takes MOSI on the rising edge of
SCLK, which runs at sclk/16 (9.4 MHz). After each write the capture waits
SETTLE_WORDS words before it uses the lanes.

With the deskew pattern set, the lanes are trained one at a time, the frame
lane last. For each of the 128 taps of the lane's DELAYF, the capture waits 16
sclk cycles and then compares every group of four bits with the group three
cycles earlier for TRAIN_WORDS words. A tap with any difference is bad.
Because the pattern repeats every two bits and a word is three groups, a
clean lane never shows a difference. The frame lane is trained on its own
pattern in the same way.

The capture uses the first run of good taps that has a bad tap on both sides
and is at least MIN_EYE_TAPS long, and loads the delay to its centre. Taking
the first such window instead of the widest keeps the chosen sampling edge,
and so the latency, within one bit time of its lowest value. If no window is
bounded on both sides, which happens when the delay line is shorter than one
bit time plus one window, the widest window is used and status bit 5 is set.
A lane without a single bad tap has no transitions and fails training.

Word alignment
~~~~~~~~~~~~~~

With the sync pattern set, the frame lane's slip is tried at 6, 7, 8 and 9
bits at each of the three word phases, until 16 words in a row read
111111000000 at the word strobe. The data lanes then try twelve slips at
once, from 6 bits below to 5 bits above the frame slip, and each lane keeps
the slip at which it reads the sync pattern for 16 words. Each rotation of
the pattern is distinct, so exactly one slip in any twelve matches. This
limits the offset between a data lane and the frame lane, after training, to
between 6 bits late and 5 bits early. That covers the assumed board skew of
half a bit plus a few whole bits and the one-bit difference that training can
add. Any lane without a match fails the alignment.

The capture then writes normal mode, waits SETTLE_WORDS words and starts to
write one vector per word strobe. In operation the frame word is checked at
every strobe.

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - TRAIN_WORDS
     - 64
     - words checked per tap
   * - MIN_EYE_TAPS
     - 16
     - shortest window that counts as bounded
   * - SETTLE_WORDS
     - 256
     - wait after each ADC register write
   * - SEARCH_WORDS
     - 16
     - words checked per slip
   * - SPI_HALF_PERIOD
     - 8
     - sclk cycles per half period of the ADC SCLK

With the defaults, training and alignment take about 3.2 ms from the release
of the sclk-domain reset. Most of it is the delay scan, 17 lanes of 128 taps
of 216 sclk cycles (3 x TRAIN_WORDS + 24).


Tags
----

A sample is tagged with the local time of its conversion, in ticks of 10 ns.
The forwarded ADC clock rises after the ref_clk edge on which bit 0 of local
time becomes the sample phase ``p``, which is bit 0 of the sync offset
(clocks document, section "ADC sample clock"). Every conversion therefore
falls on a tick of that parity, and consecutive samples differ by 2. ``p``
is 0 from every ref_clk reset until a zeroing pulse or RESYNC sets the
offset, so conversions then lie on even ticks.

When the first vector is written after alignment, the sclk side toggles a
marker. In ref_clk the marker passes two flip-flops, and in the cycle after
the second one changes, local time is kept as the arrival ``t_a``. The tag
base is then::

    tag_base   = 2 * floor((t_a - K - p) / 2) + p
    sample_tag = tag_base + 2 * n

where ``K`` is latency_ticks and ``n`` counts vectors from 0 at the marked
one. ref_clk keeps ``K + p`` and ``p`` in two registers loaded in the same
cycle, so the base is one subtraction and comes from one value of each.

When ``p`` changes, the time base slips the ADC clock by one tick and the
top level raises train_request, so the capture trains again and measures a
new base on the new phase. Samples converted before the slip keep their
tags on the old phase, which is correct for them. The request stops the
capture within about 0.2 us of the change, before the first conversion
after the slip leaves the ADC L clocks later. The base crosses to proc_clk as a level with a valid bit, and the
output does not read the FIFO until it has arrived. The FIFO holds the
vectors written in the meantime, about 100 ns worth.

``K`` reaches ref_clk through a handover of its own. When latency_ticks
differs from the value held in proc_clk and no handover is in flight, the
proc_clk side takes the new value into a holding register and flips a
request toggle. ref_clk takes the held value into its own register once the
toggle has passed a two-stage ``sync_bit``, and returns the toggle as the
acknowledge through another ``sync_bit``. The held value changes only after
the acknowledge, so ref_clk never reads it while it moves. A new value
reaches ref_clk about five ref_clk cycles after it reaches proc_clk. The
base is formed in one cycle from the ref_clk register, so every tag of one
alignment comes from one value of CAPTURE_LATENCY, the old or the new. A
write during an alignment is used by that alignment or by the next one, as
the interface document states ("Interface of the event-processing image",
section "Block registers"). Neither side of the handover is reset, so a
reset of ref_clk or proc_clk alone cannot leave the two sides out of step.

Arrival window
~~~~~~~~~~~~~~

Let ``T0`` be the tick of the marked conversion and ``W`` the time in ticks at
which the marker reaches the first ref_clk flip-flop. The first ref_clk edge
after ``W`` takes it, so ``t_a = ceil(W) + 1``. The base equals ``T0`` exactly
when ``t_a - K`` is ``T0`` or ``T0 + 1``, that is when::

    K - 2 < W - T0 <= K

The window is two ticks (20 ns) wide. Within it the result does not depend on
where ``W`` falls, so the quantization of ``t_a`` costs nothing. Only near its
two ends can a metastable first flip-flop move the result.

``W - T0`` is the ADC latency of L clocks (20 ns each) plus the terms below.
The capture term is taken from the simulation models. The marker toggles at
the sclk edge that ends the strobe cycle of the word, and counting through
the IDDRX2F model, the gearbox and the strobe, that edge is ``21 + s`` bit
times after the eclk edge that samples the last bit, where ``s`` (6 to 9) is
the frame slip. That sampling edge is 11.5 bit times plus the trained data
delay ``d`` after the word starts at the pin. The capture term is therefore
38.5 to 41.5 bit times plus ``d``. Training centres the first bounded window,
so ``d`` lies within one bit time above its lowest value, 0.70 ns in the
models (50 ps insertion and 26 taps of 25 ps for a 50-tap window). The same
holds when the widest window is used instead, because that happens only when
the delay line is shorter than one bit time plus one window. The insertion
delay of the bit clock does not appear, because training moves ``d`` by the
same amount.

.. list-table:: Terms of W - T0 beyond L clocks
   :header-rows: 1

   * - Term
     - Min (ns)
     - Max (ns)
     - Source
   * - Forwarded ADC clock, ref_clk edge to the ADC clock pin, with the
       output delay of 112 taps
     - 4.136
     - 6.462
     - external interface timing document, section "ADC sample clocks"
   * - ADC, clock edge to the start of the word L clocks later
     - 2.0
     - 6.0
     - assumed, includes drift with temperature
   * - Board, ADC outputs to the FPGA pins
     - 0.5
     - 1.0
     - assumed
   * - Capture, word start at the frame pin to the marker
     - 64.9
     - 71.5
     - models, 38.5 to 42.5 bit times plus 0.70 ns
   * - Device delays missing from the models (data input buffer, sclk insertion after CLKDIVF, marker route to the first ref_clk flip-flop)
     - 0.5
     - 3.0
     - assumed
   * - Total
     - 72.036
     - 87.962
     -

For L = 16 the arrival lies between 39.2036 and 40.7962 ticks after the
conversion, and K = 41 (window 39 to 41 ticks) is the only integer whose
window holds it. That is the default of CAPTURE_LATENCY. It leaves 2.036 ns
before the early end and 2.038 ns after the late end, with every term at
either extreme, so the budget needs no measurement on the board. The tag
bench tags samples at both ends of this range, and just outside it, with
the sample clock cell and the default K (unit tests document). In general
K = 2L + 9. An ADC of the assumed latency limit, 20 clocks, needs K = 49.
The default assumes L = 16, which must be checked against the data sheet
once the ADC is chosen.

The first term comes from the ODDRX1F and LVDS figures of the Trellis
timing database, an assumed board and the DELAYG behind the ODDRX1F. That
delay of 112 taps (2.24 to 3.36 ns) was chosen to centre the range in the
window. Without it the range was 69.796 to 84.502 ns and its early end lay
0.204 ns outside the window (release 1.0).

The margins are what the ADC delay may move beyond its assumed range, at the
moment of the measurement, before a tag is off by two ticks. Drift of the
bit clock phase after the measurement does not move any tag, because tags
are counted. Data and bit clock come from the same ADC and drift together,
so the drift does not move the sampling point within the eye either. Only
drift between lanes eats into the eye, and half a window (about 600 ps in
the models) is left for it before you must retrain.

The IDDRX2F latency is that of the simulation model, which keeps the bit
order of the primitive but whose internal latency has not been compared with
the device. If the device differs by one eclk cycle, the window moves by
3.3 ns, more than either margin, and every tag of the block is 2 ticks off.
The budget does not cover that case. Check it on the first board, for
example with a pulse at a known tick into one ADC channel, and trim
CAPTURE_LATENCY if it shows.


Resets
------

Every cause below leads to a capture reset. The sequencer holds the
sclk-domain reset, which asserts at once even while sclk is stopped, and
capture_rst_out goes high. Both sides of the vector FIFO close, so the output
never sees part of a vector, and capture_ready drops on the next proc_clk
edge. The tag base is cleared. When the cause has gone, the start-up,
training, alignment and tag measurement run again, and capture_ready rises
when the new base is known.

.. list-table::
   :header-rows: 1

   * - Cause
     - Held while
     - Counted in status
   * - osc_rst
     - asserted
     - no, it clears the counters
   * - ref_rst alone
     - asserted. Local time restarts, so the base must be measured again.
     - no
   * - proc_rst alone
     - asserted. The FIFO read side and the output restart.
     - no
   * - train_request, rising edge
     - 64 osc_clk cycles
     - no
   * - bit clock lost (fewer than 8 probe edges in a window)
     - the clock is missing
     - bit clock losses
   * - training or alignment failure, wrong frame word, FIFO full at a strobe
     - 64 osc_clk cycles
     - faults, with the cause in bits 31:30

A FIFO full at a strobe means proc_clk has lost pace with the words, after
which the count no longer matches local time, so it is treated as a fault.

A bit clock loss is counted once, at whichever comes first of the probe
window without edges and the clock monitor's hold of the capture (Clocks
and resets, section "Clock monitors"). The hold can reach the sequencer
before its own window ends, and when only the window counted, such a loss
was not counted at all (``clock_loss_a`` case of the top-level testbench on
the RTL of commit 7620930). The other
sign of the same loss is not counted again until a good probe window shows
the clock back.


Status
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - capture_ready
   * - 1
     - aligned, vectors are being written
   * - 2
     - trained, every lane has its delay
   * - 3
     - capture reset active
   * - 4
     - bit clock present
   * - 5
     - a lane had no window bounded on both sides
   * - 10:6
     - lane with the narrowest window, 16 for the frame lane
   * - 17:11
     - width of the narrowest window in taps
   * - 21:18
     - frame search result, the frame slip less 6 in bits 19:18 and the word phase steps in bits 21:20
   * - 25:22
     - faults, up to 15
   * - 29:26
     - bit clock losses, up to 15
   * - 31:30
     - cause of the last fault: 1 training or alignment, 2 frame word, 3 FIFO full

Fields from sclk and osc_clk are copied into proc_clk bit by bit. The counts
are gray coded, so every read is a value that was held. The other fields
change only during training, and a read in that time can mix two values.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Method
   * - sclk to osc_clk
     - fault, cause, probe
     - two flip-flops, the cause is held with the fault and the probe changes every 8 sclk cycles
   * - proc_clk to osc_clk
     - train_request toggle
     - two flip-flops and edge detection
   * - ref_clk, proc_clk to osc_clk
     - ref_rst, proc_rst
     - reset synchronizers, asserted at once
   * - osc_clk to I/O cells
     - ECLKSYNCB STOP, CLKDIVF and IDDRX2F RST
     - sequenced, constant while capture runs
   * - osc_clk to sclk
     - capture hold
     - reset synchronizer
   * - sclk to ref_clk, proc_clk
     - sclk-domain reset
     - reset synchronizers
   * - sclk to ref_clk
     - marker toggle
     - two flip-flops and edge detection
   * - ref_clk to proc_clk
     - tag valid, tag base (48 bits)
     - valid through two flip-flops, base held from one ref_clk cycle before valid until the next capture reset
   * - proc_clk to ref_clk
     - latency_ticks (16 bits)
     - request toggle through two flip-flops, value held from before the request until the acknowledge
   * - ref_clk to proc_clk
     - latency acknowledge toggle
     - two flip-flops
   * - sclk to proc_clk
     - vectors
     - cdc_fifo with its write register
   * - sclk, osc_clk to proc_clk
     - status fields
     - two flip-flops per bit
   * - sclk to I/O cells
     - DELAYF LOADN, MOVE
     - asynchronous controls, pulses of two sclk cycles

The tag base must reach proc_clk within one proc_clk cycle (8 ns) of the
valid bit's first flip-flop, so its routed delay needs a bound. The held
latency value must reach ref_clk within one ref_clk cycle (10 ns) of the
request's first flip-flop, and ``scripts/clock_report.py`` bounds the
proc_clk to ref_clk paths by 8 ns. The route of
the marker to its first ref_clk flip-flop is part of the arrival window and
is assumed below 2 ns. The DELAYF controls change only during training.


Verification
------------

``tb/unit/capture/run.sh`` builds a Verilator testbench with its own ADC model
and runs six cases, two at a time. It prints progress and ends with a line
``N passed, M failed``. A case without that summary line counts as failed.
The ADC model makes a random 12-bit word per lane at each forwarded clock
edge and sends it 16 clocks later. Each data lane has its own skew (up to
0.45 bit times and up to two whole bits either way) and every bit edge has a
random jitter of up to 200 ps. The ADC output delay drifts as a sine of
300 ps amplitude and 8 ms period. The checker compares every word and every
tag of every vector with the conversion that the model made at that tick,
checks that tags step by 2, and that no vector arrives without
capture_ready. Local time wraps through 2^48 during the first traffic.

To keep the run short, the script builds with TRAIN_WORDS = 16 and
SETTLE_WORDS = 64. ``TRAIN_WORDS=64 SETTLE_WORDS=256 run.sh`` runs the
defaults. The bench gives up on a training after about three times its
expected length, 3 ms with the short sizes and 9 ms with the defaults.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Result
   * - nominal
     - 4 ns clock delay, 5 ns output delay, 25 ps taps. Power-up, then a
       train_request, a 5 us loss of the ADC output, proc_rst alone and
       ref_rst alone, each in mid-traffic and followed by 100 to 200 us of
       checked traffic.
     - 28 checks pass, arrivals at 39.58 to 39.88 ticks
   * - early
     - 3 ns clock delay, 3 ns output delay, 20 ps taps (no bounded window)
     - passes, arrival at 39.29 ticks
   * - late
     - 6 ns clock delay, 10 ns output delay, 30 ps taps
     - passes, arrival at 40.62 ticks
   * - wrong K
     - K = 43
     - the word and tag check fails as it must, every tag 2 ticks early
   * - wrong slip
     - lane 5 slip forced one bit off after alignment
     - the word and tag check fails as it must, on channel 5
   * - planted
     - capture_ready forced low, then sample_valid forced low, for 1 us each
       in traffic, then capture_ready forced high through a retrain
     - the checks for stray vectors, for one vector per clock and for
       capture_ready dropping each fail as they must

The early and late cases put the assumed external delays at their two limits.
They do not reach the ends of the capture term, because the model's eye
position and sclk phase are not steered, so the window derivation above is
checked only at the points listed. On the RTL of commit 9fc1bf4, with the
scaled time limit, all six cases passed with the default sizes in 6 min 39 s
of wall time, every training taking 3.197 to 3.223 ms, against 1.107 to 1.122
ms and 2 min 53 s with the short ones. A wrong frame word in operation and a
word refused by the FIFO are not provoked, so those two fault paths have not
run.


Timing
------

nextpnr cannot place DELAYF and IDDRX2F out of context, because they must
connect to a top-level pad (``DELAYF must be connected directly to top level
input or output``). The timing run therefore removes the four I/O primitives
from the netlist after synthesis and makes their outputs top-level inputs,
so the logic behind them is timed without the I/O cells. The eclk domain is
then empty, and the 300 MHz target is not checked. The runs report setup
only, so hold is not checked either.

.. list-table:: Out-of-context results, maximum frequency in MHz
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - sclk
     - 150
     - 193.1
     - 189.4
     - 203.1
   * - sclk
     - 200
     - 193.1, fails
     - 189.4, fails
     - 203.1
   * - proc_clk
     - 125
     - 183.5
     - 233.3
     - 227.8
   * - ref_clk
     - 100
     - 299.6
     - 306.2
     - 302.1
   * - osc_clk
     - 62
     - 174.9
     - 177.3
     - 194.9

On seeds 1 and 2 the worst sclk path is inside ``cdc_fifo``. Its full flag
is compared from the synchronized gray pointer and gates the write enable of
all 48 memory cells in the same cycle. With that flag registered in a
private copy, sclk reaches 213 and 210 MHz on seeds 1 and 2. On seed 3 the
worst path is in the alignment state machine (4.92 ns).

The logic uses 1,057 LUT4s, 218 carry LUT4s, 1,723 flip-flops and 48
TRELLIS_DPR16X4 (288 LUT4s of distributed RAM for the vector FIFO), 1,563
LUT4s in all. The 17 gearboxes take 34 LUT4s each, mostly for the two 4-to-1
slip multiplexers.
