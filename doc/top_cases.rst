Top-level cases of synchronization, the record ring, modes and clock monitors
=============================================================================

These cases run on the top-level testbench of "Top-level testbench" and use
its models, checks and run sequence. Calibration frames are checked by the
``calibration`` case of ``make test-top``. Every expectation comes from the
interface specification ("Interface of the event-processing image"), the
protocol model document ("Protocol models") and the reference model in
``model/``, never from the RTL. Each case adds its own settings after the
model's setup, its own steps while the stream plays and its own checks
after the counters.

Run all of them, two at a time, with::

    make test-top-units

or one of them with ``tb/top/run.py --cases NAME``. ``make test-top`` runs
them beside the short cases on the same build, so they run in CI. The long
pause case has its own target, outside CI::

    make ring-long RING_PAUSE_US=1000

It builds the bench with the default outbound buffer of 16 KB into
``build/tb_top/ring`` and pauses the link for ``RING_PAUSE_US``.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/unit_cases.py``
     - case table, required checks, translation of the protocol cases into bench steps
   * - ``tb/top/case_stimulus.py``
     - stimulus variants, with the block triggers, snapshots, histograms and replay pulse that the model predicts
   * - ``tb/top/tb_top_units.svh``
     - requests built at run time, counters, the trigger identity and the hooks into the frame checker and the run sequence
   * - ``tb/top/tb_top_sync.svh``
     - sync markers, reference loss, marker readings, RESYNC and the unsynchronized flag
   * - ``tb/top/tb_top_modes.svh``
     - snapshot frames and histograms
   * - ``tb/top/tb_top_ring.svh``
     - reference loss while paused, and the long pause with its drain
   * - ``tb/top/tb_top_clocks.svh``
     - clock monitor registers and the PHY clock stop
   * - ``tb/top/tb_top_wrap.svh``
     - pauses that wrap the rings, a full snapshot ring, and register reads while the reference is lost
   * - ``tb/top/tb_top_registers.svh``
     - identity registers, refused accesses, RESYNC word order, a SYNC_PERIOD write between RESYNC words, addresses written word by word, and accesses during a proc_clk reset
   * - ``tb/top/tb_top_replay.svh``
     - replay of the outbound cases in ``tests/cases/protocol/``
   * - ``tb/top/tb_top_link_requests.svh``
     - weight set switch with the layer shift writes around it, error requests and receive counts while link_clk is stopped
   * - ``tb/top/tb_top_unit_selftest.svh``
     - crafted inputs that each new check must fail on
   * - ``tb/top/tb_top_losses.svh``
     - rx_clk and bit clock losses, CAPTURE_LATENCY during an alignment, the proc_clk reset outage, and the high and low times of the sample clock pins
   * - ``tb/top/tb_top_resets.svh``
     - histogram clears and a CAPTURE_TRAIN write cut by a link_clk or proc_clk reset
   * - ``tb/top/tb_top_acquire.svh``
     - the burst of pulses and the acquire bit cleared during its busy period
   * - ``tb/top/tb_top_scores.svh``
     - loads, commits and checks of the score rows of three-output loads
   * - ``tb/top/tb_top_link_cuts.svh``
     - PHY clock stops timed from the photon of a pulse and from the bytes of a frame on the transmit pins


Backplane and reference loss
----------------------------

The cases use the backplane model of the bench (``+marker_period``). The sync
cases set SYNC_PERIOD and the marker period to 2,000 ticks, and every other
case sends markers at the reset value of SYNC_PERIOD, 100,000 ticks, so that
a stream longer than one period stays synchronized. The bench notes the
global time of every marker it sends and, while it follows local time, the
local time of the tick that first samples it. Markers are numbered by the
bench as in the module, from 1 after each return of the reference.

A reference loss stops ``ref_clk_p`` low while backplane time and the markers
run on. The bench drops its copy of local time 2 us after the stop and takes
it up again at the first rising edge of the sample clock after the return,
which is local time 2 (the interface document, section "ADC sample clocks").
That edge is confirmed by the next one, 20 ns later. Every rising edge of
either pin before it fails ``sample_clock_quiet``, and the bench then waits
for the next pair of edges 20 ns apart, so that the rest of the case still
runs. After a ref_clk reset through its hook the bench does the same: the
first rising edge after the pins were low is local time 2, and both pins must
be high again two ticks later.

Every high and low time of both pins, from the first edge after power-up to
the end of the run, must be at least 10 ns (``sample_clock_width``), less
10 ps because the PLL model rounds its edges to whole picoseconds. This
check runs in every case, short cases included.

The backplane model keeps a grid of reference edges from time 0, which runs
on while the reference pin is held low, so a returning reference comes back
on the same grid. Global time of a grid edge is its index less the index of
the edge that first samples the zeroing pulse. Once the module is
synchronized, every rising edge of each sample clock pin must lie a fixed
delay after a grid edge of even global time, so that conversions lie on
even timestamps (``sample_clock_phase``). The delay is taken from the first
edge judged on each pin and must then repeat within 10 ps. The bench
otherwise expects the pins high while local time is even. After a RESYNC
with an odd offset it expects them high while local time is odd, presents
the analog values one tick later to match, and judges no sample clock level
for 1 us after the RESYNC is answered, which covers the one stretched
period that the move takes.


Restart streams
---------------

A block whose front end starts again after an outage cannot be compared with
one model run over the whole stream, because the front end starts from index
0 and loads a fresh baseline. The ``restart`` variant of
``case_stimulus.py`` therefore gives such a block parts, each with arrivals
and then a flat stretch at the first sample of the next part. The front end
starts again somewhere in the flat stretch and holds the baseline that the
model loads when the next part begins, as after the lead-in at power-up.
Each part is run on a fresh model front end, and the records of all parts
and of the other block are merged by time. ``config.txt`` gives the model tag
of each later part (``PART 2``, ``PART 3``).

The records of the restarting block are not matched from 3 us before the
outage (100 us before a proc_clk reset) until the next part begins, and
exactly from there on. Its counters are judged by the identity only. The
other block plays one stream without a break, so its records and counters
must equal the model's. Arrivals go on through most of the outage, so
``outage_quiet`` has something to refuse: no record of the block may be born
between the stop (or reset) and the STATUS read that shows its lanes
aligned again. The lane training after an outage takes about 1.1 ms on the
short build, which sets the length of these streams.


Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Case
     - Stream
     - Steps and checks
   * - ``sync_lost``
     - 450 us, block B idle, seed 11
     - SYNC_PERIOD 2,000 ticks. At 20 % of the stream the markers stop after the next one. SYNC_STATUS must show bits 0 and 2, STATUS bit 4, and SYNC_ERRORS must grow by exactly 1. At 70 % the markers return, the bench reads MARKER_NUMBER, MARKER_TIME and REFERENCE_LOSSES, checks them against its own count and local time, and writes RESYNC with the global time of that marker, which must get status 0 and clear SYNC_STATUS bit 0. Every record of block A must equal the model's in every byte except the flag and, while the flag is set, the timestamp (``sync_flag``). The flag must be clear on records born more than 100 us before the first moment at which the missing marker can be seen, set on records born between the last such moment and 100 us before the RESYNC, and clear on records born after the RESYNC was answered. Records with the flag must meet 100 us, measured from the model's timestamp.
   * - ``rejoin``
     - 150 us, then a second stream of 150 us (seed 62), seed 12
     - The first stream is checked as in ``normal``, with the zeroing pulse about 1.1 ms after power-up. Then the reference stops for about 10 us. While it is lost, a marker reading and a RESYNC must get status 3 and STATUS bit 6 must read 0. Once it returns the bench reads a marker, stops the reference a second time and writes RESYNC with the old reading, which must get status 4. After the lanes are trained again, SYNC_STATUS must read bit 0 set and bit 3 clear, and a fresh reading and RESYNC must get status 0. If the RESYNC changes bit 0 of the offset, the sample clocks slip by one tick and both captures train again, so STATUS bits 2 and 3 must drop within 100 us and return (``realign``). The second stream starts once they are set, on a tick on which the ADCs convert. It must then arrive bit-exact with timestamps in global time, that is the model's timestamps plus the global time of its first sample, and the counters must equal the sum of the model's for both streams.
   * - ``snapshot``
     - 300 us, seed 14
     - SNAPSHOT_DIVIDER 24 for both blocks, CONTROL 5. Every snapshot frame must have the specified header (block, 32 samples, flags 0, reserved zero, 1,048 payload bytes), a timestamp that is a block trigger which the model's snapshot choice (``chain.snapshot_choice``) takes, and samples equal to the bench's own ADC samples from 8 before to 23 after the trigger sample. Snapshot numbers of a block must count on by one, and consecutive snapshots of a block must be exactly 25 block triggers apart. SNAPSHOT_FRAMES must equal the frames seen, SNAPSHOTS the frames seen plus SNAPSHOT_DROPS, and SNAPSHOTS the number of snapshots that the model takes.
   * - ``histograms``
     - 100 us of arrivals, 2,200 us quiet, 100 us of arrivals, seed 15 and 115
     - HISTOGRAM_CONTROL and HISTOGRAM_SHIFT must read their reset values. In the quiet gap all four histograms must equal the model's (energy bins of every event without pile-up, position bins of every record), then a clear of both blocks must end with bit 1 at 0 within 100 us and every bin at 0. Counting is then switched off, and after the second part every bin must still read 0. Every read must end inside the quiet gap (``histogram_in_gap``), because a block read of 256 bins took about 47 us in the first run.
   * - ``clocks``
     - 250 us, seed 16
     - At 20 % CLOCKS must read 0x3F and each CLOCK_COUNT must be within 10 % of its frequency times 16,384 / 62 MHz / 8 and within 0.5 % of its ratio to the reference. At 40 % the PHY clock stops for 10 us, and records born from 100 us before the stop to 200 us after it are left out of the latency check. The first empty request with number 0 after it must be executed, CLOCK_LOSSES must have grown by exactly 1, and 600 us after the restart, once two whole counting windows have passed, CLOCKS must read 0x3F and the counts must be plausible again. The first record frame after the outage must have running count 0. Records lost meanwhile must be in DROPS_OUTPUT.
   * - ``ring_loss``
     - 250 us, seed 17
     - At 30 % a PAUSE of 65,535 quanta, 60 us later the reference stops for 7 us, and after its return a PAUSE of 0 quanta, because nothing is answered during a pause. RING_PEAK must then be above 0 (``ring_peak``), because the ring held frames, RING_FRAMES must read 0 and STATUS bit 8 must be clear. DROPS_OUTPUT of both blocks must cover at least every record born more than 100 us before the loss that did not arrive, and the trigger identity must hold.
   * - ``ring_long``
     - ``(1.4 P + 400 us) / 0.9``, seed 19
     - At 10 % a pause of ``P`` (``RING_PAUSE_US``, default 1,000 us). At the resume STATUS bit 8 must be set (``ring_filled``), and from 0.25 P after the resume STATUS is read every 5 us until it clears, because a response every 5 us through the whole drain took about a tenth of the link (``runs/long-rate-and-pauses.md``). That time less the resume must be at most 0.3 P plus 20 us (``drain_time``), RING_FRAMES must read 0, RING_PEAK must be above 0, every record must arrive in time order and exact, and every record born after the ring was empty must meet 100 us (``latency_after_drain``). The records born while the link was paused must need more words than the outbound buffer holds, at six words a record (``pause_backlog``). ``make long-pauses`` runs the same steps once per pause on the long build ("Top-level testbench").
   * - ``ring_wrap``
     - 480 us in calibration mode (CONTROL 3), seed 22
     - From 5 % of the stream the link is paused for 20 us at a time, with 12 us from each resume to the next PAUSE, until 82 % of the stream. The link then has about the share of its time that the calibration records need, so the ring seldom empties between pauses. Calibration records of 64 bytes fill the record ring of the short build (1,000 words) several times over. Once STATUS bit 8 clears after the last resume, RING_FRAMES must read 0 and RING_PEAK above 0, and the write and read pointers of the record ring must each have passed the end of the ring at least twice (``ring_wrapped``). Every record must arrive exact, with its integrals and in time order, and DROPS_OUTPUT must equal the records that did not arrive. Records born from 100 us before the first pause until the ring is empty are left out of the latency check.
   * - ``snapshot_full``
     - 300 us, seed 23
     - SNAPSHOT_DIVIDER 24 for both blocks and CONTROL 5, as in ``snapshot``. At 30 % of the stream the link is paused for 80 us, so that snapshots fill the snapshot ring of the short build (1,300 words, three snapshot frames) and later ones are discarded. Frames are checked as in ``snapshot``, except that numbers must rise (``snapshot_order``) and two consecutive snapshots of a block must be SNAPSHOT_DIVIDER + 1 block triggers apart for each number between them (``snapshot_spacing``). SNAPSHOTS must equal the model's count and the frames seen plus SNAPSHOT_DROPS, SNAPSHOT_DROPS must be above 0 and no number seen may reach SNAPSHOTS of its block (``snapshot_drops``), and both pointers of the snapshot ring must have passed its end at least twice (``snapshot_ring_wrapped``). RING_FRAMES and RING_PEAK are judged as in ``ring_wrap``.
   * - ``loss_reads``
     - 150 us, seed 24
     - SYNC_PERIOD and the marker period 2,000 ticks. At 30 % of the stream a marker reading, CLOCKS with its counts, and the counters of both blocks. At 40 % the reference stops for 20 us. 4 us after the stop one request reads MARKER_NUMBER, SYNC_STATUS and SYNC_ERRORS, which must get status 3 (``loss_refused``), MARKER_TIME_HIGH and MARKER_TIME_LOW, which must return the reading before the loss, REFERENCE_LOSSES, which must be one higher, and SYNC_PERIOD at 2,000 (``loss_answered``), STATUS, which must read 0x012 (``loss_status``), CLOCKS and CLOCK_LOSSES, which must show the reference and proc_clk lost, and also each ADC bit clock that the ADC model stopped with its sample clock, with CLOCK_LOSSES two higher and one more for each such bit clock (``lost_reference_clocks``), and TRIGGERS to SNAPSHOT_DROPS of both blocks, each with status 0 and none below its value before the loss (``loss_counters``). After the return, once CLOCKS reads 0x3F, CLOCK_LOSSES must still have that value (``loss_clock_losses``), SYNC_STATUS must read 1 and SYNC_ERRORS 0 (``loss_sync_after``), and a fresh marker reading must agree with the bench's markers since the return and REFERENCE_LOSSES 1. The counters after the stream are judged by the identity.
   * - ``registers``
     - 250 us, seed 21
     - Before the stream, ID and the identity registers must read their reset values, ACTIVE_SETS 3 after the setup's commit of set 1, SYNC_PERIOD 100,000, SNAPSHOT_DIVIDER 999 and HISTOGRAM_SHIFT 7. DEST_MAC, SOURCE_MAC, MODULE_ID, SNAPSHOT_DIVIDER and HISTOGRAM_SHIFT are then each written, read back with only the bits of their field, and written back (``register_values``). At 30 % of the stream writes to VERSION, CLOCKS, SYNC_STATUS, SNAPSHOTS and CAPTURE_STATUS, reads of global address 0x3B, block offset 0x1D, CAPTURE_TRAIN, a weight memory, a correction map and offset 0xC800 of the mode window, a write to an energy histogram and out-of-range writes of WINDOW_LENGTH, HOLDOFF, BASELINE_SHIFT and ADMIT_LIMIT must each get status 2, with VERSION and every setting unchanged (``register_refusals``). Then RESYNC words arrive out of order: the first two, a read of SYNC_ERRORS, the third word, the last word and the second word alone, and a whole RESYNC of a marker that was not latched. Every access after the first two words must get status 2, and SYNC_STATUS must then read 8 (``resync_order``). Right after, the first two words go out again, then a SYNC_PERIOD write of 50,000, which must get status 2, a read of SYNC_PERIOD, which must still give 100,000, the third word, which must get status 2 because the collected words were dropped, and a read of SYNC_STATUS, which must still give 8 (``resync_period_kept``). Then DEST_MAC and SOURCE_MAC are changed and put back one word per request, HIGH before LOW, 12 us apart, each word read back in its own request. A frame that starts before a LOW write is sent must carry the old address, one that starts after the response to it the new address, and none may carry one old and one new word. This covers the record frames for both addresses and the responses for SOURCE_MAC, at least 16 frames in all (``address_whole``). After the counters, proc_clk is held in reset 10 us into a histogram block read, which must end with status 3. During the reset a histogram read, a histogram clear, a CAPTURE_TRAIN write, a CAPTURE_STATUS read, a weight write to the shadow set and a commit must get status 3, while HISTOGRAM_CONTROL and ACTIVE_SETS read unchanged. After it 256 energy bins of block A must equal their values before it.
   * - ``weight_switch``
     - 720 us, seed 22, fine window 0 to 0xFFFFFF
     - From 4 % of the stream the shadow set 0 of both blocks is loaded with a second weight set: every word that the array reads (3,408 weight words and 228 biases per block) and SHIFTS_SET0, in block writes of up to 370 words, with two requests sent ahead of their responses. The second set is a fixed perturbation of the first (``second_network`` in ``case_stimulus.py``), with the output layer at twice the weights and one more shift, and its score row negated and 10 mm lower, so that every event has another score under each set. The generator stops if any event has the same score under both. The model takes both sets from the memory image that the setup and the load leave (``regmap.WeightMemory``). The last request writes word 0 of memory 0 of block A and B, which layer 1 reads first, and commits set 0 for both blocks right behind them. It is sent before the response to the request ahead of it. Every write must get status 0 (``weight_load``), the commit status 0 with active sets 0 (``weight_commit``). Every record must equal, in all 24 bytes, the model's record of its event with the set that its flag names (``record_match``), so a record of a mixed set has no match. In each block the flag must change once, from set 1 to set 0, and each set must have the model's records of that block before and from the first record of set 0 (``weight_sets``). No record of set 0 may have left before the commit was sent, and every record born after the commit response must carry set 0 (``weight_switch_bounds``). The fine window is open so that both sets keep the same events. At 2 % of the stream, before the load, SHIFTS_SET1 of both blocks, the active set, is written with the shift of layer 2 changed. The writes must get status 2, and a read must show the registers unchanged, so the records stay exact. The request with the commit carries the same change for SHIFTS_SET0 and SHIFTS_SET1 of both blocks right behind the commit. Set 0 is active then, and its writes must get status 2. Set 1 may still be carried by an event in the array, so its writes may get status 1 or 0. A read after the load must show each register unchanged after status 1 or 2 and written after status 0 (``shifts_refused``).
   * - ``score_rows``
     - 120 us, a reference loss, then a second stream of 120 us (seed 75), seed 25, fine window 0 to 0xFFFFFF
     - The setup loads a four-output set P into set 1 of both blocks and commits it. P is the committed network with its score row 10 mm higher (``score_networks`` in ``case_stimulus.py``). While the lanes train, set 0 is loaded with P and committed, then set 1 with a three-output set T, a perturbation of the committed network, without its score row (words 96 to 127 of memory 16 and bias 227 are not written), and committed. The first stream runs on set 1, whose records must carry P's score row applied to T's hidden layers. 60 us after the stream the reference stops for 8 us. Once proc_clk is out of reset, set 0 is loaded with T and its score row written as zeros while the lanes train again, and the bench rejoins through RESYNC as in ``rejoin``, waiting for the lanes again if the RESYNC moves the sample clocks. The second stream starts on set 1, and set 0 is committed half-way. Every load must get status 0 (``weight_load``) and every commit its active sets (``score_commit``). Every record must equal, in all 24 bytes, the model's record of its event with the set that its flag names (``record_match``), both sets taken from the memory image that the writes leave (``regmap.WeightMemory``). In each block only set 1 may appear before the loss, and set 1 then set 0 with one change after it, no record of set 0 may leave before its commit was sent, and no record of set 1 may be born after the commit response (``score_phases``). Every record of set 1 must carry a score other than 0 (``score_kept``), and every record of set 0 a score of 0 (``score_zero``). The generator stops unless the model agrees with both rules. The second stream must arrive bit-exact with timestamps in global time, and the counters must equal the sum of the model's for both streams.
   * - ``sample_phase``
     - 40 us, six reference losses, then a second stream of 40 us (seed 77), seed 27
     - SYNC_PERIOD and the marker period 2,000 ticks. The first stream is checked as in ``normal``. From the zeroing pulse until 60 us after the stream, every rising sample clock edge is judged against the grid (``sample_clock_phase``). The reference then stops six times, for 3, 17, 8, 23, 5 and 12 us, and each time comes back on the grid. If none of the six RESYNCs has an odd offset, it stops again for 4, 9, 14 and 19 us until one has, so that the second stream follows a RESYNC that moves the conversions (``sample_phase_moved``). After each return the bench waits for STATUS bits 0 and 6, reads the next marker and writes RESYNC with its global time, which must get status 0 and clear SYNC_STATUS bit 0, as a host that rejoins would. From 1 us after each RESYNC is answered until the next stop, at least 500 rising edges of each pin are judged against the grid, and the bench reports the grid edge of the first rising edge after each return, which may have either parity. After the last RESYNC, once the lanes are trained again, the second stream must arrive bit-exact with timestamps in global time, and the counters must equal the sum of the model's for both streams.
   * - ``request_errors``
     - 150 us, seed 23
     - At 30 % REQUESTS_RECEIVED and FRAMES_BAD are read. A request with operation code 0x07 and one with a block read of 371 words must each get request status 3, no results and the expected number unchanged (``malformed_request``). A repeat of the read must then be replayed with status 1 (``malformed_keeps_last``), and a request with the expected number holding a block write and a block read of count 0 must be executed (``sequence_after_malformed``), both with status 0 and count 0 (``zero_count``). A frame of 1,523 bytes (a block write of 372 words into the active set), a runt of 60 bytes with a good FCS and a read with a bad FCS must get no response within 20 us (``oversize_unanswered``, ``runt_unanswered``, ``error_fcs_unanswered``). A second read must show REQUESTS_RECEIVED grown by the five requests with a good FCS sent since the first read, itself included (``error_request_count``), and FRAMES_BAD by 3 (``error_frames_bad``). Every record must stay exact and the counters equal the model's.
   * - ``receive_counts``
     - 60 us, seed 24
     - After the stream and the counters the global frame counters are read and the PHY clock stops. While RXC runs on, 256 frames with a bad FCS, 256 PAUSE frames of 0 quanta and 256 empty requests with another host tag are sent, interleaved. 2 us after the last the PHY clock restarts, and an empty request with number 0 goes out every 5 us until one is answered with status 0 and expected number 1 (``receive_link_back``). Responses with the other tag are dropped. FRAMES_BAD and PAUSES_RECEIVED must then have grown by exactly 256 (``receive_frames_bad``, ``receive_pauses``), and REQUESTS_RECEIVED by 256 plus every request that the bench sent after the first read, the second read included (``receive_requests``).
   * - ``replay_*``
     - 20 us flat stream, seed 20
     - one case per outbound case of "Protocol models", section "Directed cases", see below
   * - ``clock_loss_a``
     - 2,740 us in three parts of block A (1,200 us of arrivals and 170 us flat, 70 us and 1,240 us flat, 60 us), block B with arrivals for 1,300 us, seed 31
     - 60 us into the stream the bit clock of ADC A stops at its pin for 10 us while its data lanes run on. 5 us into the loss CLOCKS must read 0x2F, STATUS bit 2 must be clear and CAPTURE_STATUS of block A must show bit 3 set and bits 0 and 4 clear. 150 us after the clock returns, while the lanes train again, CAPTURE_LATENCY of block A is written from 41 to 43 and STATUS bit 2 must still be clear (``latency_write_in_alignment``). STATUS is then read every 10 us until bit 2 is set, which must happen before part 2 begins (``retrain_in_time``). Then CLOCKS must read 0x3F, CLOCK_LOSSES must have grown by exactly 1, and CAPTURE_STATUS must show bits 0 to 2 and 4 set, bit 3 clear, one more bit clock loss and no more faults. Every record of block A in part 2 must equal the model's with a timestamp either as the model's or 2,048 lower, the same for the whole part (``latency_one_value``). 75 us into part 2 CAPTURE_TRAIN is written, and every record of part 3 must be 2,048 lower (``latency_new_value``). Block B's records born during the outage must arrive within 100 us (``other_block_flow``), block A's DROPS_RESET may be at most 1 and DROPS_OUTPUT must be 0 (``loss_drops``), and parts 2 and 3 must each deliver records (``records_after_restart``).
   * - ``clock_loss_b``
     - 1,510 us in two parts of block B (1,280 us of arrivals and 170 us flat, 60 us), block A with arrivals throughout, seed 32
     - 15 us into the stream RXC stops for 10 us. While it is stopped a PAUSE of 65,535 quanta and a read of ID are queued, and they go out when it restarts, before rx_clk counts as present again. The read must get no response (``rx_loss_unseen``), a record frame must start within 40 us of the time the PAUSE could take effect (``rx_loss_pause_unseen``), and PAUSES_RECEIVED must not count it. 100 us after the restart the same read with the same number must be executed (``rx_loss_back``), CLOCKS must read 0x3F and CLOCK_LOSSES must have grown by 1. At 140 us the bit clock of ADC B stops for 10 us, with the checks of ``clock_loss_a`` for block B (CLOCKS 0x1F during the loss) and without the CAPTURE_LATENCY steps.
   * - ``reset_writes``
     - 200 us, seed 25
     - At 8 % of the stream the bench finds the delay after a request at which a link_clk reset lets the single write in it run. It sends requests with one CAPTURE_LATENCY write of block A, holds link_clk in reset for 0.5 us that many link cycles after the end of each request, and halves the interval of 0 to 400 cycles until the smallest delay at which the register holds the written value. After each reset an empty request with number 0 goes out on the first RXC edge, with a read of CAPTURE_LATENCY and CAPTURE_STATUS right behind it. A second write at that delay must have run as well. CAPTURE_LATENCY is written back to 41, and one request with a CAPTURE_TRAIN write of block A at the same place goes out with the reset four link cycles later than that delay, which is before proc_clk can take the write. CAPTURE_STATUS of block A must then show its lanes training (bits 2 to 0 not all set), where they were trained before (``train_link_reset``). At 35 % block A's histogram windows are read, which are the top 32 energy bins and the 32 energy and 32 position bins with the most counts in the model, and then the energy bin with the most counts alone. HISTOGRAM_CONTROL of block A is written with 2 (clear and stop counting), and link_clk is held in reset as soon as the response has arrived. On the first RXC edge after the reset the empty request goes out, with a read of HISTOGRAM_CONTROL and a read of that bin right behind it, each in a request of its own. HISTOGRAM_CONTROL must read 2 if the response to its read started within 8.2 us of the end of the clear request, and the bin must read 0. Bit 1 must be clear in every read whose request ends more than 9.2 us after the response to the clear began, and the windows must then read 0 where they held counts before (``clear_link_reset``). At 70 % the same clear goes to block B with a read of HISTOGRAM_CONTROL behind it, which must give 2, and proc_clk is held in reset for 5 us as soon as the response has arrived, within 8.2 us of the clear. During the reset HISTOGRAM_CONTROL must read 2 and a histogram read must get status 3. When the reset ends, a read of HISTOGRAM_CONTROL goes out at once with a read of the bin right behind it. HISTOGRAM_CONTROL must read 2 if the response to its read started within 8.2 us of the end of the reset, the bin must read 0, bit 1 must be clear in every read whose request ends more than 9 us after the reset, and the windows must read 0 (``clear_proc_reset``). Every record frame after a link_clk reset must have running count 0. Records of block A are not compared from 3 us before the training write, nor those of both blocks from 100 us before the proc_clk reset, and the counters are judged by the identity.
   * - ``acquire_pileup``
     - 20 us flat stream, then pulses in block A, seed 26
     - After the stream one noise-free pulse must give its record, as in the replayed cases. Then block A plays a burst of 60 such pulses 16 samples apart, which the model takes as one busy period of 60 triggers and 60 pile-ups without a record, and a third of the way into it CONTROL is written with 0. The request must end at least 2 us after the first pulse is converted and the response to it must start at least 1 us before the last. Over the burst TRIGGERS and PILEUPS of block A must grow by 60 and no other counter may move. A pulse played after the burst, while the bit is clear and no event is busy, must not be counted at all (``acquire_busy``). CONTROL is then written with 1, and one more pulse must give its record. The counters after the stream must equal the model's with the burst added (``counters_model``).
   * - ``link_stop_release``
     - 20 us flat stream, then pulses in block A, seed 27
     - After the stream one noise-free pulse must give its record, as in the replayed cases, and the counters of block A are read. The PHY clock then stops 3 us after the photon of the next pulse, for 30 us, while RXC runs on, so the record reaches the merge while the outbound FIFO is closed (see `PHY clock stops`_). Once the link answers the empty request with number 0, and 150 us after the photon, that record must not have arrived (``release_dropped``), DROPS_OUTPUT of block A must have grown by exactly 1 (``release_drops``) and the trigger identity of block A must hold (``release_identity``). The same round follows with the stop 5 us after the photon, and one more pulse is played on the returned link. Every record of the case must leave within 100 us of its photon (``release_latency``), and every pulse away from a stop must give its record (``release_kept``).
   * - ``link_stop_fcs``
     - 20 us flat stream, then pulses in block A, seed 28
     - After the stream one pulse gives a record frame of one record, which must arrive whole, and RECORDS and DROPS_OUTPUT of block A and FRAMES_SENT are read. The PHY clock stops when the frame of the next pulse has 8 of its 72 bytes left on the transmit pins, the last four padding bytes and the FCS, and returns 10 us later. The frame must hold at least 64 and fewer than 72 bytes on the pins when the clock returns and in all, and be the only frame cut (``cut_frame_place``). Once the link answers the empty request with number 0, RECORDS of block A and FRAMES_SENT must have grown only by the records and record frames that arrived whole, none here (``cut_frame_records``, ``cut_frame_sent``), and DROPS_OUTPUT of block A by the record of the cut frame (``cut_frame_drops``). The frame of a pulse played after the return must have running count 0.
   * - ``unit_checks``
     - 150 us, seed 18
     - no run: crafted frames and values go straight into the new checks, see below

The checks of "Top-level testbench" keep running alongside, among them the
trigger identity and RECORDS against the records on the wire. In the
replayed cases RECORDS must equal the records received plus those that the
receiver discarded as lost on the wire.


PHY clock stops
~~~~~~~~~~~~~~~

The two ``link_stop`` cases place a PHY clock stop against one record, which
a noise-free pulse of block A gives while block B stays flat (the replay
pulse of ``case_stimulus.py``, 86,640 codes of uncorrected energy). The
default FLUSH_TIME of 5 us closes each frame around that record alone.

``link_stop_release`` times the stop from the photon, that is the birth time
of the record that the bench expects. The clock monitor holds link_clk in
reset from about 1 us after the stop until about 66 us after the return,
and the outbound FIFO closes with it. The record reaches the merge about
8 us after its photon, so with the stop 3 or 5 us after the photon it is
released while the FIFO is closed. The link document (sections "Merge" and
"Resets") then requires a drop, counted in DROPS_OUTPUT of block A, and the
interface document requires every record that does leave to leave within
100 us of its timestamp. The record stays in the expected stream, so a
record that comes late is matched and judged, and one that is dropped
counts as missing, which ``output_drops`` sets against DROPS_OUTPUT.

``link_stop_fcs`` decodes TXD and TX_CTL on both TXC edges as the host
does, counts the bytes of every frame from the first preamble byte, and
takes the frame type and record count from the frame header. When a record
frame of one record has 64 of its 72 bytes on the pins, the bench stops the
PHY clock at once. The PLL model drops its lock after three input periods
without an edge, and 4 more bytes leave while it coasts. When the clock
returns, the two transmit pipeline registers and the MAC's output register
still hold the next 3 bytes of the frame, and they leave before ``tx_en``
low reaches the pins, so the host decodes 71 bytes, the last FCS byte
missing. The host receives the frame damaged, so its record must be
counted in DROPS_OUTPUT and in neither RECORDS nor FRAMES_SENT (interface
document, RECORDS and FRAMES_SENT, and link document, section
"Accounting"). The frame checker takes it as cut off by the link reset
(``frame_cut``) and counts its record by the block bit in record byte 11.

Replayed protocol cases
~~~~~~~~~~~~~~~~~~~~~~~

``unit_cases.py`` translates each ``outbound_*.txt`` case into a list of bench
steps. Before them the bench plays one pulse on the idle link, so that every
case has a record whose latency is judged. Records born from 100 us before a
pause until its resume are left out of the latency check. A trigger plays a noise-free pulse into block A at the next even tick.
The pulse and its record come from ``case_stimulus.py``, which also checks in
the model that the same pulse one sample later gives the same record with a
timestamp 2,048 higher. The bench expects that record with the timestamp of
the global time at which it played the pulse. A trigger step waits 8.4 us
for each pulse and 10 us after the last, so that its record frame has left
the frame assembler. FLUSH_TIME is set to 10 cycles, so every record has a
frame of its own.

.. list-table:: Steps at the top level
   :header-rows: 1

   * - Step of the case
     - What the bench does
   * - ``pause``, ``resume``
     - PAUSE of 65,535 quanta, PAUSE of 0 quanta
   * - ``reference lost``, ``reference returns``
     - stop and restart the reference. After the return the bench waits until STATUS shows the reference present and both ADCs aligned, or for 1.5 ms while the link is paused, because nothing is answered then
   * - ``send``
     - an empty request with the case's host tag and the next sequence number, without waiting for its response, then 20 us while the link is paused so that the module has taken it
   * - ``lose_frame``
     - discard the next record frame in the receiver, and take its records out of the expected stream. The step is moved ahead of the trigger before it, because that trigger's first frame can be on the wire before the step ends
   * - ``expect frame``, ``expect response``
     - the next logged frame (record frames, and responses that carry a case's tag) must be that record frame with that running count, or a response. One record frame may go ahead of the response, because the bench's own counter read before the pause makes the frame before it a response ("Protocol models", section "Outbound record path", rule "Register responses")
   * - ``expect drops``
     - DROPS_OUTPUT of block A must have grown by that number in this iteration
   * - ``expect balance``
     - 100 us later the triggers of block A in this iteration must equal the pulses played (``replay_triggers``), and the records received plus those lost on the wire plus the growth of DROPS_OUTPUT (``replay_balance``). RING_FRAMES must then read 0 (``replay_ring_empty``)
   * - ``sweep cycles=A..B``
     - the case runs three times, with a delay of ``A``, the middle and ``B`` link_clk cycles before the next step, and each run is judged on its own counts

A replayed case requires the checks of the steps that it holds, and no
others: ``replay_frame`` for ``expect frame``, ``replay_response`` for
``expect response``, ``replay_drops`` for ``expect drops``, and
``replay_triggers``, ``replay_balance`` and ``replay_ring_empty`` for
``expect balance`` (``REPLAY_STEP_CHECKS`` in ``unit_cases.py``). Every case
also requires ``unit_setting``. The five cases with frame steps therefore
require ``replay_frame``, and the three below, whose record is not expected
as a frame, do not. In these three the record is judged by the counters,
because the model's counterexample is about how a record stored at the
reference loss is accounted for.

.. list-table:: Replays with a reference loss
   :header-rows: 1
   :widths: 22 36 42

   * - Case
     - Counterexample of the model
     - What the case checks at the ports and registers
   * - ``replay_count_at_sdram_read_loss``
     - COUNT_AT_SDRAM_READ. The stored count dropped when the frame was read from the SDRAM, so a reference loss forgot the frame waiting in the read FIFO.
     - The frame is stored during the pause and the reference is lost before the resume, so the MAC never takes it. DROPS_OUTPUT must grow by exactly 1, the trigger must be balanced by that drop with no record received, and RING_FRAMES must read 0. With the rejected rule DROPS_OUTPUT stays put and the balance fails.
   * - ``replay_loss_by_level``
     - LOSS_BY_LEVEL. link_clk missed a ref_clk reset shorter than its synchronizer and read a frame from the SDRAM after it had lost its contents.
     - The same three checks. A frame read back after the loss would arrive as a record that the model does not know (``record_match``) or break the balance, and its drop would be missing. The reference stops for at least 2 us at the top level, and the clock monitor holds ref_clk in reset until the PLL relocks, so the short pulse itself is reached only in the ring bench of the SDRAM document.
   * - ``replay_take_during_flush``
     - TAKE_DURING_FLUSH. In the cycle that emptied the ring, the MAC took the ring head and the drop count added it as well.
     - The record must leave or be dropped, never both. With one trigger the balance allows exactly one of the two, and RING_FRAMES must read 0. The case has no ``expect drops``, because which of the two happens depends on the cycle.

After a reference loss the module is unsynchronized until it rejoins. The
replay rejoins through RESYNC before the next pulse, at a marker period of
20,000 ticks, so that the identical pulses can still be told apart by their
timestamps. A RESYNC that moves the sample clocks retrains both captures,
and the replay then waits for STATUS bits 2 and 3 to drop and return
(``replay_realign``). The ``config ring_frames`` line is not applied. The cases then
run on the ring of the build, 8 frames in the short build and the design's
own size in the build of ``make ring-long``, and none of the eight fills
either. A top-level bench cannot place a step on an exact cycle, so the
sweep only samples the cycles that the model found. These cases belong in a
unit testbench of the outbound path as well.


Planted faults
~~~~~~~~~~~~~~

The ``unit_checks`` case loads the plain stimulus and, before the image is
out of reset, feeds the new checks with crafted inputs. It passes only if
each of the 88 checks below fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Crafted input
   * - ``snapshot_samples``
     - a snapshot with one sample code off by one
   * - ``snapshot_header``
     - a snapshot of 31 samples per channel
   * - ``snapshot_trigger``
     - a snapshot at a tick that is not a block trigger
   * - ``snapshot_number``, ``snapshot_divider``
     - a snapshot numbered 5 after 2, and 26 triggers after the last
   * - ``sync_flag``, ``unsync_latency``
     - a record with the flag where it must be clear, and a flagged record 150 us old
   * - ``histogram_energy``, ``histogram_position``, ``histogram_clear``
     - one bin one above the model in an energy and a position histogram, and a cleared histogram with one count
   * - ``clock_count``
     - proc_clk counted 2 % slow
   * - ``latency_after_drain``
     - a record born after the drain and sent 120 us later
   * - ``pause_backlog``
     - 600 records born during a pause, against an outbound buffer of 4,096 words
   * - ``replay_drops``
     - DROPS_OUTPUT grown by 0 where 1 is expected, as with COUNT_AT_SDRAM_READ
   * - ``replay_balance``
     - one trigger, one record received and one output drop, as with TAKE_DURING_FLUSH
   * - ``replay_triggers``
     - no trigger for one pulse
   * - ``replay_ring_empty``
     - RING_FRAMES 1 after every frame arrived
   * - ``register_values``
     - a read of VERSION one above its reset value
   * - ``register_refusals``, ``resync_order``
     - a refused access answered with status 0
   * - ``weight_load``, ``weight_commit``
     - a block write result with status 1, and a response without a commit result
   * - ``weight_sets``
     - a block whose flag changes twice, once back to set 1, and a block with one record fewer than the model
   * - ``weight_switch_bounds``
     - a record of set 0 sent before the commit, and one of set 1 born after its response
   * - ``malformed_request``, ``sequence_after_malformed``, ``malformed_keeps_last``
     - a response with status 0 where 3 is due, one whose expected number stayed put after an executed request, and a repeat answered with status 0
   * - ``zero_count``
     - a block write of count 0 that reports one word
   * - ``oversize_unanswered``, ``runt_unanswered``, ``error_fcs_unanswered``
     - a response to each of these frames
   * - ``error_request_count``, ``error_frames_bad``
     - REQUESTS_RECEIVED grown by 5 over 6 requests, FRAMES_BAD by 2 over 3 bad frames
   * - ``receive_requests``, ``receive_frames_bad``, ``receive_pauses``
     - counts grown by 2, 0 and 255 over 258, 256 and 256 frames, as 8-bit counts would show them
   * - ``receive_link_back``
     - a response with the wrong number and expected number
   * - ``sample_clock_width``, ``sample_clock_quiet``
     - a high time of 4 ns and a low time of 9.9 ns, and one rising edge 1 us before the edge at local time 2
   * - ``sample_clock_phase``
     - a rising edge after a grid edge of odd global time, and one 1 ns later after its grid edge than the first
   * - ``sample_phase_moved``
     - ten RESYNCs, none of which moved the conversions
   * - ``outage_quiet``, ``other_block_flow``
     - a record born inside an outage, and no record of the other block during it
   * - ``latency_one_value``, ``latency_new_value``
     - a record 2,048 off after one that was exact in the same alignment, and an exact record after CAPTURE_TRAIN
   * - ``loss_clocks``, ``loss_count``, ``loss_aligned``
     - CLOCKS 0x2F where 0x3F is expected, CLOCK_LOSSES unchanged over a loss, STATUS bit 2 set during a loss
   * - ``loss_capture_status``
     - CAPTURE_STATUS 0x17 (ready, clock present) during a loss, and the same value after it with no bit clock loss counted
   * - ``retrain_in_time``, ``latency_write_in_alignment``
     - lanes aligned 1 us after the next part began, and STATUS bit 2 set after the CAPTURE_LATENCY write
   * - ``loss_drops``, ``records_after_restart``
     - DROPS_RESET 2 after one loss, and no record in part 2
   * - ``rx_loss_unseen``, ``rx_loss_pause_unseen``, ``rx_loss_back``
     - a response to the request sent while RXC was stopped, no frame after the PAUSE, and a read of ID answered with one value byte off
   * - ``proc_outage_aligned``, ``proc_outage_time``
     - STATUS bits 2 and 3 never seen clear, and both captures aligned 1,300 us after the reset
   * - ``snapshot_order``, ``snapshot_spacing``
     - with discards allowed, a snapshot numbered 7 only 25 triggers after number 5, then a second snapshot numbered 7
   * - ``snapshot_drops``
     - SNAPSHOT_DROPS 0 in both blocks
   * - ``ring_wrapped``, ``snapshot_ring_wrapped``
     - a read pointer, and a write pointer, that passed the end of its ring once
   * - ``loss_refused``
     - SYNC_STATUS answered with status 0 while the reference is lost
   * - ``loss_answered``
     - REFERENCE_LOSSES that has not counted the loss
   * - ``loss_status``
     - STATUS 0x052, with the reference shown present
   * - ``lost_reference_clocks``, ``loss_clock_losses``
     - CLOCK_LOSSES one below the expected count, during the loss and after it
   * - ``loss_counters``
     - DROPS_OUTPUT of block B one below its value before the loss
   * - ``loss_sync_after``
     - SYNC_STATUS 0 after the return
   * - ``score_phases``
     - a record of set 0 before the loss, a second change of set after it with one back to set 1, and a record of set 0 sent before its commit
   * - ``score_kept``, ``score_zero``
     - one record of set 1 with a score of 0, and one record of set 0 with a score
   * - ``score_commit``
     - a commit answered with the old active sets
   * - ``resync_period_kept``
     - a SYNC_PERIOD write between RESYNC words answered with status 0
   * - ``address_whole``
     - a record frame with the new HIGH word of DEST_MAC and the old LOW word
   * - ``shifts_refused``
     - a SHIFTS_SET1 write to the active set answered with status 0 and read back with its new value
   * - ``clear_link_reset``
     - HISTOGRAM_CONTROL 0 in a read made while the clear still runs
   * - ``clear_proc_reset``
     - 3 counts in the windows after the clear, against 40 before it
   * - ``train_link_reset``
     - CAPTURE_STATUS 0x7 (trained) after a CAPTURE_TRAIN write that ran
   * - ``acquire_busy``
     - 25 triggers and pile-ups over a burst of 60, and a pulse counted while the bit is clear
   * - ``release_latency``, ``release_dropped``
     - a record released while the FIFO was closed that arrives 109.3 us after its photon
   * - ``release_drops``, ``release_identity``, ``release_kept``
     - DROPS_OUTPUT grown by 0 over a stop in which one record was released, 5 triggers against 3 records and 1 output drop, and 2 records of 3 pulses away from the stops
   * - ``cut_frame_place``
     - a frame of all 72 bytes, with no frame cut
   * - ``cut_frame_records``, ``cut_frame_sent``, ``cut_frame_drops``
     - RECORDS and FRAMES_SENT grown by 2 where one record and one frame arrived whole, and DROPS_OUTPUT grown by 0 with one record in the cut frame

The checks of marker number and time, RESYNC status, SYNC_STATUS and
SYNC_ERRORS, the ring registers of ``ring_loss`` and ``ring_long``, the
snapshot counters, ``replay_frame``, ``replay_response`` and ``drain_time``
compare a register or a frame with a single value. They have no planted
fault, so their reporting has been seen to work only where a run made them
fail (see `Results`_).


Results
-------

All 24 cases of this document and the 15 short cases ran together with
``tb/top/run.py --all --jobs 12`` on commit 7620930, which merges the cases
below, and passed but for ``loss_status`` of ``loss_reads`` and
``loss_capture_status`` of ``clock_loss_a``, the two RTL faults that those
cases found. After the fixes (commit 0e16f44) all 39 passed in 15.5
minutes, and they passed again in the coverage build of commit c15d39a
(``make coverage-top``) and in CI. The sections below give the first runs
of each case, on the commits named there.

Register and setting outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks of the seven outcomes that the interface document states since
the fixes after release 1.0 ran on the bench of commit c092b5d. They ran
first on the RTL of cb57414 (release 1.0), given with ``--rtl-list`` from an
export of that commit's ``rtl/`` and ``flow/rtl_files.f``, one case at a
time::

    python3 tb/top/run.py --build-dir build/tb_cb57414 --rtl-list <export>/flow/rtl_files.f \
      --cases reset_writes acquire_pileup registers weight_switch --jobs 1

and then on the RTL with the fixes, merged at commit 42b69ab, in a run of
all 41 cases two at a time (``tb/top/run.py --all --jobs 2``), which passed
in 145.9 minutes on a machine shared with other work (load average 7 to
20).

.. list-table:: RTL of cb57414 and RTL with the fixes
   :header-rows: 1
   :widths: 18 41 41

   * - Check, case
     - RTL of cb57414
     - RTL of 42b69ab
   * - ``resync_period_kept``, ``registers``
     - fail: SYNC_PERIOD reads 50,000 after the refused write
     - pass: status 2, and SYNC_PERIOD still reads 100,000
   * - ``address_whole``, ``registers``
     - fail: record frames to 0a:0b:ff:ff:ff:ff after the HIGH word alone and to ff:ff:0c:0d:0e:0f after the HIGH word that puts it back, and responses from 02:06:00:00:00:01 after SOURCE_MAC_HIGH alone
     - pass: 26 frames judged, each with a whole address
   * - ``shifts_refused``, ``weight_switch``
     - fail: SHIFTS_SET1 of the active set written with status 0 (0x8777 to 0x8767), after which the records of set 1 no longer match the model, and SHIFTS_SET0 written with status 0 right after the commit made set 0 active
     - pass: status 2 for the active set before the load and behind the commit, and status 1 for set 1 behind the commit in both blocks
   * - ``train_link_reset``, ``reset_writes``
     - fail: CAPTURE_STATUS of block A reads 0x000DC8D7 (trained) after the training write with the reset 83 link cycles after its request
     - pass: CAPTURE_STATUS reads 0x0003F808 (capture held in reset to train)
   * - ``clear_link_reset``, ``reset_writes``
     - fail: HISTOGRAM_CONTROL reads 0 in the first read after the reset, 4.21 us after the clear request, and the read of bin 1023 behind it returns 5, the value of the read before the clear
     - pass: HISTOGRAM_CONTROL reads 2 at 4.22 us, the bin 0, and the 12 counts of the windows are cleared
   * - ``clear_proc_reset``, ``reset_writes``
     - fail: HISTOGRAM_CONTROL reads 0 during the reset and 1.41 us after it, the bin read returns 2, and the windows hold 20 counts after the clear where they held 19 before it
     - pass: HISTOGRAM_CONTROL reads 2 during the reset and 1.41 us after it, bit 1 clears in time, and the 19 counts are cleared
   * - ``acquire_busy``, ``acquire_pileup``
     - fail: 23 triggers and 23 pile-ups over the burst, where the model has 60 and 60, so ``counters_model`` fails as well
     - pass: 60 and 60, and the pulse with the bit clear is not counted

The first failing lines on the RTL of cb57414::

    registers: FAIL resync_period_kept at 1266.232 us: SYNC_PERIOD after the refused write: status 0, value 0000c350 where 000186a0 was expected
    registers: FAIL address_whole at 1276.323 us: record frame started at 1275.059 us with destination 0a0bffffffff and source 020000000001, allowed ffffffffffff then ffffffffffff and 020000000001 then 020000000001
    weight_switch: FAIL shifts_refused at 1180.757 us: SHIFTS_SET1 of block A, set 1 active: status 0, then 00008767 read back, 00008777 before and 00008767 written
    reset_writes: FAIL train_link_reset at 1233.354 us: CAPTURE_TRAIN ran before a link_clk reset 83 cycles after its request, and CAPTURE_STATUS reads 000dc8d7
    reset_writes: FAIL clear_link_reset at 1268.136 us: first read after the link_clk reset: HISTOGRAM_CONTROL 0, status 0, where 2 was expected
    reset_writes: FAIL clear_link_reset at 1268.136 us: energy bin 1023 read after the reset: status 0 and value 5, where status 0 and 0 was expected
    reset_writes: FAIL clear_proc_reset at 1325.139 us: HISTOGRAM_CONTROL in reset: status 0, value 00000000 where 00000002 was expected
    reset_writes: FAIL clear_proc_reset at 1354.195 us: block B: 19 counts in the windows before the clear and 20 after it
    acquire_pileup: FAIL acquire_busy at 1253.168 us: over the burst block A counted 23 triggers and 23 pile-ups, 0 records, where the model has 60 and 60, 0

On that RTL ``weight_switch`` also failed ``record_match``, ``weight_sets``,
``records_complete`` and ``output_drops``, because the records of set 1
used the changed shifts, and ``registers`` failed ``frame_header`` with the
same frames. Every other check of the four cases passed there.

.. list-table:: Wall times
   :header-rows: 1

   * - Case
     - RTL of cb57414, one at a time
     - RTL of 42b69ab, two at a time
   * - ``registers``
     - 294 s
     - 315 s, 34 checks
   * - ``weight_switch``
     - 410 s
     - 394 s, 34 checks
   * - ``reset_writes``
     - 294 s
     - 338 s, 34 checks
   * - ``acquire_pileup``
     - 244 s
     - 277 s, 31 checks
   * - ``unit_checks``
     - 2 s, the 75 planted faults caught
     - 2 s, the 75 planted faults caught

The search of ``train_link_reset`` found the same delay on both RTLs: the
CAPTURE_LATENCY write had run with the reset 79 link cycles after the end of
its request and not at 78. Two versions of the case and one probe came
before this one.

* The first put a SNAPSHOT_DIVIDER write behind the training write in the
  same request and sent the reset as soon as that write had run (97
  cycles). The reset then came one whole operation after the training
  write, and the lanes trained on the RTL of cb57414 as well, so the check
  could not fail there.
* With the reset two cycles after the found delay (81), the lanes trained
  on neither RTL. Read from ``register_file.sv``: a block register write
  reaches the mirror that reads return one link cycle before the held
  settings that proc_clk copies, and a link_clk reset in that cycle drops
  the update of the held settings. The training toggle is lost there, and
  by the same reading a CAPTURE_LATENCY or other block register write would
  read back with its new value while proc_clk kept the old one. No case
  checks this, and the interface document does not state it.
* The probe sent the reset four cycles after the found delay (83) to block
  A and seven cycles after it (86) to block B (``+train_margin_b=7``). The
  lanes of both blocks trained on the RTL with the fixes and on neither
  block on the RTL of cb57414. The case keeps four cycles and block A
  alone, so that block B keeps its traffic for ``clear_proc_reset``.

The first run of ``reset_writes`` read its windows of block A at 15 % of
the stream and found no count in them, so the clear could not be judged.
The windows now take in the top 32 energy bins, where the clamp gathers
every higher energy, and the clear of block A comes at 35 %. That run also
failed ``preamble`` on a frame of 0 bytes that one of the link_clk resets
cut off in its preamble. The frame checker now leaves a frame with a bad
FCS that ends in a reset window to ``frame_cut``.

Score rows and the weight switch with four outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``score_rows`` and the four-output ``weight_switch`` ran with the short
cases ``normal``, ``faults`` and ``checks`` and with ``unit_checks`` on the
short build of commit 094a770, whose RTL has four network outputs and whose
weights come from the full training on scattered events, three at a time
with a build of 435 s on 3 jobs (load average 17 to 20)::

    python3 tb/top/run.py --cases score_rows weight_switch normal faults checks unit_checks --jobs 3 --build-jobs 3

All six passed in 23.3 minutes.

.. list-table:: Short build, commit 094a770
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``score_rows``
     - pass, 45 checks
     - 961 s
     - 3.84 ms simulated. The loads of P into set 0 (7,274 writes) and of T without its score row into set 1 (7,208 writes) ran from 1,115 us to 2,209 us, each in 20 requests. 95 records before the loss and 95 after it, all exact. 136 records of set 1 carried P's row, whose scores lie from 1,419 to 2,779 (11.1 to 21.7 mm) for the events of both streams in the model, and the 54 records of set 0 after its commit carried 0. The zero load after the loss took 548 us while the lanes trained again, and the RESYNC of marker 61 with global time 148,000 got status 0.
   * - ``weight_switch``
     - pass, 33 checks
     - 542 s
     - 283 + 278 records exact and every score other than 0. In the model the events score -174 to 3,239 under set 1 and -5,599 to -1,310 under set 0, and no event has the same score under both.
   * - ``normal``
     - pass, 39 checks
     - 440 s
     - 174 records exact, scores 38 to 2,338
   * - ``faults``
     - pass, the four planted faults fail their checks
     - 351 s
     - ``score_match`` named the record with the planted score bit: ``record 9 of block B equals expected record 14 but for its score 119, where the model has 118``
   * - ``checks``
     - pass, the 47 planted faults fail their checks
     - 1 s
     -
   * - ``unit_checks``
     - pass, the 72 planted faults fail their checks
     - 1 s
     -

``make test`` was not run with the new case, so its share of the CI time
is only estimated. ``weight_switch`` took 542 s here against 152 to 170 s
on a quiet machine, and by that ratio ``score_rows`` takes about 300 s in
CI, below the replays with a reference loss.

The same six had passed on commit b2f6c49 with the interim four-output
weights of commit 1782cef and the same check counts (``score_rows`` 928 s
with 190 records, ``weight_switch`` 553 s with 561 and ``normal`` 466 s
with 173).

The stops of the generator were seen once each on a bad input, in a Python
session that replaced one function of ``case_stimulus.py``. A second set
whose score row kept the first set's doubled row stopped ``weight_switch``
with ``1 records have the same score under both sets``, and a kept load
that wrote the score row as zeros stopped ``score_rows`` with ``P's kept
row gives a score of 0, or the zero row does not``.

Short build with small rings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three cases of the small rings ran on commit 308d897, whose RTL is that
of 419d2b8 with the ring sizes as parameters, on the short build with rings
of 1,000 and 1,300 words, two at a time (load average 7 to 9)::

    python3 tb/top/run.py --cases ring_wrap loss_reads --jobs 2 --build-jobs 2

.. list-table:: Short build, commit 308d897
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``ring_wrap``
     - pass, 33 checks
     - 172 s
     - 12 pauses. Both pointers of the record ring passed its end 4 times, RING_PEAK 6 frames, ring empty 23.7 us after the last resume. 328 of 347 records arrived exact with their integrals, and DROPS_OUTPUT 13 and 6 equals the records that did not arrive. The 50 records born after the drain met 100 us, with a maximum of 22.15 us.
   * - ``snapshot_full``
     - pass, 42 checks
     - 149 s
     - 9 snapshots taken in each block, SNAPSHOT_DROPS 2 and 1, 7 and 8 frames seen with every sample exact, both snapshot ring pointers passed the end 3 times. DROPS_OUTPUT 18 and 15 equals the records lost to the full record ring during the pause. The same figures came from the build of commit c237e2a
   * - ``loss_reads``
     - fail, 41 checks passed and ``loss_status`` failed
     - 160 s
     - see below
   * - ``unit_checks``
     - pass, the 31 planted faults fail their checks
     - 1 s
     -

``loss_reads`` found STATUS stale while the reference is lost::

    tb: FAIL loss_status at 1231.802 us: STATUS 0000008e, status 0, where 00000012 was expected
    tb: while lost: STATUS 0000008e, CLOCKS 0c, CLOCK_LOSSES 4, REFERENCE_LOSSES 1

Bits 0 and 6 are clear as they must be, but bits 2 and 3 (ADC aligned) and
bit 7 (SDRAM ready) are still set and bit 4 (unsynchronized) is still clear,
10 us after the reference stopped. The interface document has those
domains in reset and the ring down during the loss. The bits come from
ref_clk and proc_clk, whose clocks have stopped, so their registers keep
the last values. This is a fault of the RTL and the case stays as it is.
Every other answer was as specified: MARKER_NUMBER, SYNC_STATUS and
SYNC_ERRORS got status 3, MARKER_TIME kept the reading of marker 3,
REFERENCE_LOSSES read 1, SYNC_PERIOD 2,000, and the counters of both blocks
answered with status 0 and none below its value before the loss. CLOCKS
read 0x0C, because the ADC model stops both bit clocks with the sample
clocks, and CLOCK_LOSSES grew by 4, which it kept after the return. After
the return SYNC_STATUS read 1 and SYNC_ERRORS 0, the reading of marker 5
matched the bench, and the identity held in both blocks (block A: 65 = 16 +
32 + 7 + 3 + DROPS_RESET 6 + DROPS_OUTPUT 1).

The first run of ``ring_wrap``, with pauses of 15 us 33 us apart over 320 us
of stream, failed ``ring_wrapped`` because each pointer had passed the end
only once, so the ring drained between pauses. The pauses are now longer
and closer and the stream 480 us. The first run of ``loss_reads`` stopped
on a negative delay of the bench, because the reads during the loss took
longer than the 10 us that the loss then lasted. The loss now lasts 20 us.
Its first run also expected CLOCKS 0x3C and two losses, and saw 0x0C and
four: the ADC model stops its bit clock with the sample clock, so both ADC
bit clocks are lost with the reference. The case now expects a loss for each
ADC bit clock that the bench sees stopped, and the interface document
states it (section "Clock monitors").

The three cases and ``unit_checks`` also ran on the RTL of main at commit
6d4d39b, with the timing work merged, together with the RTL of the
receive, sample clock and CAPTURE_LATENCY fixes (commit 9fc1bf4) and the
ring size parameters of 308d897. The bench was that of 46732ea, given the
combined files with ``--rtl-list``. The results were those above:
``ring_wrap`` passed in 140 s with the same counters and four passes of
each pointer, ``snapshot_full`` passed in 134 s with the same snapshots and
drops, ``unit_checks`` passed, and ``loss_reads`` failed ``loss_status``
alone in 130 s, again with STATUS 0x8E during the loss.

The cases of the short build that store frames in the rings ran again on
the same build, because the rings now hold fewer frames:

.. list-table:: Short build, commit 308d897, cases that use the rings
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``pause``
     - pass, 30 checks
     - 150 s
     - DROPS_OUTPUT 60 and 45, against 27 and 19 with the ring of 8 frames
   * - ``snapshot``
     - pass, 37 checks
     - 150 s
     - 9 and 8 snapshots, none dropped, as before
   * - ``ring_loss``
     - pass, 32 checks
     - 128 s
     - RING_PEAK above 0 and RING_FRAMES 0 after the loss, DROPS_OUTPUT 28 and 24, DROPS_RESET 4 and 5, identity held in both blocks
   * - ``reset_proc_paused``
     - pass, 27 checks
     - 146 s
     - DROPS_RESET 4 and 3, DROPS_OUTPUT 27 and 32
   * - ``reset_link_paused``
     - pass, 29 checks
     - 135 s
     - DROPS_OUTPUT 63 and 46 equal to the records that did not arrive
   * - ``replay_count_at_framing``
     - pass, 41 checks
     - 220 s
     - the same check count as on commit e0831f1
   * - ``replay_count_at_sdram_read``
     - pass, 34 checks
     - 133 s
     - the same check count as on commit e0831f1
   * - ``replay_count_at_sdram_read_loss``
     - pass, 34 checks
     - 532 s
     - the same check count as on commit e0831f1
   * - ``replay_loss_by_level``
     - pass, 34 checks
     - 509 s
     - the same check count as on commit e0831f1
   * - ``replay_records_before_response``
     - pass, 35 checks
     - 121 s
     - the same check count as on commit e0831f1
   * - ``replay_ring_before_bypass``
     - pass, 35 checks
     - 134 s
     - the same check count as on commit e0831f1
   * - ``replay_split_command_queues``
     - pass, 34 checks
     - 116 s
     - the same check count as on commit e0831f1
   * - ``replay_take_during_flush``
     - pass, 39 checks
     - 468 s
     - the same check count as on commit e0831f1

The replays store at most three frames of one record (10 words each), far
below either limit of the short record ring, and all eight kept their
check counts. ``ring_long`` runs on the build of ``make ring-long``, which
keeps the full-size rings, and was not run again.

Clock losses and restarts
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock loss cases, ``reset_proc`` and the two sample clock checks ran on
the short build, two at a time, first on commit 4e7140e, whose RTL is that
of 419d2b8, and then on commit 839bd43, which merges the RTL of commit
9fc1bf4 (the ADC clock toggle cleared asynchronously, and CAPTURE_LATENCY
handed to ref_clk with a request and acknowledge)::

    python3 tb/top/run.py --cases clock_loss_a clock_loss_b reset_proc rejoin \
      reset_ref --jobs 2 --build-jobs 2

The machine was shared, with a load average of 8 to 10.

.. list-table:: Short build, commit 4e7140e (RTL of 419d2b8)
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``rejoin``
     - fail, 45 of 46 checks: ``sample_clock_quiet``
     - 247 s
     - both pins rose once 0.34 us after each return of the reference and regularly 66 us later, so each restart had 2 rising edges (one per pin) before the edge at local time 2. Every other check passed, 117 + 124 records exact
   * - ``clock_loss_a``
     - fail, 41 of 42 checks: ``loss_capture_status``
     - 349 s
     - CAPTURE_STATUS of block A read 0x001dc857 after the loss, bits 29-26 still 0 where the loss must count 1 (0x0003f808 during it). CLOCKS read 0x2F during the loss and 0x3F after it, CLOCK_LOSSES grew by 1, the lanes were aligned again 1,201 us after the stop, before part 2. Every record of part 2 (26) was 2,048 off the model, so the write 150 us into the training was used by that alignment, and every record of part 3 (20) was 2,048 off. Block B's records kept within 100 us, 489 exact with counters equal to the model. Block A DROPS_RESET 1, DROPS_OUTPUT 0
   * - ``clock_loss_b``
     - pass, 41 checks
     - 264 s
     - the read and the PAUSE sent while RXC was stopped were not seen, the read with the same number was executed 100 us after the restart, and CLOCK_LOSSES went 0, 1, 2 over the rx_clk and bit clock losses. CAPTURE_STATUS of block B read 0x0403f808 during the loss and 0x040dc917 after it (one loss counted). Block A 575 records exact, block B DROPS_RESET 0, lanes aligned 1,194 us after the stop
   * - ``reset_proc``
     - fail, 30 of 33 checks: ``record_match``, ``records_complete``, ``records_after_restart``
     - 263 s
     - a fault of the case: the stream outlasted SYNC_PERIOD without markers, so every record of part 2 carried the unsynchronized flag (flag byte 0x07 where the model has 0x03). With markers every 100,000 ticks (commit 24ccb88) it passed, below
   * - ``reset_proc`` with markers
     - pass, 33 checks
     - 277 s
     - both captures aligned 1,117.8 us after the reset ended, against 1,210 us. No record born in the outage, 47 records of part 2 exact
   * - ``reset_ref``
     - pass, 29 checks
     - 142 s
     - ``sample_clock_quiet`` passed once, so the hook reset of ref_clk gives no lone pulse
   * - ``unit_checks``
     - pass, 38 planted faults caught
     - 1 s
     -

``sample_clock_width`` passed in every run above (777,620 high and low
times in ``clock_loss_a``), so no pin was high or low for less than 9 ns,
also around the lone pulse of ``rejoin``.

The capture counts a bit clock loss in CAPTURE_STATUS only when its own
probe window ends without edges while it is running. The clock monitor
sees the loss after 64 oscillator cycles and holds the capture, and when
that hold comes first the loss is not counted. That happened to block A in
``clock_loss_a`` and not to block B in ``clock_loss_b``, so the count
depends on where the loss falls. It is an RTL fault against the interface
document (section "Block registers", CAPTURE_STATUS bits 29-26), and the
check stays as it is.

.. list-table:: Short build, commit 839bd43 (RTL of 9fc1bf4)
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``rejoin``
     - pass, 46 checks
     - 250 s
     - ``sample_clock_quiet`` passed at both returns: the first rising edge came at local time 2, 66 us after the return, with no pulse before it
   * - ``clock_loss_a``
     - fail, 41 of 42 checks: ``loss_capture_status``
     - 333 s
     - the same figures as on 4e7140e, CAPTURE_STATUS 0x001dc857 after the loss. Parts 2 and 3 again 2,048 off the model
   * - ``clock_loss_b``
     - pass, 41 checks
     - 239 s
     - as on 4e7140e
   * - ``reset_proc``
     - pass, 33 checks
     - 245 s
     - aligned 1,117.8 us after the reset ended
   * - ``reset_ref``
     - pass, 29 checks
     - 143 s
     -
   * - ``ring_loss``
     - pass, 34 checks
     - 132 s
     - ``sample_clock_quiet`` passed after the reference returned
   * - ``reset``, ``normal``
     - pass, 30 and 38 checks
     - 229 s, 125 s
     - ``sample_clock_width`` passed
   * - ``replay_count_at_framing``
     - pass, 43 checks
     - 215 s
     - run alone after the others, no pulse before local time 2 after the reference returned
   * - ``unit_checks``
     - pass, 38 planted faults caught
     - 1 s
     -

Weight switch, error requests and receive counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three cases ran on the short build of the bench of commit 73e83f4, with
the weight switch stream of commit 88b2284, two at a time on a machine with
a load average of about 3. Their RTL is that of commit 419d2b8::

    python3 tb/top/run.py --cases weight_switch request_errors receive_counts --jobs 2

They ran again with ``unit_checks`` on a fresh build of commit 816c610
(build 282 s, load average 4 to 6) with the same outcomes and figures:
``weight_switch`` passed in 152 s, ``request_errors`` in 111 s,
``unit_checks`` in 1 s, and ``receive_counts`` failed on the same three
checks in 149 s.

.. list-table:: Short build, RTL of commit 419d2b8
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``weight_switch``
     - pass, 31 checks
     - 170 s
     - The load of 7,208 words in 20 requests ran from 1,188.2 us to 1,715.5 us, about 73 ns a word, because the engine takes in each request byte by byte after the previous one is done. The commit was answered at 1,732.1 us. 283 + 278 records exact, the flag of each block changed once from set 1 to set 0, no fine drop with either set.
   * - ``request_errors``
     - pass, 37 checks
     - 132 s
     - Both malformed requests got status 3 with the expected number unchanged, the 1,523-byte frame, the runt and the bad FCS got no response. REQUESTS_RECEIVED went from 51 to 56 and FRAMES_BAD from 0 to 3. 58 + 48 records exact.
   * - ``receive_counts``
     - fail: ``receive_requests``, ``receive_frames_bad``, ``receive_pauses``
     - 161 s
     - See below.
   * - ``unit_checks``
     - pass, the 36 planted faults fail their checks
     - 1 s
     -

Planted commit faults
~~~~~~~~~~~~~~~~~~~~~

``make weight-switch-planted`` builds the bench on copies of the RTL that
``tb/top/plant_commit.py`` writes, one per fault of ``PLANTED_FAULTS``, and
runs ``weight_switch`` there. A fault counts as caught when the case fails
on ``record_match``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Copy
     - Result
   * - ``no_wait``
     - ``register_file.sv`` starts a commit without waiting for ``write_settle``
     - not caught: the case passed, 31 checks, 184 s (the same line
       replaced by ``sed`` at commit 88b2284, RTL of 419d2b8), and again
       with ``plant_commit.py`` on the sources of commit 816c610 in 158 s
   * - ``late_write``
     - ``nn_array.sv`` takes every weight and bias write 1,024 link_clk cycles late, so the commit waits for less than the write pipeline
     - caught: ``record_match``, ``records_complete``, ``output_drops`` and ``weight_sets`` failed, 168 s (commit 6152ffb, RTL of 419d2b8)

Without the wait, a commit can start in the cycle after the strobe of the
last write, which lands in the array's memory 5 cycles after the strobe.
The new set reaches the array only through the settings copy (a request
register, two synchronizer stages in proc_clk, the update and the two
``ACTIVE_STAGES``), and layer 1 then reads word 0 of memory 0 in the first
cycle of the next frame. By that count of the RTL the word has landed a few
cycles before the first event of the new set can read it, which the passing
run agrees with. The wait in
``register_file.sv`` is therefore not needed for the records as long as
the settings copy is slower than the write path, and no top-level case can
tell it from a design without it. The ``late_write`` copy stands for a
write path longer than the wait. On it the first records of set 0 of both
blocks had no match, and the array's own assertion stopped with an error
as well:

.. code-block:: text

    %Error: nn_array.sv:614: Assertion failed in tb_top.dut.chain[1].network: nn_array: an event took set 0 while a write to it was on its way
    tb: FAIL record_match at 1743.282 us: record 433 of block B has no match: 000000000389f81f01bd5b01fe20fe5301ad00000001a997 (next expected 000000000389f81f01d63e03fa79fabfff8e00000001a997)
    tb: FAIL weight_sets at 1892.796 us: block A: 221 records of set 1 and 57 of set 0, 1 changes (0 back), model 283 records, 226 before the first of set 0

Planted score row reset
~~~~~~~~~~~~~~~~~~~~~~~

``make score-rows-planted`` builds the bench on a copy of the RTL that
``plant_commit.py`` writes (fault ``score_reset``), in which words 96 to
127 of memory 16 of both sets are cleared while proc_clk is in reset, as if
the weight memories had a reset. It runs ``score_rows`` there, and the
target passes only if the case fails on ``score_match``. On commit 805f779
with the plant script and target of commit 3a8f7d1, whose weights are the
interim four-output weights of commit 1782cef, the first stream was exact, and after the reference loss every
record of set 1 carried the score 1489, P's bias alone, where the model
had 1505 to 1600::

    tb: FAIL score_match at 3719.077 us: record 95 of block B equals expected record 95 but for its score 1489, where the model has 1529

``score_match``, ``record_match``, ``records_complete``, ``output_drops``
and ``score_phases`` failed, 40 of 45 checks passed, in 877 s with a
build of 476 s on 2 jobs (load average 17 to 20).

The cases add an index to the record comparison of the frame checker.
``normal`` and ``sync_lost``, whose records go through it with the
unsynchronized flag rule, ran on the short build of commit 73e83f4 after
the change and passed with 37 and 42 checks (133 s and 142 s).

A first run of ``weight_switch`` with a stream of 420 us failed on
``weight_sets``, because the load took 526 us and the commit came after the
stream had ended. No record of set 0 was made, so each block showed no
change of flag. The stream is now 720 us long.

``receive_counts`` fails on this RTL, as it must. The PHY clock was stopped
for 520 us while the frames arrived, and none of the 768 frames was counted:

.. code-block:: text

    tb: before the stop: FRAMES_SENT 10, REQUESTS_RECEIVED 52, FRAMES_BAD 0, PAUSES_RECEIVED 0
    tb: PHY clock stopped for 520.0 us, restarted at 1753.949 us
    tb: after the restart: FRAMES_SENT 10, REQUESTS_RECEIVED 54, FRAMES_BAD 0, PAUSES_RECEIVED 0
    tb: FAIL receive_requests at 1826.808 us: REQUESTS_RECEIVED went from 52 to 54 over 270 frames
    tb: FAIL receive_frames_bad at 1826.808 us: FRAMES_BAD went from 0 to 0 over 256 frames
    tb: FAIL receive_pauses at 1826.808 us: PAUSES_RECEIVED went from 0 to 0 over 256 frames

The receive counts cross from rx_clk through 8-bit gray counts ("Merge and
Ethernet link", section "Counters"), so 256 frames of one kind leave the
count where it was. REQUESTS_RECEIVED grew by 2, where an 8-bit count of
the 270 requests would have shown 14, so 12 more were lost. That is the
number of empty requests that went unanswered while link_clk was still
held in reset after the restart. The
interface document (section "Block registers", the paragraph after the
trigger identity) counts every one of these frames.

The two cases of the receive side also ran on the RTL of commit 9fc1bf4,
which counts received frames through a link_clk reset with a backlog in
rx_clk. Its ``rtl/`` and ``flow/rtl_files.f`` were taken out with ``git
archive`` into ``build/rtl-9fc1bf4`` and built with ``--rtl-list``,
the bench that of this branch::

    python3 tb/top/run.py --build-dir build/rtl-9fc1bf4/tb_top \
      --rtl-list build/rtl-9fc1bf4/flow/rtl_files.f \
      --cases receive_counts request_errors --jobs 2

.. list-table:: Short build, RTL of commit 9fc1bf4
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``receive_counts``
     - pass, 32 checks
     - 157 s
     - REQUESTS_RECEIVED went from 52 to 322 (256 frames while stopped, 13 empty requests after the restart and the read), FRAMES_BAD from 0 to 256 and PAUSES_RECEIVED from 0 to 256
   * - ``request_errors``
     - pass, 37 checks
     - 130 s
     - the same counts as on 419d2b8
   * - ``weight_switch``
     - pass, 31 checks
     - 169 s
     - the same records and switch as on 419d2b8 (run with ``--no-build`` on the same build)
   * - ``unit_checks``
     - pass, the 36 planted faults fail their checks
     - 1 s
     -

All sixteen cases of ``make test-top-units`` ran on commit 55de824, which
carries the register stages of the timing work (rings, snapshot read,
register extension decode, accounting and counters, synchronization
command hold) and refuses a read between RESYNC words with status 2,
eight at a time on the short build::

    python3 tb/top/run.py --units --jobs 8

Every case passed, ``registers`` included, and ``unit_checks`` caught each
of its planted faults.

.. list-table:: Short build, commit 55de824
   :header-rows: 1

   * - Case
     - Result
     - Wall time
   * - ``clocks``
     - pass
     - 346 s
   * - ``histograms``
     - pass
     - 653 s
   * - ``registers``
     - pass
     - 287 s
   * - ``rejoin``
     - pass
     - 562 s
   * - ``replay_count_at_framing``
     - pass
     - 491 s
   * - ``replay_count_at_sdram_read``
     - pass
     - 300 s
   * - ``replay_count_at_sdram_read_loss``
     - pass
     - 1059 s
   * - ``replay_loss_by_level``
     - pass
     - 1036 s
   * - ``replay_records_before_response``
     - pass
     - 237 s
   * - ``replay_ring_before_bypass``
     - pass
     - 275 s
   * - ``replay_split_command_queues``
     - pass
     - 277 s
   * - ``replay_take_during_flush``
     - pass
     - 994 s
   * - ``ring_loss``
     - pass
     - 282 s
   * - ``snapshot``
     - pass
     - 284 s
   * - ``sync_lost``
     - pass
     - 325 s
   * - ``unit_checks``
     - pass
     - 2 s

The fifteen cases that existed then had also run on commit e0831f1, whose
RTL is that of commit c84820b, five at a time on the short build (16
training words, a 2 KB outbound buffer and a record ring of 8 frames)::

    python3 tb/top/run.py --units --jobs 5

Every case passed. The machine was shared, with a load average of 14 to 25,
so the wall times are longer than on a quiet machine.

.. list-table:: Short build, commit e0831f1
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``sync_lost``
     - pass, 42 checks
     - 317 s
     - 147 records of block A exact, RESYNC of marker 7 with global time 34,000 got status 0
   * - ``rejoin``
     - pass, 44 checks
     - 667 s
     - RESYNC of marker 61 with global time 160,000 got status 0, 117 + 124 records received over both streams and none missing
   * - ``snapshot``
     - pass, 37 checks
     - 250 s
     - 9 and 8 snapshots, as the model chooses, none dropped
   * - ``histograms``
     - pass, 36 checks
     - 543 s
     - 51, 40, 54 and 44 counts over the first part, all equal to the model
   * - ``clocks``
     - pass, 33 checks
     - 262 s
     - CLOCK_COUNT 3304, 4129, 4129, 4129, 9910 and 9910 after the restart, CLOCK_LOSSES 1, the 40 + 29 records lost in DROPS_OUTPUT
   * - ``ring_loss``
     - pass, 32 checks
     - 377 s
     - DROPS_OUTPUT 29 and 24, DROPS_RESET 3 and 5, identity held in both blocks
   * - ``unit_checks``
     - pass, the 16 planted faults fail their checks
     - 2 s
     -
   * - ``replay_count_at_framing``
     - pass, 41 checks
     - 771 s
     -
   * - ``replay_count_at_sdram_read``
     - pass, 34 checks
     - 439 s
     -
   * - ``replay_count_at_sdram_read_loss``
     - pass, 34 checks
     - 1,487 s
     - in each of the three iterations DROPS_OUTPUT grew by 1, no record of the iteration arrived and RING_FRAMES read 0
   * - ``replay_loss_by_level``
     - pass, 34 checks
     - 1,485 s
     - as above
   * - ``replay_records_before_response``
     - pass, 35 checks
     - 397 s
     -
   * - ``replay_ring_before_bypass``
     - pass, 35 checks
     - 471 s
     -
   * - ``replay_split_command_queues``
     - pass, 34 checks
     - 404 s
     -
   * - ``replay_take_during_flush``
     - pass, 39 checks
     - 1,039 s
     - the record left in every iteration and none was dropped, RING_FRAMES read 0, and the module rejoined after each loss

The replays ran here on the short build, whose record ring holds 8 frames,
and earlier on the build of ``make ring-long``. No case stores more than 3
frames, so neither ring fills. ``replay_take_during_flush`` never reached the
cycle in which the record is dropped instead of sent, which only the ring
bench places exactly.

The runs below are older. The cases were run on the short build, two at a
time, on commit c4c9575, whose design is that of main after the
synchronization, SDRAM ring, modes and accounting units landed.

.. list-table:: Short build, commit c4c9575
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``sync_lost``
     - pass
     - 330 s
     - 147 records of block A exact, 65 of them with the flag, all within 100 us. SYNC_ERRORS grew by 1, RESYNC of marker 7 with global time 34,000 got status 0.
   * - ``rejoin``
     - pass
     - 580 s
     - status 3 during the loss, status 4 for the reading that straddled the second loss, status 0 for marker 61 at global time 160,000. The 124 records of the second stream were exact with global-time timestamps, and the sample clocks ran again 66 us after each return.
   * - ``ring_loss``
     - pass
     - 301 s
     - RING_PEAK above 0 and RING_FRAMES 0 after the loss. DROPS_OUTPUT 29 and 24, DROPS_RESET 3 and 5, and the identity held in both blocks (147 = 36 + 63 + 15 + 1 + 3 + 29 in block A).
   * - ``snapshot``
     - pass
     - 286 s
     - 9 and 8 snapshots, as the model chooses, every sample exact, none dropped
   * - ``clocks``
     - fail: ``clock_count``
     - 307 s
     - before the stop CLOCK_COUNT read 3303, 4129, 4129, 4130, 9910 and 9910 against 3303, 4129, 4129, 4129, 9910 and 9910. 300 us after the restart the link_clk count still read 3969, the value of a window with the stop in it, because the counts are taken over whole windows. The bench now reads 600 us after the restart, and that run passed (below). CLOCK_LOSSES grew by 1, the first frame after the outage had running count 0, and the 40 + 29 records lost were in DROPS_OUTPUT.
   * - ``histograms``
     - pass
     - 826 s
     - all four histograms equal the model's over the first part (51, 40, 54 and 44 counts), every bin 0 after the clear and after the second part with counting off
   * - ``unit_checks``
     - pass, the 12 planted faults fail their checks
     - 3 s
     -
   * - ``ring_long``
     - not valid on this build
     - 594 s
     - the short build's ring holds 8 frames, so 377 + 341 records were dropped during the pause. The case now runs only with ``make ring-long`` (below).

``make ring-long`` and the fixed clock case ran on commit bc17017, whose
design is that of c4c9575, with the record ring at its full size.

.. list-table:: Build of make ring-long, commit bc17017
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``ring_long``, P = 1,000 us
     - pass
     - 641 s
     - RING_PEAK 159 frames, no output drop, all 1,507 records exact and in time order. STATUS bit 8 cleared 307.9 us after the resume, which is 0.308 P, above the plan's 0.3 P but within the check's 20 us allowance for the 5 us polling. The 371 records born after that met 100 us, with a maximum of 23.2 us.
   * - ``clocks``
     - pass
     - 367 s
     - 600 us after the restart CLOCK_COUNT read 3304, 4129, 4129, 4129, 9910 and 9910, and CLOCK_LOSSES 1

The replayed protocol cases ran on commit db0a907 with three faults of the
bench, so those results do not count. After the fixes (commit c4c9575) two of
them ran on the build of ``make ring-long`` at commit bc17017, whose record ring has its full
size. ``replay_count_at_framing`` passed in 653 s (the stored record became
one output drop, the rejoined records were exact, and the frame discarded by
the receiver left a gap of one in the running count).
``replay_records_before_response`` failed there, because a record frame went
ahead of the response after the resume, which the rule allows when the frame
before the pause was the bench's own counter response. With one record frame
allowed first (commit e3fa1be, build of ``make ring-long`` at commit cd50c5f)
it passed in 272 s, and ``replay_split_command_queues`` passed in 272 s in the
same run. The other five replayed cases have not been run on the fixed bench.

The five replayed cases that had not run on the fixed bench ran on commit
388910d, side by side with ``ring_long`` on the build of ``make ring-long``::

    python3 tb/top/run.py --ring-long-us 1000 --cases replay_count_at_sdram_read \
      replay_count_at_sdram_read_loss replay_loss_by_level replay_ring_before_bypass \
      replay_take_during_flush

.. list-table:: Build of make ring-long, commit 388910d
   :header-rows: 1

   * - Case
     - Result
     - Wall time
     - Notes
   * - ``ring_long``, P = 1,000 us
     - pass, 34 checks
     - 683 s
     - ring empty 307.9 us after the resume (0.308 P), RING_PEAK 159, 1,507 records exact, the 371 born after the drain within 23.22 us
   * - ``replay_ring_before_bypass``
     - pass, 34 checks
     - 366 s
     -
   * - ``replay_count_at_sdram_read``
     - pass, 33 checks
     - 386 s
     -
   * - ``replay_count_at_sdram_read_loss``
     - fail, 33 checks passed and ``replay_frame`` never ran
     - 1,199 s
     - the steps of the case hold no frame expectation, so ``replay_frame`` never runs, while the case lists it, and the runner fails a listed check that did not run. Every iteration counted its record in DROPS_OUTPUT and kept the balance
   * - ``replay_loss_by_level``
     - fail, the same way
     - 1,193 s
     - as above
   * - ``replay_take_during_flush``
     - fail, the same way, 38 checks passed
     - 1,151 s
     - no frame expectation either. The iterations lost no record and kept the balance

These three failures were in the case definitions, which listed
``replay_frame`` for cases whose steps never expect a frame. The cases now
require the checks of their steps (see `Replayed protocol cases`_), and all
three passed on commit e0831f1 (above).

The ``registers`` case ran on the short build of commit 2006b19, whose RTL
is that of 88bfa95, together with ``unit_checks``::

    python3 tb/top/run.py --cases registers unit_checks --jobs 6

``unit_checks`` passed, with all 15 planted faults caught. ``registers``
failed on ``resync_order`` alone:

    tb: FAIL resync_order at 1262.200 us: SYNC_ERRORS between RESYNC words:
      status 0 where 2 was expected

The RTL answers a read of SYNC_ERRORS between two RESYNC words with its
value and status 0, where the interface document (section
"Synchronization") asks for status 2. It does drop the collected words,
because the third word after the read got status 2. The other four
accesses of the check got status 2, all 23 refusals of
``register_refusals`` got their status, the 55 comparisons of
``register_values`` passed (the 256 energy bins held 83 counts and were
kept over the reset), and all 177 records were exact. The coverage build
of the same commit gave the same result. Commit 1f0706d makes the register
file refuse such a read with status 2, and the case passed on commit
55de824 (above).

The cases were also run on earlier states of the design. Before the
synchronization unit landed every sync and RESYNC check failed with status 2,
as expected. On commit 89d1ac5 snapshot frames left the SDRAM ring with
payload byte 0 reading 0xA4 to 0xA6 instead of 0x03 and one frame of 1,957
bytes, while the SDRAM model reported 7,082 timing violations. That is gone
on c4c9575.

Faults of the bench that those runs showed were fixed, among them a marker's
local time taken one tick early, replay pulses timed a tick late when played
between a reference edge and the tracker's count, a second rejoin stream
with another correction map than the module held, and histogram reads that
ran into the second part of the stream.

After a reference loss the sample clock pin pulsed once, about 0.34 us after
the reference returned, while the regular clock started only 66 us later
(``rejoin`` on commit adbabc6, before the clock monitor, and
``replay_count_at_framing`` on commits db0a907 and bc17017). The bench then
waited for the second edge. It now takes the first edge as local time 2, and
``sample_clock_quiet`` fails on such a pulse (see `Clock losses and
restarts`_).


PHY clock stops at the merge and in a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_stop_release`` and ``link_stop_fcs`` ran on the short build, two at
a time with ``link_stop`` and ``unit_checks``, first on the RTL of 1d7576a
and then on that RTL with commits 852536f (a record caught in the stage
register while the FIFOs are closed is dropped and counted) and 9634870 (a
frame is counted as sent when the RGMII cells take its last FCS byte)
merged in::

    python3 tb/top/run.py --cases link_stop_release link_stop_fcs link_stop unit_checks --jobs 2

.. list-table:: RTL of 1d7576a and with the two mends
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - RTL of 1d7576a
     - With 852536f and 9634870
   * - ``link_stop_release``
     - fail: both records came in the first frame after the link returned, 105.26 and 107.25 us after their photons, DROPS_OUTPUT of block A stayed at 0, and the identity held with them in RECORDS (``release_latency``, ``release_dropped``, ``release_drops``, ``latency``)
     - pass, 38 checks: neither record arrived, DROPS_OUTPUT went 0 to 1 and 1 to 2, and the three records away from the stops arrived within 14 us
   * - ``link_stop_fcs``
     - fail: RECORDS of block A and FRAMES_SENT each grew by 1 over the cut frame and DROPS_OUTPUT by 0 (``cut_frame_records``, ``cut_frame_sent``, ``cut_frame_drops``, ``counter_records_sent``, ``frames_sent``)
     - pass, 38 checks: RECORDS and FRAMES_SENT unchanged, DROPS_OUTPUT 0 to 1
   * - ``link_stop``
     - pass, 34 checks
     - pass, 34 checks
   * - ``unit_checks``
     - pass, the 88 planted faults caught
     - pass, the 88 planted faults caught

The first failing lines on the RTL of 1d7576a::

    link_stop_release: FAIL release_latency at 1312.796 us: record born at 1207.534 us left 105.26 us after its photon
    link_stop_release: FAIL release_dropped at 1312.796 us: the record released while the outbound FIFO was closed arrived 105.26 us after its photon at 1207.534 us
    link_stop_release: FAIL release_drops at 1360.505 us: DROPS_OUTPUT of block A grew by 0 over the PHY clock stop, 1 records were released while the FIFO was closed
    link_stop_fcs: FAIL cut_frame_records at 1309.372 us: RECORDS of block A grew by 1, 0 records arrived in whole frames
    link_stop_fcs: FAIL cut_frame_sent at 1309.372 us: FRAMES_SENT grew by 1, 0 whole record frames arrived
    link_stop_fcs: FAIL cut_frame_drops at 1309.372 us: DROPS_OUTPUT of block A grew by 0, 1 records were in the cut frame

With 852536f alone ``link_stop_release`` passed and ``link_stop_fcs``
failed as on 1d7576a. In every run the cut frame held 68 bytes on the pins
when the PHY clock returned and 71 in all, and the link answered again
98.7 us after each stop of ``link_stop_release`` and 79.0 us after the stop
of ``link_stop_fcs``. In ``link_stop`` one record of block B, sent 85 us
after its photon on 1d7576a, was counted in DROPS_OUTPUT with the mends
(35 drops where there were 34).

What is not covered
~~~~~~~~~~~~~~~~~~~

* The zeroing pulse comes about 1.1 ms after power-up, so MARKER_TIME_HIGH
  and the wrap of local time are never reached.
* Every case zeroes the module at an even local time, so a zeroing pulse
  that needs the other phase of the sample clock is not driven. Only
  ``sample_phase`` follows the phase of the conversions after a RESYNC.
  ``rejoin``, ``score_rows`` and the replayed cases expect the sample clock
  high and convert their second stream on even local times after their
  RESYNC, which holds only while the offset that it writes is even.
* Snapshot frames are not checked to follow record frames at frame
  boundaries, and the busy front-end buffer is never reached. A full
  snapshot ring is reached only in ``snapshot_full``, by a pause, and a
  snapshot cut off by a reference loss is never driven.
* ``ring_wrapped`` and ``snapshot_ring_wrapped`` read the ring pointers
  inside the image, through hierarchical references, so they fail on the
  netlist. They show only that a case reached the wrap, and every judgement
  of the wrapped frames comes from the ports and registers.
* The short rings are judged only with frames far below the longest, so a
  frame of 61 records written across the end of the record ring is not
  driven. ``ring_wrap`` and ``snapshot_full`` do not run in the
  ``make ring-long`` build, whose rings have their full size.
* The histograms are read with HISTOGRAM_SHIFT 7 only. Saturation and a
  clear while events arrive are not driven.
* CLOCK_LOSSES is not read in the cases that drop the reference. During an
  rx_clk loss no register can be read, so CLOCKS bit 3 is seen only after the
  clock has returned, and CLOCK_COUNT is not judged after a loss in the
  ``clock_loss`` cases.
* Each bit clock loss is 10 us long and falls at one point of the stream. A
  loss shorter than the monitor's 64 oscillator cycles, and a loss of both
  bit clocks at once, are not driven.
* The CAPTURE_LATENCY write falls 150 us into the lane training, which
  takes about 1.1 ms, so the case shows which value an early write gives.
  The bench cannot place the write next to the tag measurement, where the
  old value may still be taken.
* The clock case stops the PHY clock only. Losses of rx_clk are not
  driven, and the ADC bit clocks are lost only with the reference, in
  ``loss_reads``, where the ADC model stops them with its sample clock.
  ``loss_reads`` reads the registers once during the loss, 4 us after the
  stop, and not at the first cycle of the ref_clk reset.
* ``ring_status`` and ``ring_drops`` would pass on a design without the ring
  (STATUS bit 8 low, some output drops). They are meaningful only together
  with ``ring_peak``.
* ``drain_time`` is measured by polling STATUS every 5 us.
* ``weight_switch`` opens the fine window, so an event that one set keeps
  and the other drops in the fine window is never reached. The load breaks
  the host rule of the interface document on purpose: the commit follows
  the last writes in the same request, before their status is known.
* A commit that does not wait for the last weight write at all is not seen
  by ``weight_switch`` (see `Planted commit faults`_), because the commit
  reaches the array through the settings copy later than the write does.
* ``score_rows`` leaves out only the score row of a load. A load that
  leaves out another row, or writes part of the score row, is not driven.
  The zero row is loaded into set 0 after the reference loss, so only the
  kept row of set 1 is judged on both sides of the loss. Both blocks get
  the same writes, so a fault that only one block's decode shows is found
  in that block's records alone.
* ``score_rows`` and ``weight_switch`` differ from the model's set only in
  ways that the model computes, so a fault that the model shares, for
  example a wrong placement of the score row in ``regmap.weight_image``
  that the decode of ``regmap.WeightMemory`` mirrors, is not seen. The
  unit tests of the weight memories compare the placement with the
  interface document.
* ``request_errors`` sends no frame that ends inside its operation list
  (padding turns the missing bytes into code 0x00, an unknown code), and no
  frame with RX_ER or without an SFD.
* ``receive_counts`` stops the PHY clock after the stream, so no record is
  in flight, and never together with an rx_clk reset.
* ``train_link_reset`` cannot read the training write back. It finds the
  delay at which a write has run from a CAPTURE_LATENCY write at the same
  place in a request of the same length, and it sends the training write
  with the reset four link cycles later. The jitter between the search and
  the attempt is judged only by one repeat at the found delay. Block A at
  four cycles is the only attempt in CI, and block B at seven cycles ran
  once with ``+train_margin_b=7`` (see `Results`_).
* A link_clk reset in the cycle between a block register write reaching
  its read mirror and the held settings is checked only for CAPTURE_TRAIN,
  where it cancels the training on both RTLs (see `Results`_).
* The interface document promises the training for a CAPTURE_TRAIN write
  answered with status 0, also when a link_clk reset follows before
  proc_clk has taken it. The answer leaves only after proc_clk has taken
  the write, so that case cannot be reached. ``train_link_reset`` checks a
  write that has run and whose answer the reset cut off.
* ``clear_link_reset`` and ``clear_proc_reset`` read three windows of 32
  bins of one block, not all 2,048 bins of both histograms, and clear with
  counting stopped. A clear with counting on, a clear cut by a reference
  loss and a proc_clk reset late in the sweep are not driven. Both decide
  whether a read came during the clear from the 8.2 us of the sweep.
* ``acquire_busy`` clears CONTROL bit 0 once, a third of the way into one
  burst. A change in the last cycles of a busy period, a bit set during a
  busy period, and events that end without pile-up are not driven.
* ``shifts_refused`` allows status 1 behind the commit but cannot force it,
  and a SHIFTS_SET0 or SHIFTS_SET1 write while proc_clk is held in reset is
  not driven.
* ``address_whole`` judges record frames and responses. Snapshot frames,
  frames stored in the record ring across the change and a LOW write with
  no HIGH write before it are not driven.
* ``resync_period_kept`` reads SYNC_PERIOD back. Whether ref_clk still
  checks markers with the old period is not seen, because the markers of
  the case come every 100,000 ticks and the stream lasts 250 us.
* ``link_stop_release`` stops the PHY clock 3 and 5 us after one photon,
  with block B flat, so its record is released well inside the closed
  interval of the FIFO. A record released in the cycles around the close or
  the reopening, and records of both blocks in the stage register at once,
  are not driven. Whether the record reached the merge while the FIFO was
  closed is taken from the timing of the image, not seen at a port.
* ``link_stop_fcs`` cuts one frame of one record, 8 bytes before its end.
  A stop with one byte left, and a cut inside the FCS of a longer frame or
  of a calibration frame, are not driven.
  The bytes that leave after the stop depend on how long the PLL model
  coasts (three input periods).
