Top-level testbench
===================

The top-level testbench runs the whole image, ``courante_top``, in Verilator
and drives nothing but its ports. It supplies the backplane reference and
sync, the PHY clock and the RGMII receive side, and it plays both ADCs on
their serial lanes. It loads every setting over the register protocol,
decodes every frame that the image transmits, and compares every record bit
for bit with the merged record stream of the reference model. The expected
behaviour comes from the specification ("Design of the event-processing
image", "Interface of the event-processing image", "ADC lane capture",
"Clocks and resets" and "Protocol models") and from the reference model,
never from the RTL.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/tb_top.sv``
     - pins, clocks, the image and the models, with the run sequence in the
       included ``tb_top_stream.svh``, ``tb_top_frames.svh``,
       ``tb_top_requests.svh`` and ``tb_top_sequence.svh``
   * - ``tb/top/adc_serializer.sv``
     - ADC model with serial output and SPI test patterns
   * - ``tb/top/rgmii_host.sv``
     - RGMII receive driver and transmit decoder
   * - ``tb/top/tb_top_pkg.sv``
     - FCS and text functions
   * - ``tb/top/run.py``
     - stimulus, request frames, build, runs and verdicts
   * - ``tb/top/coverage.py``
     - RTL line coverage from the coverage runs
   * - ``tb/top/Makefile.inc``
     - ``make test-top``, ``make long`` and ``make coverage-top``


Running the testbench
---------------------

Run the short cases, the planted faults and the cases of "Top-level cases
of synchronization, the record ring, modes and clock monitors", as CI does,
with::

    make test-top

The target builds the bench once into ``build/tb_top/short``, writes the
stimulus of every case with ``model.stimulus``, runs ``TOP_JOBS`` cases at a
time (3 by default), those with the longest limit and stream first, and
ends with the line ``N passed, M failed``. On commit 0e16f44 its 39 cases
took 15.5 minutes with 12 at a time on this machine, the longest
``histograms`` (391 s) and the three replays with a reference loss (568 to
614 s each). On commit 42b69ab its 41 cases passed in 145.9 minutes with 2 at
a time on a shared machine (load average 7 to 20), with 17,300 s of CPU
time in all, of which the two cases added there (``reset_writes`` and
``acquire_pileup``) took 615 s. ``make test`` and ``.ci/run`` were not timed
with them. Each case
prints its progress, and its full log is in
``build/tb_top/short/runs/<case>/tb.log``.

The build verilates first and then compiles with as many jobs as cases run
at a time, between 2 and 8. Verilator inlines every task and function of the
bench into the initial block that calls it, so the run sequence becomes a
few C++ functions of up to about 90,000 lines. At -Os the largest took
257 s to compile on its own, while every other file took under 50 s.
``run.py`` therefore moves the files that hold nothing but initial blocks
with timing to Verilator's slow class list, which is compiled at -O0, and
links the model archive whole (``--whole-archive``). The second step
matters, because a linker that loads archive members on demand can keep the
unoptimized copy of a library template from a slow file for the whole
model. That made the ``normal`` case about 13 % slower until the archive was
linked whole. The design and every other file are compiled as before.

Run the long cases with::

    make long LONG_RUNS=6 LONG_US=1667

It builds with the lane training of the RTL defaults, or with
``LONG_TRAIN`` training words if you give it, and runs ``LONG_RUNS``
cases side by side, each streaming ``LONG_US`` microseconds with its own
seed. The long stimulus of the reference model ("Reference model", section
"Long stimulus") gives about 1,000,000 triggers and 416,000 clean events
inside the coarse window per second per block. Give ``LONG_RUNS`` no
more than the cores you may use, because every case is one simulation. The latency of every
record goes to ``build/tb_top/long/runs/long<n>/latency.txt``. The run ends
with the latency distribution over all records, the counters of each block
summed over the runs with their identity and the clean events lost
(DROPS_QUEUE, DROPS_RESET and DROPS_OUTPUT), the offered and carried rates,
and the same rates from the rate model of ``model/rate.py`` for one second
at the same arrival rate. The offered rate is TRIGGERS less PILEUPS and DROPS_COARSE, and the carried
rate RECORDS plus DROPS_FINE, both per second of the whole stream. The run
fails if any case fails, if a judged record is later than 100 us, if the
identity breaks, if a clean event is lost or if a block offers fewer than
400,000 clean events per second. A short trial run can fail on the rate
alone, because its few hundred events per block spread by several per cent.

Run the long case with link pauses with::

    make long-pauses LONG_PAUSES=2 LONG_PAUSE_US=1000

It builds as ``make long`` does, into the same folder, and runs one case,
``paused1`` (seed 31),
which is the ``ring_long`` case of "Top-level cases of synchronization, the
record ring, modes and clock monitors" with ``LONG_PAUSES`` pauses of
``LONG_PAUSE_US`` each on the long stimulus. The stream is split into one
part per pause, (1.4 P + 400 us) / 0.9 long, 4,000 us for the defaults. A
tenth into each part the bench sends a PAUSE of 65,535 quanta and, ``P``
later, one of 0 quanta. Every pause must reach the ring (``ring_filled``),
the records born while the link was paused must need more words than the
outbound buffer holds (``pause_backlog``, six words a record against
4,096 words of the default buffer), and the ring must be empty within
0.3 P + 20 us of the resume (``drain_time``, with STATUS read every 5 us
from 0.25 P on). Every record must arrive exact
and in order, and none may be lost. Records born from 100 us before a pause
until the ring is empty again are left out of the 100 us rule, which
"Interface of the event-processing image", section "PAUSE", states for
records born once the ring is empty, and they carry a 1 in the fourth
column of ``latency.txt``. Every other record is judged,
and every pause must be followed by records born after its drain
(``latency_after_drain``). The end of the run is that of ``make long``, with
the drain of each pause added. ``P`` may be at most 30,000 us, because one
PAUSE frame of 65,535 quanta lasts about 33.5 ms. To reuse the build of
``make long``, run ``tb/top/run.py --long --pauses 2 --pause-us 1000
--no-build``.

Measure the RTL line coverage of the short cases with::

    make coverage-top

The build uses ``--coverage-line``. ``coverage.py`` counts every statement
block and branch arm that Verilator instruments in ``rtl/`` and reports them
by file. The testbench, the cell models in ``sim/`` and the models' own code
are left out. The report is made even when a case fails, and the target
then fails after it. It also fails below 90 %. Add ``--uncovered`` to a
``coverage.py`` call to list the points that no run hit.

.. list-table:: Options of ``tb/top/run.py``
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--cases``
     - all short cases
     - names of the cases to run
   * - ``--long``, ``--runs``, ``--duration-us``
     - off, 1, 2000
     - the long cases, how many side by side, and the stream length of each
   * - ``--pauses``, ``--pause-us``
     - 0, 1000
     - with ``--long``, the long case with this many link pauses of this
       length instead, on a stream long enough for them unless
       ``--duration-us`` gives more
   * - ``--coverage``
     - off
     - build with line coverage into ``build/tb_top/coverage``
   * - ``--train-words``
     - 16, or the RTL default with ``--long``
     - TRAIN_WORDS of both captures, SETTLE_WORDS is four times it
   * - ``--buffer-log2``
     - 9, or the RTL default with ``--long``
     - OUTBOUND_BUFFER_LOG2 of the top level
   * - ``--capture-latency``
     - not written
     - write this CAPTURE_LATENCY to both blocks before training ends
   * - ``--rtl-list``
     - ``flow/rtl_files.f``
     - design files to build instead of the flow's list
   * - ``--align-timeout-us``
     - 2500
     - time allowed from power-up until STATUS shows both PLLs and both ADCs
   * - ``--jobs``
     - 2
     - runs at the same time, and Verilator build threads up to 8
   * - ``--wall-limit-s``, ``--wall-s-per-us``
     - 1800, 0.3
     - stop a run that takes longer than the first or than the second times
       its limit of simulated time, whichever is longer, which fails it
   * - ``--no-build``, ``--plusargs``
     -
     - reuse the last build, and pass plusargs to every run
   * - ``--netlist``
     - not given
     - build on this synthesized netlist instead of the RTL, into ``build/tb_top/netlist``, see "Netlist smoke test"
   * - ``--build-jobs``
     - ``--jobs``
     - Verilator build threads, at least 2 and at most 8

Every check that a case needs must report at least once. A case fails when
the simulation crashes, reaches its simulated or wall-clock time limit,
prints no summary, reports an RTL assertion (``%Error``) or leaves a required
check unreported.

The short build sets six top-level parameters. ``CAPTURE_TRAIN_WORDS`` is
16 and ``CAPTURE_SETTLE_WORDS`` 64, because with the RTL defaults the lane
training alone takes about 3.2 ms of simulated time. ``OUTBOUND_BUFFER_LOG2``
is 9 (2 KB), and ``RING_FRAME_LIMIT`` is 8, so that the pause case fills the
record ring within 150 us and makes output drops. ``RECORD_RING_WORDS`` is
1,000 and ``SNAPSHOT_RING_WORDS`` 1,300 instead of 0xC00000 and 0x400000, so
that the ring cases wrap both rings. A ring takes a frame only while it has
room for two of the longest frames (770 words), so the short record ring
holds about four calibration frames or five record frames of 5 us, and the
short snapshot ring three snapshot frames. Neither size is a power of two,
and the snapshot ring starts at word 1,000. The long case and ``make
ring-long`` keep all six defaults. The netlist of the smoke test takes all
six defaults (section "Release checks"). The four-state run takes the
defaults but for ``PHY_RESET_CYCLES``, which it sets to 212,992.

The SDRAM pins drive ``tb/common/sdram_model.sv``, the part model of the
SDRAM document, with its assumed board delays. It initializes in the 200 us
of the RTL default, which pass during the lane training.


Stimulus
--------

``run.py`` calls ``python3 -m model.stimulus`` with ``--start-tag 1000`` and
offset 0, and writes the request file ``tb_requests.txt`` with
``model/frames.py``. That file holds the model's setup requests and
expected responses, and the bench's own requests with response patterns in
which ``xx`` marks a byte that is read rather than compared.

The bench numbers every request itself. It draws one host tag at the start
of the run, patches the sequence number and the tag into every request and
recomputes the FCS, and patches the number, the tag and the expected number
into the response pattern. This lets the number of STATUS polls vary without
changing the model's frames.

Time and tags
~~~~~~~~~~~~~

Nothing inside the image is read. The bench follows local time from the
forwarded ADC clock, which rises first at local time 2 after power-up or a
ref_clk reset ("Clocks and resets", section "ADC sample clock"). Half a tick
after each reference edge it counts local time on and checks both sample
clocks against the phase that it expects. Until the first zeroing pulse or
accepted RESYNC, both pins must be high exactly on the ticks of even local
time. After it they must be high exactly on the ticks of even timestamp,
which the bench works out from its own pulses and markers. A zeroing pulse
sets the offset to the tick of its first high sample, and a RESYNC sets it
to the marker's local time less the global time written.

When the new offset has another bit 0 than the old one, both pins must stay
low for exactly one extra tick, on a tick at which the old phase would rise,
and follow the new phase from the next tick on. After a zeroing pulse that
tick must lie between 2 and 8 ticks after the pulse ends, because the time
base latches the offset 2 ticks after the end. After a RESYNC it must lie
between the request and 4 ticks after the response, and a refused RESYNC
must not move the pins. A stretched low time at any other moment, a high
time of two ticks, one pin slipping alone, or pins that keep the old phase
fail ``sample_clock``.

The ADC model converts the value of ``analog`` at each rising edge of its
own sample clock pin. Half a tick after a tick on which a pin is high, the
bench presents that ADC the sample for two ticks later, and holds it until
the next rising edge. Every stream and pulse starts on a tick on which the
ADCs convert under the expected phase.

The zeroing pulse is 16 ticks wide. It rises half a tick before the reference
edge that makes local time ``Z``, with ``Z`` even, so the offset is ``Z``.
The stream then starts at tag ``Z + 1000``. A record timestamp is
``(tag - Z) * 1024 - back``, which is the model's timestamp for a stream
that starts at tag 1000 with offset 0. The admission schedule and the merge
order depend only on differences of tags, so every record is the same.

The bench keeps backplane time in reference ticks, and it runs on while
``stop_reference`` holds the reference pin low. With ``+marker_period=N``
the bench sends a marker 4 ticks wide every ``N`` ticks of backplane time
after the last zeroing pulse, so that its timestamp is a multiple of ``N``.
``marker_shift`` moves every marker and ``markers_on`` stops them, for
misplaced and missing markers. ``stop_reference`` also makes the bench
follow local time again from the sample clock, which restarts at local time
2 after the reference returns. No short case uses these controls. The
long cases send markers every 100,000 ticks, the reset value of
SYNC_PERIOD, because their streams outlast one period. A run
of the ``normal`` case with ``+marker_period=1000`` and the default
SYNC_PERIOD of 100,000 failed as it should: the first marker is misplaced,
every later record carries the unsynchronized flag, and ``record_match``
fails on flag byte 0x06 where the model has 0x02.

Lead-in
~~~~~~~

From power-up until the stream starts, each ADC converts the first sample of
each channel of its stream, and after the stream the last one. The model
starts its front end on the first sample of the stream: it loads the
baseline from sample 4 and can only arm a channel on sample 5. After a
constant lead-in the image's front end holds that same baseline, with every
channel armed and the block idle, because the first four samples of the
stream carry the lead-in value through the delay line. The first 0.5 us of
every stream have no arrivals, so no channel fires before the model starts
evaluating triggers. The records are therefore those of the model, however
long the lead-in lasts.

Run sequence
~~~~~~~~~~~~

1. The PHY reset lasts 4,096 osc_clk cycles (``PHY_RESET_CYCLES``, about
   66 us) instead of 2\ :sup:`20`, and ``phy_reset_n`` must rise at the end
   of that count. The first request, an empty request with number 0, starts
   on a chosen RXC edge (3 to 6) after ``phy_reset_n`` rises. If it gets no response within 20 us it is sent again. Either
   response must be the one for an executed empty request.
2. If ``--capture-latency`` is given, CAPTURE_LATENCY is written.
3. STATUS is read every 10 us until both PLLs are locked (bits 1 and 0).
4. The model's setup requests go out in order while the lanes train. They
   write the settings and gains, weight set 1 and its shifts, the correction
   maps, commit set 1 and set CONTROL bit 0.
5. STATUS is read every 10 us until both ADCs are aligned (bits 3 and 2), and
   CAPTURE_STATUS of both blocks is printed.
6. The zeroing pulse is sent and the stream starts 10 us later.
7. The case runs its own steps while the stream plays.
8. The bench waits for the end of the stream and then up to 120 us for the
   last records, and reads the counters of both blocks and the global frame
   counters in one request.


Models
------

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``ref_clk_p``
     - 100 MHz exactly
     - only the P port exists at the top level
   * - ``phy_clk``
     - 125 MHz + 50 ppm
     - stopped for 3 us in the link reset step
   * - ``rgmii_rxc``
     - 125 MHz - 70 ppm
     - RXD and RX_CTL change 2 ns after each RXC edge, so they are centred at the pins. The DELAYG model moves them 1.225 ns later at the IDDRX1F model, which has no clock network delay, so the bench shows the nibble order and not the receive timing
   * - ``adc_*_bit_clk_p``
     - 300 MHz
     - from the ADC model, locked to the forwarded sample clock

.. list-table:: ADC model (per ADC, assumed figures)
   :header-rows: 1

   * - Figure
     - Value
   * - Conversion
     - on every rising edge of the forwarded clock, which reaches the ADC 4 ns after the FPGA pin (board and clock buffer)
   * - Latency
     - the word leaves in the frame that starts 16 sample clocks later
   * - Output delay
     - 4 ns from the converting edge to the first bit, plus the drift
   * - Drift
     - 300 ps times a sine of 400 us period, common to all lanes
   * - Lane skew
     - fixed per lane, drawn from -100, 0 and +100 ps by the seed
   * - Jitter
     - data to bit clock, uniform within 120 ps, drawn per frame for each group of lanes with the same skew
   * - Bit clock
     - edges in the middle of each bit, rising on the first bit of a word
   * - Frame lane
     - 111111000000, MSB first like the data
   * - Test patterns
     - register 0x0D over SPI (24 bits, MSB first, taken on SCLK rising): 1 gives 101010101010 and 2 gives 111111000000 on every data lane, 0 normal data. Any other write is printed and ignored.

The model writes its pins once per time slot and then lets 1 ps pass, and the
bench does the same after every edge of the clocks it drives. Without that
slot Verilator sometimes left a pin change unseen by the DELAYF models until
the next event anywhere in the design, up to a few hundred ps later, and the
capture then delivered a word with a wrong bit (about five words in 250 us
of stream). With the slot, every vector that the capture delivered in a
250 us run (seed 1) equalled the model's conversion.

Each plusarg ``+adc_clock_delay_ps``, ``+adc_output_delay_ps``,
``+adc_drift_ps``, ``+adc_drift_period_us``, ``+adc_skew_ps``,
``+adc_skew_step_ps``, ``+adc_jitter_ps`` and ``+adc_clock_phase`` (fraction
of a bit, 0.5 by default) changes one figure. Lanes with the same skew
switch in one simulation event, and the skews are whole steps, because the
simulation time is set by the number of distinct edge times. The jitter is
needed because the lane training finds the eye edges only where samples
differ from word to word.

With these figures and the capture term of 64.9 to 71.5 ns, the tag marker
arrives 39.3 to 40.0 ticks after the conversion, inside the window 39 to 41
of the default ``K = 41`` ("ADC lane capture", section "Arrival window").

The RGMII transmit decoder takes the low nibble and TX_EN on the rising edge
of TXC and the high nibble and TX_EN xor TX_ER on the falling edge. A frame
is everything between TX_EN rising and falling.


Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
   * - ``preamble``, ``tx_error``, ``frame_gap``
     - seven bytes of 0x55 and the SFD before every frame, TX_ER never set, at least 12 idle bytes between frames
   * - ``fcs``, ``frame_length``, ``frame_type``
     - FCS of every frame, 64 to 1,518 bytes, EtherType 0x88B5 and type 0x01 or 0x10
   * - ``frame_header``
     - destination DEST_MAC (reset value), source 02:00:00:00:00:01, version 1, module 1, reserved bytes 0. While the ``registers`` case changes DEST_MAC and SOURCE_MAC, the addresses that it allows at the start of the frame
   * - ``record_count``, ``padding``
     - 1 to 61 records, payload exactly the records or 46 bytes, padding zero
   * - ``running_count``
     - each frame's running count equals the records of all earlier frames since the last link_clk reset
   * - ``running_restart``, ``frame_cut``
     - the first record frame after a link_clk reset has running count 0, and at most one frame with a bad FCS ends between each reset and the first access after it. Such a frame may also have lost part of its preamble, so ``preamble`` does not judge it
   * - ``record_order``
     - timestamps rise across both blocks, block A first on a tie
   * - ``record_match``
     - every record equals the next one of the model's merged stream, all 24 bytes, allowing only for records that the image counted as dropped
   * - ``score_match``
     - reports with every matched record, and fails on a record without a match that equals an expected record in every byte but the scatter score (bytes 18 and 19), so that a wrong score is named as such
   * - ``records_complete``, ``output_drops``
     - no expected record missing, and DROPS_OUTPUT of each block equals the records of that block that did not arrive
   * - ``latency``
     - every record leaves within 100 us of its timestamp, measured to the end of its frame on the wire, with the mean, maximum and a 5 us histogram in the log
   * - ``counter_identity``
     - TRIGGERS = RECORDS + PILEUPS + the five drop counters, modulo 2\ :sup:`32`, per block
   * - ``counter_records_sent``
     - RECORDS equals the records of that block on the wire, so the records of a frame that a link_clk reset cut off count in DROPS_OUTPUT
   * - ``counters_model``
     - TRIGGERS, PILEUPS and the coarse, queue, fine and reset drops of each block equal the model's, and RECORDS plus DROPS_OUTPUT equals the model's RECORDS
   * - ``counters_read``, ``counters_kept``
     - the counter response is complete, and a link_clk reset leaves every counter but REQUESTS_RECEIVED as it was
   * - ``frames_sent``, ``frames_bad``, ``pauses_received``
     - FRAMES_SENT equals the record frames seen, FRAMES_BAD the bad frames sent and PAUSES_RECEIVED the PAUSE frames sent
   * - ``phy_reset_length``
     - ``phy_reset_n`` rises within 0.1 % and one osc_clk period of PHY_RESET_CYCLES + 0.5 periods of 62 MHz after power-up, with the PHY_RESET_CYCLES of the design under test
   * - ``first_access``, ``power_up``
     - the first request after the receive reset, STATUS bits 3 to 0 within the alignment timeout
   * - ``response``, ``setup_response``
     - every response byte except the FCS, with request status, number, host tag and expected number
   * - ``sample_clock``
     - both forwarded sample clocks high for one tick on every tick of even local time from the first rising edge after power-up or a ref_clk reset, and on every tick of even timestamp once a zeroing pulse or accepted RESYNC has set the offset, with exactly one stretched low time of two ticks at each change of bit 0 of the offset and at no other time
   * - ``sample_clock_width``
     - every high and low time of both sample clock pins at least 10 ns (less 10 ps for the PLL model's rounding), in every case
   * - ``sample_clock_quiet``
     - no rising edge of either pin after a reference loss or ref_clk reset before the one at local time 2, which the next edge 20 ns later confirms
   * - ``response_time``
     - a STATUS read during the stream is answered within 30 us of the end of the request
   * - ``sequence_reject``, ``sequence_replay``, ``replay_needs_tag``, ``replay_not_executed``
     - a number five ahead is rejected with the expected number, a repeat of the last number returns the stored response with status 1, the same repeat with another host tag is rejected, and REQUESTS_RECEIVED grows by exactly 4 over these three requests and the next read
   * - ``active_set_write``
     - a block write to the active weight set gets operation status 2, and the records after it stay exact
   * - ``bad_fcs_ignored``
     - a request with a bad FCS gets no response
   * - ``reset_reject``, ``reset_hello``
     - after a link_clk reset, a repeat of the last request is rejected with expected number 0, and an empty request with number 0 is executed
   * - ``reset_refused``
     - during a reset, a CAPTURE_STATUS read gets operation status 3 (proc_clk), or a request gets no response (rx_clk, link_clk, osc_clk)
   * - ``first_access_after_reset``
     - the access made when the reset ends, see "Resets of one domain"
   * - ``pause_quiet``, ``pause_resume``, ``pause_drops``
     - no frame starts from 13 us after a PAUSE until a PAUSE of 0 quanta, the first frame follows that resume within 15 us, and the pause was long enough to make output drops
   * - ``sdram_timing``
     - the SDRAM model reported no timing violation
   * - ``outage_seen``, ``realign``
     - the ADC's STATUS aligned bit clears while its output is stopped, and STATUS bits 3 to 0 return afterwards

Each record that arrives must equal the next expected record of the merged
stream. The scatter score is part of that comparison, bit for bit, in every
case. At the end of a run the bench prints how many matched records carried
a score other than 0 and the range of the scores, because a comparison of
scores that are all 0 would not show a score path that is stuck at 0. Expected records may be skipped, and every skipped record counts as
missing for its block, which ``records_complete`` and ``output_drops`` then
judge. After an ADC outage that block's records born from 3 us before the
outage are not matched, and after a reset of proc_clk, ref_clk or osc_clk
those of both blocks born from 100 us before the reset, because they may
still have been inside the chain. Such records are checked for order only,
and the block's counters for the identity only. The model loses nothing in
the outbound path, so RECORDS plus DROPS_OUTPUT is compared with the
model's RECORDS in every case, and ``output_drops`` judges the drops. A run
that prints ``%Error`` anywhere in a line (an RTL assertion) fails.


Cases
-----

The cases are rows of ``SHORT_CASES`` in ``tb/top/run.py``: name, stream
length, seed, plusargs, the checks that must report and the checks that
must fail. You add a case by adding a row. ``make test-top`` runs
``TOP_JOBS`` cases at a time (3 by default).

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
     - Steps
   * - ``normal``
     - 250 us at 1.15 x 10\ :sup:`6` interactions per second per block (about 1,000,000 triggers and 400,000 events in the coarse window per second), seed 1
     - at 30 % of the stream: STATUS read, REQUESTS_RECEIVED read, a request five numbers ahead, a repeat of the last request with its own tag and with another one, REQUESTS_RECEIVED read, a block write to the active set, a request with a bad FCS. After the counters, the PHY clock stops for 3 us, which resets link_clk, the repeat and the empty request follow, and the counters are read again.
   * - ``pause``
     - 300 us, seed 2
     - at 30 %: PAUSE of 120 us, the same PAUSE again 60 us later, a PAUSE of 0 quanta 96 us after that. Records born from 100 us before the pause until 156 us after the resume are left out of the latency check.
   * - ``reset``, ``reset_b``
     - 250 us, seeds 3 and 8
     - at 40 %: ADC A's (B's) output and bit clock stop for 4 us, which resets its gearing domain, STATUS is read throughout, then the bench waits for the lanes to realign.
   * - ``reset_ref``, ``reset_link``, ``reset_rx``, ``reset_osc``
     - 250 us, seeds 10, 11, 13 and 14
     - at 40 %: the domain is held in reset for 10 us through its reset hook, a request is made during the reset, and an access follows when the reset ends
   * - ``reset_proc``
     - 1,380 us in two parts of both blocks (1,140 us of arrivals and 180 us flat, then 60 us), seed 9
     - at 5 %: proc_clk is held in reset for 10 us through its hook, a CAPTURE_STATUS read during the reset must get status 3, and another follows when the reset ends. Then STATUS is read every 10 us: bits 2 and 3 must be seen clear and set again before part 2, within 1,210 us of the end of the reset (``proc_outage_aligned``, ``proc_outage_time``). No record may be born from the reset until that read (``outage_quiet``), and the records of part 2 must arrive exact (``records_after_restart``, ``records_complete``). The parts are described in "Top-level cases of synchronization, the record ring, modes and clock monitors", section "Restart streams"
   * - ``link_stop``
     - 250 us, seed 12
     - at 40 %: the PHY clock stops for 3 us, which unlocks the link PLL and resets link_clk, then the same steps as ``reset_link``
   * - ``reset_proc_paused``, ``reset_link_paused``
     - 250 us, seeds 15 and 16
     - a PAUSE of 65,535 quanta at 20 %, so that the outbound buffer and FIFO fill, then at 70 % the proc_clk (link_clk) reset of 10 us, a PAUSE of 0 quanta when the hook is released, and the access when the reset ends. No request is made during the reset, because the pause would hold its response
   * - ``calibration``
     - 120 us, seed 6, calibration mode (CONTROL = 3)
     - the normal steps. Only type 0x02 frames are accepted, and ``calibration_integrals`` compares the integrals of every matched record with the model's. ``+inject_integral`` flips one bit of the second expected record's integrals, and the check must then fail
   * - ``faults``
     - 80 us, seed 4
     - the normal steps with four planted faults, see below
   * - ``checks``
     - 60 us, seed 5
     - no run: crafted frames, responses and values go straight into the checkers, see below
   * - ``long1`` to ``longN``
     - ``LONG_US`` each, seeds 7 onwards, long stimulus
     - the normal steps, full lane training, markers every 100,000 ticks, every latency written out
   * - ``paused1``
     - ``LONG_PAUSES`` x (1.4 ``LONG_PAUSE_US`` + 400 us) / 0.9, seed 31, long stimulus
     - the ``ring_long`` steps once per pause on the build of ``make long``, markers every 100,000 ticks, every latency written out

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

No port resets a single domain, so the bench holds the reset request of the
domain in ``clock_reset`` (``ref_request``, ``proc_request``,
``link_request``, ``rx_request``, or ``power_on`` for osc_clk) with a
``force``, as the clock monitor will through the hold inputs. These hooks
and the wait for the domain's reset to end are the only places where the
bench reaches inside the image. ``link_stop`` and the ADC outages use the
ports alone. The access when the reset ends is made through the ports:

.. list-table::
   :header-rows: 1

   * - Domain
     - Access when the reset ends
     - Expected
   * - ref_clk
     - a zeroing pulse that rises half a tick after the first reference edge after ref_rst ends
     - STATUS bit 4 (unsynchronized) clear 1 us later
   * - proc_clk
     - a CAPTURE_STATUS read of both blocks sent when proc_rst ends
     - operation status 0
   * - link_clk, osc_clk
     - an empty request with number 0 sent when link_rst ends
     - executed, and the first record frame after it has running count 0
   * - rx_clk
     - a read of ID whose preamble starts on the first RXC edge after rx_rst ends
     - executed with the next sequence number
   * - ADC gearing
     - the samples after realignment, taken by the front end
     - STATUS bits 3 to 0 return

The accounting is judged in every one of these cases by
``counter_identity``, ``counter_records_sent`` and, where the records stay
exact, ``output_drops``.

Planted faults
~~~~~~~~~~~~~~

Four plusargs each plant one fault, and the ``faults`` case passes only if
each makes its own check fail:

* ``+inject_record`` flips one bit of the expected record in the middle of
  the stream, and ``record_match`` must fail.
* ``+inject_counter`` adds one to the model's TRIGGERS of block A, and
  ``counters_model`` must fail.
* ``+inject_score`` flips the lowest bit of the score of the expected
  record a quarter into the stream, and ``score_match`` must fail.
  ``record_match`` fails on that record as well.
* ``+inject_fcs`` flips one bit of the third record frame as it is decoded,
  and ``fcs`` must fail. The records of that frame are then missing, so
  ``running_count``, ``records_complete`` and ``output_drops`` fail as well.

The ``checks`` case (``+case=checks``) loads the stimulus and, before the
image is out of reset, feeds every checker with a bad input: record frames
with a bad preamble, a bad FCS, 60 bytes, another EtherType, a wrong source
address, a wrong running count, padding that is not zero, two records out
of order, a record that the model does not have, a record whose score
differs from the model's in one bit, a record 150 us late, a
frame inside a pause window and a count of 62, two frames cut off by one
link reset and a frame after it that does not restart the running count.
It drives symbols with TX_ER and a gap of 5 symbols into a second RGMII
decoder, and gives the sample clock check seven sets of pins: both high on
an odd tick, a stretched low time with no change of phase, a change of
parity that the pins do not follow, one with a high time of two ticks, a
slip before the offset can have changed, a slip of one pin alone and a slip
on a refused RESYNC. A missed one clears the error count, and a correct slip
must pass. It
compares a response that differs in one byte under the name of every check
that compares responses, and gives every judgement of the run sequence
(power-up, response time, replay, request count, operation status, unanswered
request, reset reject, synchronization after a ref_clk reset, pause resume
and drops, outage, realignment) a value that breaks it. Last it checks a
counter response that breaks the identity and every other counter rule,
two counter responses that differ, and a counter response that is too
short. The case passes only if each of the 47 checks in
``SELF_TEST_CHECKS`` fails. The only check without a planted input is
``timeout``, which reports a failure whenever it reports at all.


Results
-------

The short cases below come from one run of ``.ci/run`` on a fresh clone of
commit 4c8ed80 with ``CI_CORES=8`` (4 cases at a time) on a shared machine
with a load average of 20 to 25. Wall times are those of that run, so they
are about twice those of a quiet machine.

.. list-table:: Short cases
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Counters of block A (B), and records
   * - ``normal``
     - pass, 36 checks
     - 293 s
     - TRIGGERS 262 = RECORDS 84 + PILEUPS 147 + coarse 26 + fine 5, all equal to the model, 173 of 173 records exact, latency mean 14.2 us, maximum 21.0 us
   * - ``pause``
     - pass, 29 checks
     - 297 s
     - 330 = 99 + 167 + 35 + 2 + DROPS_OUTPUT 27 (B: 305 = 93 + 155 + 30 + 8 + 19), RECORDS equal to the records on the wire
   * - ``reset``
     - pass, 28 checks
     - 494 s
     - DROPS_RESET 1 in block A, block B 86 of 86 exact, lanes trained again after the outage
   * - ``reset_b``
     - pass, 28 checks
     - 495 s
     - block A 85 of 85 exact, block B identity 96 = 39 + 43 + 12 + 2
   * - ``reset_proc``
     - pass, 27 checks
     - 434 s
     - 107 = 28 + 58 + 15 + 4 + DROPS_RESET 2 (B: DROPS_RESET 3), CAPTURE_STATUS read during the reset answered with status 3
   * - ``reset_ref``
     - pass, 26 checks
     - 449 s
     - identity in both blocks (B: DROPS_RESET 1), records built during the reset carry the unsynchronized flag, STATUS bit 4 clear after the zeroing pulse in the first cycle
   * - ``reset_link``
     - pass, 29 checks
     - 408 s
     - DROPS_OUTPUT 3 (6) equal to the records that did not arrive, running count 0 in the first frame after the reset
   * - ``link_stop``
     - pass, 30 checks
     - 415 s
     - DROPS_OUTPUT 2 (6) equal to the records that did not arrive, one frame of 38 bytes cut off
   * - ``reset_rx``
     - pass, 28 checks
     - 359 s
     - all 193 records exact, counters equal to the model
   * - ``reset_osc``
     - pass, 27 checks
     - 357 s
     - 96 = 36 + 42 + 12 + 1 + DROPS_RESET 2 + DROPS_OUTPUT 3 (B: 104 = 26 + 59 + 14 + 4 + 1)
   * - ``reset_proc_paused``
     - pass, 26 checks
     - 402 s
     - 164 = 51 + 71 + 21 + 5 + DROPS_RESET 4 + DROPS_OUTPUT 12 (B: DROPS_OUTPUT 17), with the outbound FIFO full at the reset
   * - ``reset_link_paused``
     - pass, 28 checks
     - 323 s
     - DROPS_OUTPUT 62 (47) equal to the records that did not arrive, the outbound buffer full at the reset
   * - ``faults``
     - pass, the three planted faults fail their checks
     - 229 s
     - ``record_match``, ``counters_model`` and ``fcs`` fail
   * - ``checks``
     - pass, all 46 checks fail
     - 2 s
     -

With four network outputs (commit 094a770, weights of the full training on
scattered events) ``normal`` passed with 39 checks in 440 s, its 174
records exact with scores of 38 to 2,338 (0.3 to 18.3 mm), ``faults``
passed with its four planted faults caught in 351 s, and ``checks`` with
its 47 in 1 s. That run is described in "Top-level cases of
synchronization, the record ring, modes and clock monitors", section
"Score rows and the weight switch with four outputs". The other short
cases were not run on that commit.

``reset_proc`` has since grown a second part after the lane training, and
its results are in "Top-level cases of synchronization, the record ring,
modes and clock monitors", section "Clock losses and restarts".

The build took 441 s of that run. The same stage took about 130 s and the
cases 130 to 350 s on a quieter machine earlier the same day.

The build of the short cases was timed again before and after the bench
sequence moved to -O0, back to back with 5 jobs on the shared machine (load
average 9 to 12). The same ``normal`` case was then run on both binaries,
two of each side by side (load average 14 to 20). The "before" build used
the sources and flags of commit c84820b, and the "after" build those of
commit e0831f1.

.. list-table:: Short build and the ``normal`` case
   :header-rows: 1

   * - Step
     - Before (c84820b)
     - After (e0831f1)
   * - Verilation
     - 77 s
     - 74 s
   * - Compile and link
     - 240 s
     - 69 s
   * - Whole build
     - 317 s
     - 143 s
   * - Compile of the largest sequence file
     - 232 s at -Os
     - 37 s at -O0, timed alone
   * - ``normal``, two runs side by side
     - 366 s and 386 s
     - 382 s and 388 s

The largest sequence file at -O0 was timed alone in an earlier build. The
longest compile left at -Os is an RTL function of about 10,000 lines (46 s).
In a build whose link loaded the archive on demand, and so kept the
unoptimized template copies, ``normal`` took 406 s and 421 s against 362 s
and 368 s, which is why the archive is linked whole.

The fifteen short cases then ran on the build of commit e0831f1 (``run.py
--jobs 5 --no-build``), five at a time, and all passed with the same check
counts as in the CI run of commit 884b8ba, in 218 to 407 s each (load
average 10 to 14). The whole of ``make test`` and ``.ci/run`` was not timed
after the change.

The long cases are recorded in ``runs/long-run-1.md``,
``runs/long-run-2.md`` and ``runs/long-run-3.md``. Run 3 (commit 55de824,
with the register stages of the timing work) gave the same 7,443 exact
records and counters as run 2, with the latency at most 25.15 us. Run 2 (commit 9efac77, the RTL of 88bfa95) passed
with six cases of 1,667 us: all 7,443 records exact, latency at most
25.12 us, and no queue, reset or output drop.

The long stimulus, a trial of ``make long`` with two cases of 200 us and
``make long-pauses`` with its defaults are recorded in
``runs/long-rate-and-pauses.md``, on the RTL of 7c7d8b1. On the bench of
commit 07784bf ``paused1`` passed all 35 checks: 3,183 records exact and
in order, none lost, 792 records born in each pause, the ring empty 289.9 us
and 297.6 us after the resumes, and the 961 records born after the drains
within 27.36 us. The blocks offered 413,000 and 418,250 clean events per
second, and the network carried all of them. The first two cases of
``make long`` (seeds 7 and 8, 1,250 us each) passed all 37 checks, with
1,957 records exact, latency at most 23.41 us, and 409,200 and 402,800 clean
events per second offered and carried.

Coverage
~~~~~~~~

The coverage figures come from ``make coverage-top TOP_JOBS=8`` on commit
c15d39a. It ran every short case and every unit case of "Top-level cases of
synchronization, the record ring, modes and clock monitors", 39 in all,
eight at a time, in 21.5 minutes, while the long runs, the netlist smoke
test and the placement of full-size run 23 shared the machine. All 39
passed. ``coverage.py`` over the 39 runs found 3,971 of 4,161 line and
branch points in ``rtl/`` hit (95.4 %), every file included. The eight
cases added since the run before it (``weight_switch``, ``request_errors``,
``receive_counts``, ``ring_wrap``, ``snapshot_full``, ``loss_reads``,
``clock_loss_a`` and ``clock_loss_b``) reach the regions that the list
below no longer holds. The run before, on commit c2e5c1e (RTL of 7c7d8b1,
31 runs, 30 minutes), hit 3,892 of 4,126 (94.3 %), and the one before that,
on commit fe1f625 (RTL of 0179d39, 49 minutes), 3,884 of 4,118 (94.3 %).
The register stages of the timing work added 451 points since the run on
commit 2006b19 (RTL of 88bfa95), which hit 3,437 of 3,667 (93.7 %) with 27
of 31 cases passing. There ``registers`` failed on ``resync_order`` and
three replays failed because ``replay_frame`` never ran; both were fixed
later. On commit 9efac77, before the ``registers`` case was added, the
target hit 3,404 points (92.8 %) over 30 runs.

Verilator 5.046 never counts a branch arm inside a function when the arm
ends in ``return``. The ``header_byte`` function of ``snapshot_source.sv``
is entered 17,816 times in the ``snapshot`` case, whose every header field
the bench checks, and yet none of its 20 arms is counted. A stand-alone
module with the same pattern, outside the repository, showed the same: a
case whose arms return constants counted 0 on every arm, and the same case
assigning a variable counted every arm. On commit 2006b19, 103 of the 230
points that no run hit were such arms, and without them the figure was
3,437 of 3,564 (96.4 %). They were not counted again on fe1f625.
Five more are in ``buffer_safe`` of ``nn_array.sv``, a check that runs only
at elaboration. The figure above counts all of them as missed.

.. list-table:: Files below 90 % in any run
   :header-rows: 1

   * - File
     - Commit 9efac77, 30 runs
     - Commit 2006b19, 31 runs
     - Commit fe1f625, 31 runs
     - Commit c15d39a, 39 runs
   * - ``snapshot_source.sv``
     - 56 of 76
     - 56 of 76
     - 65 of 85
     - 71 of 71
   * - ``sdram_ring_port.sv``
     - 53 of 67
     - 53 of 67
     - 61 of 75
     - 63 of 75
   * - ``sync_registers.sv``
     - 51 of 65
     - 57 of 65
     - 65 of 74
     - 67 of 74
   * - ``link_counters.sv``
     - 68 of 77
     - 68 of 77
     - 73 of 82
     - 63 of 72
   * - ``mode_registers.sv``
     - 53 of 68
     - 61 of 68
     - 69 of 76
     - 70 of 76
   * - ``register_file.sv``
     - 203 of 245
     - 220 of 245
     - 223 of 248
     - 227 of 249
   * - ``monitor_registers.sv``
     - 12 of 15
     - 14 of 15
     - 14 of 15
     - 14 of 15
   * - All of ``rtl/``
     - 3,404 of 3,667 (92.8 %)
     - 3,437 of 3,667 (93.7 %)
     - 3,884 of 4,118 (94.3 %)
     - 3,971 of 4,161 (95.4 %)

The snapshot source builds its header in a shift register since commit
adb373e, so its arms that ended in ``return`` are gone. ``link_count_cross.sv``
was removed with the receive count change. Of the 9 points of
``link_counters.sv`` that no run hit, all are arms of its slot function
that end in ``return``, and most of the 22 of ``register_file.sv`` are arms
of its field mask and reset value functions.

``coverage.py --uncovered`` lists every point that no run hit with its
source line. Apart from the arms above, these regions are not reached:

* ``sdram_ring_port.sv``: the stalls while the SDRAM command queue is
  closed, which come from contention between the record and snapshot rings,
  the clamp of an over-long frame length read back from the ring, and the
  drain of outstanding reads. The wrap of both rings is reached
  (``ring_wrap`` and ``snapshot_full`` see both pointers of each ring pass
  the end), but its function arms end in ``return`` and are not counted.
* ``outbound_ring.sv``: a ring flush after a reference loss that meets a
  record or snapshot frame while it is taken in.
* ``sync_registers.sv``: a RESYNC that meets a reference loss before
  ref_clk takes it, an out-of-range SYNC_PERIOD write and a command that
  waits for ref_clk. The register bench of "Clocks and resets" drives these.
* ``mode_registers.sv``: a histogram clear or read that waits when proc_clk
  enters reset, and a setting write that waits for a copy in flight.
* ``register_file.sv``: a map write while proc_clk is in reset.
* ``register_engine.sv``: the clamp of a request at the payload limit, which
  the MAC's length check keeps from the engine (a frame over 1,518 bytes is
  dropped as bad), and the stalls of the write store while the writer is
  busy.
* ``mac_rx.sv``: a preamble byte other than 0x55 or 0xD5, a frame with
  RX_ER, and the byte count of a frame over 2,047 bytes.

Verilator puts line points only on procedural code, so ``courante_top.sv``
(18 of 18) and ``link_engine.sv`` (9 of 9) are counted by their reset
stages and stage registers. Their port wiring and continuous assignments
were measured with ``make coverage-toggle TOP_JOBS=2`` on commit fc67c51,
whose RTL is that of 0d07288 (cases ``normal``, ``reset_proc`` and
``link_stop``, all passed). 4,558 of 9,088 signal bits of
``courante_top.sv`` (50.2 %) and 1,374 of 3,372 of ``link_engine.sv``
(40.7 %) rose and fell. A toggle
point is one bit of one signal, and the upper bits of timestamps,
counters, addresses and record words never move in 250 us, so the figure
shows which nets carry traffic and has no threshold.


Release checks
--------------

Two checks of a release run outside CI. The smoke test runs one short case
on the netlist that place and route takes, and the four-state run shows
that no control output of the image is unknown after its domain's reset.
The smoke test uses the release parameters, the defaults of
``courante_top``, so it waits out the whole PHY reset of 2\ :sup:`20`
osc_clk cycles (about 16.9 ms) and the full lane training. The four-state
run uses the same defaults, full lane training included, except the PHY
reset: Icarus simulated 8.5 ms of the design in about 7 hours, so the whole
reset and the requests after it would take about 14 hours. The run sets
``PHY_RESET_CYCLES`` to 212,992 (``FOUR_STATE_PARAMETERS``, about 3.43 ms),
which ends the PHY reset after both ADCs are aligned. The power-on counter
is then 18 bits wide instead of 21, and it is the only part of the
elaborated design that differs from the release netlist's source.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``flow/netlist.ys``
     - ``build/synth/courante.json`` written as Verilog for the smoke test
   * - ``tb/netlist/Makefile.inc``
     - ``make netlist`` and ``make smoke-netlist``
   * - ``sim/ecp5/DP16KD.v``, ``sim/ecp5/MULT18X18D.v``, ``sim/ecp5/TRELLIS_IO.v``
     - cell models that the netlist needs beyond the Yosys library
   * - ``tb/xcheck/tb_xcheck.sv``, ``xcheck_adc.sv``, ``xcheck_watch.sv``
     - four-state bench, serial ADC pins and the watch of one signal
   * - ``tb/xcheck/if_semantics.py``, ``xcheck_bwmux.v``
     - statement behaviour of the elaborated design
   * - ``tb/xcheck/run.py``, ``tb/xcheck/Makefile.inc``
     - elaboration, build, runs and verdicts, ``make four-state``

Netlist smoke test
~~~~~~~~~~~~~~~~~~

Run it with::

    make smoke-netlist

``make netlist`` runs ``make synth`` and converts its output,
``build/synth/courante.json``, which is the file that ``make pack`` and
place and route read, into ``build/netlist/courante.v`` with Yosys
``read_json`` and ``write_verilog``. The target fails unless the cell
counts of the converted netlist equal those of synthesis. No parameter is
overridden, so the netlist has the defaults of ``courante_top``. The
Verilog names some nets differently from a ``write_verilog`` in the
synthesis run itself, because ``read_json`` keeps every alias of a net,
but the cells and their connections are those of the JSON file.

``run.py --netlist`` then builds the bench with ``-DNETLIST`` on that
netlist in place of the RTL and runs ``SMOKE_CASE`` (``normal`` by
default) with every check of that case. The bench takes the parameters of
the netlist from the defaults in ``rtl/courante_top.sv``, and stops if
``flow/synth.ys`` overrides any of them. It is built with the netlist's
``PHY_RESET_CYCLES``, so ``phy_reset_length`` expects the release PHY
reset. The simulated time limit of the case grows by the length of that
reset, the alignment timeout is 6,000 us, as for the long runs, and the
wall-clock limit of the run is 4 hours. The netlist has the release
outbound buffer and record ring limit, so a case that needs the short
build's buffer to overflow (``pause`` and the ring cases) does not apply
to it.

The cells come from the simulation library that Yosys installs
(``/usr/local/share/yosys/ecp5/cells_sim.v``), which the build reads where
it lies as a Verilator library, and from ``sim/ecp5``. A model of
``sim/ecp5`` replaces a library cell of the same name. The library
includes some of its files twice, so Verilator reports those cells as
defined twice. The build fails where a module is defined twice and
neither definition is a model of ``sim/ecp5`` nor both are in the library.
It was seen to fail on a build log in which ``sdram_model`` was defined a
second time.

.. list-table:: Models of the project in the netlist
   :header-rows: 1

   * - Cell
     - What the model covers
     - Reason
   * - ``DP16KD``
     - widths 1, 2, 4, 9 and 18 on both ports alike, 36 bits written on
       port A and read on port B, byte enables, the three write modes,
       ``INITVAL``, no output registers
     - a black box in the library
   * - ``MULT18X18D``
     - the product with the A, B, pipeline and output registers on
       ``CLK0`` or without them, synchronous resets
     - a black box in the library
   * - ``TRELLIS_IO``
     - input, output and bidirectional buffers
     - the library model compares T with Z and does not build in Verilator
   * - ``EHXPLLL``, ``OSCG``, ``IDDRX1F``, ``ODDRX1F``, ``DELAYF``,
       ``DELAYG``, ``IDDRX2F``, ``CLKDIVF``, ``ECLKSYNCB``
     - the models of the RTL runs
     - not in the library

The bench reaches into the image only through the reset hooks and the
watch of the domain resets (see "Resets of one domain"). Synthesis keeps
the top-level reset wires (``ref_rst`` and the others) and the output nets
of the request flops (``\clocks.ref_request`` and the others), so under
``NETLIST`` the hooks name those nets and the bench builds unchanged
otherwise. ``normal`` forces no hook. It only watches ``ref_rst``, which
never rises after power-up in that case.

Four-state run
~~~~~~~~~~~~~~

Run it with::

    make four-state

Icarus Verilog 13 cannot read the RTL as it is. It does not parse
``'{default: ...}`` patterns (``link_accounting.sv``,
``link_count_cross.sv``, ``link_count_source.sv``) or struct patterns with
member names (``mode_registers.sv``, ``nn_array.sv``, ``nn_layer.sv``,
``register_file.sv``). Once those were rewritten in a copy, it still
stopped on a member select of an unpacked array element
(``control[ACC_STAGE-2].first`` in ``nn_layer.sv``, ``fifo[fifo_read].position``
in ``nn_array.sv``, an internal assertion of Icarus), an enum assigned from
a ?: of two of its values (``block_frontend.sv``, ``register_engine.sv``),
procedural and continuous writes to different elements of one array
(``control`` in ``nn_layer.sv``), a member of a struct parameter
(``BLOCK_RESET`` in ``register_file.sv``) and further constructs in
``register_file.sv`` and ``nn_array.sv``. A copy rewritten for Icarus
would no longer be a small change.

The run therefore elaborates the RTL with read_slang, as synthesis does,
with ``--keep-hierarchy`` and the release parameters, and writes it with
``write_verilog`` before any optimization. The copy keeps every unit,
register name and initial value. read_slang turns if and case statements
into multiplexers, and a multiplexer passes an unknown select on as
unknown where an if statement takes its else branch. ``if_semantics.py``
gives every multiplexer that read_slang marks as coming from a statement
the statement's behaviour (``S === 1'b1 ? B : A``), keeps each ?: operator
as it is, and lets a write to an unknown index write nothing
(``xcheck_bwmux``), as the RTL does. The copy then has the four-state
behaviour of the RTL. A register without a reset or initial value starts
unknown, and Icarus keeps it unknown until a known value is written.

The bench drives the reference at 100 MHz, the PHY clock and RXC at
125 MHz with the offsets of the Verilator bench, the SDRAM model, and a
simple ADC model on each block's pins. The ADC follows the forwarded
sample clock with a 16-sample latency, sends a frame lane and a data
pattern with a jitter of up to 120 ps per word, and takes the test-mode
register over SPI. The run then goes through these steps:

1. Power-up, and a zeroing pulse of 16 ticks 2 us after the ref_clk reset.
2. After the PHY reset, which ends at about 3,433 us, an empty request with
   number 0 and a read of STATUS and ID, each of which must be answered
   within 20 us.
3. Once the clock monitor counts link_clk as present, the PHY clock stops
   for 3 us. The monitor holds link_clk in reset until the clock has been
   back for its presence time, and an empty request with number 0 follows
   the release.
4. At ``FOUR_STATE_US`` (3,700 us) every watch reports, whether or not
   the steps above are done. A request not yet made then has no verdict,
   which fails the run.

Each watched signal is sampled on both edges of its domain's clock while
that domain's reset is low, and it fails on any X or Z bit. Only
``sdram_dq`` may be Z. A qualified signal is judged only while its
qualifier is 1, and the qualifier itself must be known. A signal whose
domain never leaves reset fails, and the run fails unless all 83 watches
report.

.. list-table:: Watched signals
   :header-rows: 1

   * - Domain, reset
     - Signals
   * - osc_clk, ``osc_rst``
     - ``phy_reset_n``, ``phy_mdc``, the four domain holds, ``capture_clock_hold``,
       ``clock_present``, ``reference_present``
   * - ref_clk, ``ref_rst``
     - both ADC sample clock pins, every SDRAM pin, ``zero_pulse``, ``marker_pulse``,
       ``invalid_pulse``, ``pulse_open``, ``unsynchronized``, ``resync_toggle``,
       ``sync_command_valid`` and ``_ready``
   * - proc_clk, ``proc_rst``
     - ``time_read_valid`` and ``_open``, ``record_valid`` and ``_ready``,
       ``chain_rst``, ``capture_ready``, ``snapshot_held``,
       ``histogram_acknowledge``, and in each block ``sample_valid``,
       ``event_valid`` and ``_ready``, ``trigger_push``, both fate pops,
       ``newest_valid``, ``net_valid`` and ``_ready``, ``position_valid`` and ``_ready``
   * - link_clk, ``link_rst``
     - ``rgmii_txc`` (on link_txc), ``rgmii_txd``, ``rgmii_tx_ctl``,
       ``extension_request``, ``_done`` and ``_write`` (while requested),
       ``slave_request`` and ``_done``, ``weight_write``, ``map_write``,
       ``snapshot_valid``, ``_ready``, ``_last`` (while valid) and ``_taken``,
       ``histogram_request`` and ``_clear`` (while requested), ``capture_train``,
       ``active_set``
   * - ADC gearing of each block, ``sclk_rst``
     - the three SPI pins of that ADC

The run is made twice, side by side with ``FOUR_STATE_JOBS=2``: on the
design, where every check must pass, and on a copy of the RTL in
``build/xcheck/planted`` in which the forwarded ADC clock toggles of
``timebase.sv`` and the tick parity that gates them have lost their reset. That copy passes only if both sample
clock pins are reported unknown. Its fault shows when ref_clk leaves reset
at 20.7 us, so its run ends at ``FOUR_STATE_PLANTED_US`` (200 us), before
the PHY reset ends and without its requests. Each run prints its progress
every 500 us and is stopped, and fails, after ``FOUR_STATE_WALL_S``
(6 hours). The target ends with ``N passed, M failed`` over the two runs.

Results of the release checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since commit 4ac323a (smoke test) and 3539b8c (four-state run) both checks
use the release parameters. Their runs on commit 3539b8c, whose RTL is that
of c15d39a, lead the table and are recorded in ``runs/netlist-smoke-6.md``
and ``runs/four-state-6.md``. The rows after them are runs with the short
parameters. The first smoke test ran as ``make smoke-netlist SMOKE_JOBS=3``
from the tree of commit 20e59a3 and is recorded in
``runs/netlist-smoke-1.md``. The
four-state runs come from ``make four-state`` on commit b48654f, with the
1,500 us run on commit c11f2c1, whose bench differs only in how a hanging
run ends, and are recorded in ``runs/four-state-1.md``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Netlist smoke test, ``normal``, netlist of place and route
     - pass, 39 checks
     - 100,942 cells (30,424 LUT4, 8,414 CCU2C, 60,881 TRELLIS_FF, 763
       TRELLIS_DPR16X4, 119 DP16KD, 130 MULT18X18D). PHY reset released at
       16,913.5 us, 173 of 173 records exact, every counter of both blocks
       equal to the model, latency mean 14.27 us and maximum 21.13 us.
       Verilator build 7,338 s on 2 jobs, simulation 5,197 s for 18,312 us,
       the whole target 218.5 min
   * - Netlist smoke test, ``normal``, short parameters
     - pass, 37 checks
     - 93,140 cells (27,267 LUT4, 7,782 CCU2C, 56,466 TRELLIS_FF, 1,207
       TRELLIS_DPR16X4, 77 DP16KD, 130 MULT18X18D). 173 of 173 records
       exact, every counter of both blocks equal to the model, latency mean
       14.18 us and maximum 21.04 us, the figures of the RTL run. Synthesis
       about 7 min, Verilator build 4,629 s on 3 threads, simulation 559 s
   * - Four-state run, design
     - fail, 85 of 86 checks
     - 82 of 83 watched signals known after their reset, three of three
       responses. ``sdram_dq`` is unknown from 20 ns after the ref_clk
       reset, because the SDRAM data register ``dq_out`` has no reset or
       initial value and the bus is driven while no read is pending.
       515 s
   * - Four-state run, planted copy
     - pass
     - both sample clock pins unknown from the end of the ref_clk reset,
       and the SPI pins never out of reset, 389 s
   * - Four-state run, design, 1,500 us (``--end-us 1500 --skip-planted``)
     - fail, 85 of 86 checks
     - both ADCs aligned at 1,140 us and sent samples for the last 360 us,
       again only ``sdram_dq`` unknown, 4,428 s
   * - Four-state run, design, commit 9eff545
     - pass, 86 of 86 checks
     - the SDRAM write data cleared in reset since commit b216eac, 670 s
       (``runs/four-state-2.md``)
   * - Four-state run, planted copy, commit 9eff545
     - pass
     - the reset taken off both ADC clock toggles, both sample clock pins
       unknown from 20.70 us, 535 s

Every domain left reset in the four-state run: osc_clk at 16.5 us,
ref_clk, proc_clk and link_clk at 20.7 us, both ADC gearing domains at
22.7 us, rx_clk at 66.1 us, and link_clk again at 152.0 us after the
clock monitor's hold.


What is not covered
-------------------

* A reset of one domain through the clock monitor. The hooks hold the
  reset requests inside ``clock_reset`` until the monitor drives the hold
  inputs, and the loss of the reference itself is not driven, because the
  model cannot follow local time across it.
* The records after a reset of ref_clk or osc_clk, and after an ADC
  outage. The lanes train again after each of them (CAPTURE_STATUS
  0x0003f808 right after a proc_clk reset), which takes about 1.1 ms, and
  the short stream has ended by then. Those cases judge the counters for
  the identity only. ``reset_proc`` has a second part after the training,
  so its records are exact again after the outage.
* The first cycle after a proc_clk or link_clk reset exactly. A request
  reaches the register engine about 1 us after the bench starts it, so the
  access follows the end of the reset by that much. The rx_clk and ref_clk
  accesses start on the first edge after the reset.
* Calibration and snapshot frames, the SDRAM, resynchronization after a lost
  sync, and the directed cases of "Protocol models" in the short cases.
  They have cases of their own, which ``make test-top`` runs as well, in
  "Top-level cases of synchronization, the record ring, modes and clock
  monitors".
* The flush timer on its own. It is covered only through the latency bound.
* On the netlist, only the ``normal`` case. The reset cases would force
  the request flops of the netlist, which has not been tried. The netlist
  is the one that place and route takes, but its cells are simulated
  without delays.
* In the four-state run, events and records in the chains. Acquisition
  stays off and no weights are loaded, so beyond the samples of the
  1,500 us run the handshakes of the chains are judged at their reset
  values only. The lanes align only after about 1.1 ms, so the 200 us run
  of ``make four-state`` sees no samples either. The rx_clk domain is
  judged only through the responses. The run simulates
  read_slang's elaboration of the RTL, and its statement semantics come
  from the source attributes that read_slang writes.
