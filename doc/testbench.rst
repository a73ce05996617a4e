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

Run the short cases and the planted faults, as CI does, with::

    make test-top

The target builds the bench into ``build/tb_top/short``, writes the
stimulus of every case with ``model.stimulus``, runs two cases at a time and
ends with the line ``N passed, M failed``. Each case prints its progress, and
its full log is in ``build/tb_top/short/runs/<case>/tb.log``.

Run the long case with::

    make long LONG_US=5000

It builds with the lane training of the RTL defaults and streams ``LONG_US``
microseconds at 1,000,000 triggers per second per block. The latency of every
record goes to ``build/tb_top/long/runs/long/latency.txt``, and the run ends
with the median, the 90, 99 and 99.9 % points and the maximum.

Measure the RTL line coverage of the short cases with::

    make coverage-top

The build uses ``--coverage-line``. ``coverage.py`` counts every statement
block and branch arm that Verilator instruments in ``rtl/`` and reports them
by file. The testbench, the cell models in ``sim/`` and the models' own code
are left out. The target fails below 90 %.

.. list-table:: Options of ``tb/top/run.py``
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--cases``
     - all short cases
     - names of the cases to run
   * - ``--long``, ``--duration-us``
     - off, 2000
     - the long case and its stream length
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
     - runs at the same time, at most 2
   * - ``--wall-limit-s``
     - 1800
     - stop a run that takes longer, which fails it
   * - ``--no-build``, ``--plusargs``
     -
     - reuse the last build, and pass plusargs to every run

Every check that a case needs must report at least once. A case fails when
the simulation crashes, reaches its simulated or wall-clock time limit,
prints no summary, reports an RTL assertion (``%Error``) or leaves a required
check unreported.

The short build sets four top-level parameters. ``CAPTURE_TRAIN_WORDS`` is
16 and ``CAPTURE_SETTLE_WORDS`` 64, because with the RTL defaults the lane
training alone takes about 3.2 ms of simulated time. ``OUTBOUND_BUFFER_LOG2``
is 9 (2 KB), and ``RING_FRAME_LIMIT`` is 8, so that the pause case fills the
record ring within 150 us and makes output drops. The long case keeps all
four defaults.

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
forwarded ADC clock, which rises on the reference edge that makes local time
even and first at local time 2 ("Clocks and resets", section "ADC sample
clock"). Half a tick after each reference edge it counts local time on and
checks that both sample clocks are high exactly on even ticks.

The zeroing pulse is 16 ticks wide. It rises half a tick before the reference
edge that makes local time ``Z``, with ``Z`` even, so the offset is ``Z``.
The stream then starts at tag ``Z + 1000``. A record timestamp is
``(tag - Z) * 1024 - back``, which is the model's timestamp for a stream
that starts at tag 1000 with offset 0. The admission schedule and the merge
order depend only on differences of tags, so every record is the same.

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
   66 us) instead of 2\ :sup:`20`. The first request, an empty request with
   number 0, starts on a chosen RXC edge (3 to 6) after ``phy_reset_n``
   rises. If it gets no response within 20 us it is sent again. Either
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
     - RXD and RX_CTL change 2 ns after each RXC edge, so they are centred at the pins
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
     - destination DEST_MAC (reset value), source 02:00:00:00:00:01, version 1, module 1, reserved bytes 0
   * - ``record_count``, ``padding``
     - 1 to 61 records, payload exactly the records or 46 bytes, padding zero
   * - ``running_count``
     - each frame's running count equals the records of all earlier frames
   * - ``record_order``
     - timestamps rise across both blocks, block A first on a tie
   * - ``record_match``
     - every record equals the next one of the model's merged stream, all 24 bytes, allowing only for records that the image counted as dropped
   * - ``records_complete``, ``output_drops``
     - no expected record missing, and DROPS_OUTPUT of each block equals the records of that block that did not arrive
   * - ``latency``
     - every record leaves within 100 us of its timestamp, measured to the end of its frame on the wire, with the mean, maximum and a 5 us histogram in the log
   * - ``counter_identity``
     - TRIGGERS = RECORDS + PILEUPS + the five drop counters, modulo 2\ :sup:`32`, per block
   * - ``counter_records_sent``
     - RECORDS equals the records of that block on the wire
   * - ``counters_model``
     - all eight counters of each block equal the model's
   * - ``frames_sent``, ``frames_bad``, ``pauses_received``
     - FRAMES_SENT equals the record frames seen, FRAMES_BAD the bad frames sent and PAUSES_RECEIVED the PAUSE frames sent
   * - ``first_access``, ``power_up``
     - the first request after the receive reset, STATUS bits 3 to 0 within the alignment timeout
   * - ``response``, ``setup_response``
     - every response byte except the FCS, with request status, number, host tag and expected number
   * - ``sample_clock``
     - both forwarded sample clocks high on even ticks only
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
   * - ``pause_quiet``, ``pause_resume``, ``pause_drops``
     - no frame starts from 13 us after a PAUSE until a PAUSE of 0 quanta, the first frame follows that resume within 15 us, and the pause was long enough to make output drops
   * - ``sdram_timing``
     - the SDRAM model reported no timing violation
   * - ``outage_seen``, ``realign``
     - STATUS bit 2 clears while ADC A is silent, and STATUS bits 3 to 0 return afterwards

Each record that arrives must equal the next expected record of the merged
stream. Expected records may be skipped, and every skipped record counts as
missing for its block, which ``records_complete`` and ``output_drops`` then
judge. In the reset case block A's records born from 3 us before the outage
are not matched, and block A's counters are checked for the identity only.
In the pause case RECORDS plus DROPS_OUTPUT must equal the model's RECORDS,
and the other counters the model's.


Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
     - Steps
   * - ``normal``
     - 250 us at 1.15 x 10\ :sup:`6` interactions per second per block (about 1,000,000 triggers and 400,000 events in the coarse window per second), seed 1
     - at 30 % of the stream: STATUS read, REQUESTS_RECEIVED read, a request five numbers ahead, a repeat of the last request with its own tag and with another one, REQUESTS_RECEIVED read, a block write to the active set, a request with a bad FCS. After the counters, the PHY clock stops for 3 us, which resets link_clk, and the repeat and the empty request follow.
   * - ``pause``
     - 300 us, seed 2
     - at 30 %: PAUSE of 120 us, the same PAUSE again 60 us later, a PAUSE of 0 quanta 96 us after that. Records born from 100 us before the pause until 156 us after the resume are left out of the latency check.
   * - ``reset``
     - 250 us, seed 3
     - at 40 %: ADC A's output stops for 4 us, STATUS is read throughout, then the bench waits for the lanes to realign. Block A's records born from 3 us before the outage on are checked for order only.
   * - ``faults``
     - 80 us, seed 4
     - the normal steps with three planted faults, see below
   * - ``checks``
     - 60 us, seed 5
     - no run: crafted frames and counters go straight into the checkers, see below
   * - ``long``
     - ``LONG_US``, seed 7
     - the normal steps, full lane training, every latency written out

Planted faults
~~~~~~~~~~~~~~

Three plusargs each plant one fault, and the ``faults`` case passes only if
each makes its own check fail:

* ``+inject_record`` flips one bit of the expected record in the middle of
  the stream, and ``record_match`` must fail.
* ``+inject_counter`` adds one to the model's TRIGGERS of block A, and
  ``counters_model`` must fail.
* ``+inject_fcs`` flips one bit of the third record frame as it is decoded,
  and ``fcs`` must fail. The records of that frame are then missing, so
  ``running_count``, ``records_complete`` and ``output_drops`` fail as well.

The ``checks`` case (``+case=checks``) loads the stimulus and, before the
image is out of reset, feeds the frame checker with crafted record frames: a
bad preamble, a bad FCS, a 60-byte frame, another EtherType, a wrong source
address, a wrong running count, padding that is not zero, two records out of
order, a record that the model does not have, a record 150 us late, a frame
inside a pause window and a count of 62. It then raises the TX_ER, short gap
and sample clock counters, compares a response that differs in one byte, and
checks a counter response that breaks the identity and every other counter
rule. The case passes only if each of the 24 checks that these inputs
address fails. The TX_ER, gap and sample clock steps raise the counters
directly, so they show the reporting and not the detection. The checks of
the register sequence, the pause timing and the outage have no planted
fault in the bench.


Results
-------

The short cases and the coverage build were run with the three short-run
parameters added to ``courante_top`` and passed on to ``frame_assembler``
through ``link_engine``. The committed top level does not have them yet, so
``make test-top`` stops at the build with ``Parameter not found``. Two runs
proceed at a time on this machine.

.. list-table:: Short cases
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Records
     - Notes
   * - ``normal``
     - pass, 35 checks
     - 127 s
     - 173 of 173 exact
     - latency mean 14.2 us, maximum 21.0 us
   * - ``pause``
     - fail: ``counter_identity``, ``counter_records_sent``, ``counters_model``
     - 131 s
     - 192 exact, 46 output drops
     - RECORDS counts the dropped records as well, so TRIGGERS (330) is less than RECORDS + PILEUPS + drops (357) in block A
   * - ``reset``
     - pass, 28 checks
     - 230 s
     - block B 86 of 86, block A 35 before the outage
     - DROPS_RESET 1 in block A, lanes trained again 1.12 ms after the outage
   * - ``faults``
     - pass, the three planted faults fail their checks
     - 139 s
     - 55 received, 6 lost with the corrupted frame
     - ``record_match``, ``counters_model`` and ``fcs`` fail
   * - ``checks``
     - pass, all 24 addressed checks fail
     - 1 s
     -
     -

With the build (about 80 s) the short cases take 7.5 to 8.5 minutes. The
reset case is the longest because the lanes train a second time.

The long case ran for a 600 us stream (``run.py --long --duration-us 600``)
with the RTL of the flow's file list and full lane training, which ended
3.25 ms after power-up. It passed all 35 checks in 353 s. The 422 records were exact, and their
latency had a median of 13.9 us, a 99 % point of 19.3 us and a maximum of
21.0 us. Longer runs have not been made.

The coverage build (``run.py --coverage`` and ``coverage.py``, before the
``checks`` case existed) reached 1,988 of 2,139 line and branch points in
``rtl/`` (92.9 %). ``courante_top.sv`` and ``link_engine.sv`` are not in this
figure, because the run used the parameterized copies. The lowest file is
``register_file.sv`` (79.0 %).


What is not covered
-------------------

* A reset of ref_clk or proc_clk. The top level ties the hold inputs low,
  and the only way in is a reference loss, which the model cannot follow.
* The records of block A after the capture outage. The lanes need about
  1.1 ms to train again, and the short stream has ended by then, so block A
  sends none. The bench would check them for order and count them only,
  because they depend on where the front end restarts.
* A link_clk reset in mid-traffic. The link reset step runs after the last
  record.
* An access in the first cycle after the link_clk and capture resets. The
  bench cannot see those resets end, and it sends its requests back to back
  instead. Only the first request after the receive reset is placed on a
  chosen edge.
* Calibration and snapshot frames, the SDRAM, resynchronization after a lost
  sync, and the directed cases of "Protocol models", which the
  bench does not replay.
* The flush timer on its own. It is covered only through the latency bound.
