Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through its rates, buffer depths, clock crossings,
resources and pins. A second set of cases was found later by reading the
plan against the requirements, a third before the release by reading the
finished sources and run records against the interface document, and a
fourth after the release by reading the RTL for the outcomes of the
interface document. Every fault that was shown is listed below with the
case that breaks it, its severity (the section it stands in), the fix, and
the test or run that covers it. The last column says whether that test
exists and passes at the commit named in the README.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Test or run
     - State
   * - R1
     - The backplane reference and sync were planned as LVDS inputs in the top banks, which offer only single-ended inputs, so the pinout could not be built.
     - Both pairs are in bank 3 at 2.5 V, the reference on the LRC_GPLL0 pair, and the lower-right PLL is the main PLL.
     - Pin check against the Trellis package database (``make test-pins``, which also shows 16 planted faults found), and the full-size place and route with every port constrained (full-size run records).
     - passes
   * - R2
     - A missing sync marker stopped the timestamp counter. An idle block's watermark stopped with it, so the other block's records were never released.
     - Local time never stops. Tags, watermarks and merge order use it, and the timestamp is local time less an offset.
     - The sync check bench (``tb/unit/sync``) runs local time on through missing and misplaced markers and checks the flag on every tick against the model. The top-level case ``sync_lost`` stops the markers in mid-traffic with block B idle, checks the flag and latency of every record of block A, and rejoins with a RESYNC. It passed all 42 checks in a run on commit db0a907. It is outside CI (``make test-top-units``).
     - passes
   * - R3
     - The zeroing pulse arrived at a late local time, so every timestamp kept that local time as an error.
     - The offset is latched at the zeroing pulse, and a module rejoins from a numbered marker whose global time the host writes.
     - Time base unit test (a zeroing pulse at a known tick reads 0 there), every top-level case, which zeroes after alignment and compares every timestamp with the model, the sync register bench (after a misplaced marker a RESYNC sets the offset to the marker time less the global time, and later markers keep it synchronized), and a model test of a global time far above local time, which showed that the record timestamp must take the tag less the offset modulo 2**48. The top-level case ``rejoin`` zeroes about 1.1 ms after power-up, loses the reference, sees RESYNC refused with status 3 and 4, rejoins, and receives a second stream bit-exact in global time. It passed all 44 checks in a run on commit db0a907, outside CI (``make test-top-units``).
     - passes
   * - R4
     - A record's time is extrapolated back from its trigger tag, so a record of one block could leave after a younger record of the other block.
     - The fit is clamped to three samples, and every watermark is the oldest tag less six ticks.
     - Merge vector bench, and the record order check of every top-level case, which compares the merged stream of both blocks record by record.
     - passes
   * - R5
     - A reference loss during a long pause dropped or replayed the SDRAM ring without counting its records.
     - The ring pointers and count live in link_clk, and a ref_clk reset empties the ring into the drop count.
     - Outbound path model (Murphi, ``make model``) with a reference loss while records are stored, and the top-level ``ring_loss`` case (ring emptied into DROPS_OUTPUT, identity held).
     - model and top-level case pass
   * - R6
     - After a pause, records wait behind the stored backlog, so the 100 us bound cannot hold for records born during the drain.
     - The specification keeps time order and pause ride-through and states the bound for records born once the ring is empty.
     - ``make ring-long``: a pause of 1,000 us drained in 0.308 P, and records born after the ring was empty met 100 us (maximum 23.2 us). Longer pauses have not been run.
     - passes, drain above 0.3 P by 8 us
   * - R7
     - After a restart of either end the sequence numbers disagree, every request is rejected, and a repeat could replay a response that does not exist.
     - A reject carries the expected number, and a reset marks the stored response invalid.
     - Register protocol model with restarts of either end, the register engine bench (reject after a link_clk reset, replay only with the same tag), and the top-level ``normal`` case, which resets link_clk by stopping the PHY clock and checks the reject and the empty request that follows.
     - passes

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Test or run
     - State
   * - M1
     - A queue sized from the 40 us tail of the M/D/1 wait would lose an event every few minutes.
     - The budget allows 62 us, and the network queue holds 64 events.
     - Event-level rate model at 1,000,000 arrivals per second (8 million clean events, none lost), and the long testbench run (600 us so far, maximum latency 21 us).
     - passes, long run short
   * - M2
     - Frames lost on the wire went uncounted.
     - Every record frame carries a running record count.
     - Every top-level case checks the running count of every record frame, and the ``faults`` case shows the check failing.
     - passes
   * - M3
     - A reference loss cleared the configuration and left register requests waiting on a crossing held in reset.
     - Configuration and counters live in link_clk and are copied back, and a request into a domain held in reset gets an error at once.
     - Capture outage in the top-level ``reset`` case with STATUS read throughout. The clock monitor now holds ref_clk and proc_clk on a lost reference, and the bench can stop the reference, but no case does yet.
     - partly covered
   * - M4
     - Register responses waited behind a long drain.
     - One register response may pass between any two record frames.
     - The transmit arbiter lets a response win a frame boundary but not twice in a row while a record frame waits. Register reads during record traffic in the top-level cases. No directed test of the alternation.
     - partly covered
   * - M5
     - Writing the active set while idle let an event use a half-written set.
     - Only the shadow set is writable, and only while no event in flight uses it.
     - Register protocol model, and a block write to the active set in the top-level ``normal`` case, which must be refused.
     - passes
   * - M6
     - Windows that follow each channel's own trigger miss edge events whose far channels never cross the threshold.
     - All sixteen windows start on one common sample before the block trigger.
     - Edge events in the model and in the front-end vectors, and the front-end smoke bench's edge event.
     - passes
   * - M7
     - Arming in the cycle before a marker can split modules across two sync pulses.
     - A zeroing pulse distinct from the markers.
     - Time base unit test of the pulse widths, and the sync check bench, which releases the reset in the cycle before a marker. The marker is numbered but zeroes nothing, and a second module released one cycle later, which misses that marker, has the same flag and timestamp as the first on every tick after the zeroing pulse.
     - passes
   * - M8
     - The record ring capacity counted all 64 MB at payload rate.
     - 48 MB of frames, about 1.9 s at the full record rate.
     - The ring is built with 48 MB of frames. Filling it takes about 1.9 s of stream, too long for the testbench, so the full-ring rule (the frame is discarded and its records are counted in DROPS_OUTPUT) is tested with the ring limited to 8 frames (``RING_FRAME_LIMIT``) in the short top-level ``pause`` case and in the ring bench (SDRAM document, section "Verification").
     - passes with a limited ring, the full capacity not run
   * - M9
     - The multiplier count left the estimate without a reason, and 72 multipliers lie right of centre against block B's 67.
     - Two, two and one time-shared multipliers per block outside the arrays, and block B may use the centre DSP group.
     - Full-size place and route: 130 of 156 multipliers placed.
     - placed, timing open
   * - M10
     - The record's own frame was budgeted at 3 us, but a burst after a long wait fills a whole frame.
     - 12.3 us in the budget.
     - Latency of every record in the top-level runs (maximum 21 us so far, against 100 us).
     - passes, long run short

Second review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Test or run
     - State
   * - S1
     - With the coarse window opened so that 650,000 events per second pass, the 64-event queue fills and every accepted event waits about 106 us, so both blocks' records break the bound.
     - Admission control on tags: an event enters only if it would wait at most 37 event intervals, and the others are counted as queue drops.
     - Rate model overload case (650,000 events per second offered, every admitted wait within 61.57 us), and the admission decisions in the preparation vectors.
     - passes
   * - S2
     - A capture reset let the watermark jump to local time while older events were still queued, so the other block's younger record left first.
     - During a capture reset the unfinished event is dropped and the watermark stays at the oldest tag still in the chain until the chain is empty.
     - Capture outage of block A in the top-level ``reset`` case, with block B's records checked for order, and the capture resets of the front-end smoke bench.
     - passes
   * - S3
     - A global-time write that straddles a second reference loss paired the host's time with a marker of the new epoch and cleared the unsynchronized flag.
     - A reference-loss count returned with every marker reading must come back in the global-time write, which is refused as stale if the count changed.
     - Register protocol model, marker configuration, and the sync register bench: a RESYNC after a reference loss that followed the marker reading is refused with status 4, with the old and with the new loss count, one during the loss with status 3, and one that meets a loss while it is carried out with status 3.
     - passes

Pre-release cases
-----------------

These cases were found by reading the finished sources and run records
against the interface document before the release. Each has a top-level
case, named in the testbench documents ("Top-level testbench" and
"Top-level cases"). The cases ran on the RTL of commit c15d39a unless the
column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Test or run
     - State
   * - P1
     - After a reference loss the ADC clock toggle kept a 1 while ref_clk was stopped, so each ADC got one pulse of one tick about 0.34 us after the reference returned and 66 us before its clock started.
     - The toggle is cleared asynchronously, so the pins are low from the first edge after the return until local time 2.
     - ``sample_clock_quiet`` in every case with a reference loss, ``sample_clock_width`` (no high or low time under 10 ns) in every case, and the time base bench with the clock stopped in reset.
     - passes. ``sample_clock_quiet`` failed in ``rejoin`` on 419d2b8
   * - P2
     - CAPTURE_LATENCY reached ref_clk without a synchronizer, so a write during alignment could give a tag base made of bits of two values.
     - The value is held in proc_clk and handed to ref_clk with a request and acknowledge, with a simulation assertion that the held value stays put.
     - Tag bench (400 alignments and a planted fault), the crossing check, and ``clock_loss_a``: a write during the retraining gives every record of the alignment one value, and CAPTURE_TRAIN then uses the new one.
     - passes
   * - P3
     - A proc_clk reset alone makes both captures train again, so no records leave for about 3.2 ms (1.1 ms with the testbench's training), which the interface document did not say.
     - Stated in the interface document and in the clocks document's table of one domain's reset, with the arithmetic.
     - ``reset_proc``: the aligned bits clear and set again within the stated time (1,117.8 us against 1,210 us), no record born in the outage, records exact after it.
     - passes
   * - P4
     - Receive counts crossed from rx_clk as 8-bit gray counts, and the receiver was held with link_clk, so frames that arrived while link_clk was stopped were not counted at all.
     - The frame logic is reset by rx_rst alone, and the counts pass through 32-bit backlogs, as the proc_clk counters do.
     - ``receive_counts`` (more than 255 frames of each kind while the PHY clock is stopped) and the link bench's stopped-clock step.
     - passes. ``receive_counts`` failed on 419d2b8
   * - P5
     - A commit sent right behind the last weight write could switch sets before that write landed, so the first events of the new set would use a mix of the two.
     - The commit waits for the write pipeline to empty (kept).
     - ``weight_switch``: a full second set loaded in mid-traffic, every record judged against the set its flag names, one switch per block. ``make weight-switch-planted``: a copy whose writes land 1,024 cycles late is caught. A copy without the wait is not caught, because the new set reaches the array through the settings copy, which is slower than the write path.
     - passes, with the miss listed in the README
   * - P6
     - Neither SDRAM ring wrapped in any case, and no snapshot was ever discarded.
     - Ring sizes are parameters, and the short build has rings of 1,000 and 1,300 words.
     - ``ring_wrap`` (both record ring pointers pass the end 4 times, every record exact and in order) and ``snapshot_full`` (snapshot ring wrapped, 3 snapshots discarded and counted in SNAPSHOT_DROPS).
     - passes
   * - P7
     - Malformed, over-long, count-0, runt and bad-FCS requests had no top-level case, and the interface document did not say how each is answered or counted.
     - The interface document states each outcome.
     - ``request_errors``: each answered or not as stated, REQUESTS_RECEIVED and FRAMES_BAD counted, the sequence kept, the records exact.
     - passes
   * - P8
     - Losses of rx_clk and of each ADC bit clock were not driven at the top level. Driving them showed that CAPTURE_STATUS missed a bit clock loss when the clock monitor's hold came before the capture's own probe window.
     - The capture counts the first of the two signs of a loss, once.
     - ``clock_loss_a`` and ``clock_loss_b``: clocks stopped at their pins, CLOCKS, CLOCK_LOSSES, CAPTURE_STATUS, drops, the other block within 100 us, retraining and exact records after the return.
     - passes. ``loss_capture_status`` failed on 7620930
   * - P9
     - Register reads while the reference is lost were checked only for the synchronization registers. Reading STATUS showed the aligned, SDRAM-ready and unsynchronized bits frozen at their values before the loss.
     - The register file clears bits 2, 3 and 7 and sets bit 4 while proc_clk is held in reset.
     - ``loss_reads``: every register of the interface document's synchronization and clock monitor sections and the counters of both blocks during a loss, and after it.
     - passes. ``loss_status`` failed on 7620930
   * - P10
     - link_clk closed with 2.3 % on the committed seed of run 22, and a later record field adds logic to its paths.
     - The snapshot header is built in a shift register, the sync slave judges the period range as it takes the request, and the normalization multiplier has input and output registers.
     - Units alone (runs/ooc-units.md): snapshot_source 208.8 and 202.6 MHz, sync_registers 168.2 and 171.1 MHz, block_prepare 183.4 and 183.0 MHz. link_engine 163.2 and 151.2 MHz on link_clk against 167 after three attempts.
     - link_engine short, no full-size run yet
   * - P11
     - The long run offered about 391,000 clean events per second per block, below the 400,000 of the requirements.
     - The long stimulus has its own energy spectrum and offers more than 400,000 per block, checked by a model test.
     - ``make long`` and ``make long-pauses`` (runs/long-rate-and-pauses.md).
     - see the README
   * - P12
     - With the PHY's internal receive delay, rgmii_rxc reaches its input cells later than the data by the clock network's insertion delay, which leaves negative hold in the RGMII receive budget.
     - None in this release. A PHY without the receive delay was proposed and reviewed, and the review showed that it does not close (section "RGMII receive clocking change"). The fix that closes at both ends of the insertion delay is a PLL output 90 degrees after RXC, which moves RXC to a PLL input pin and changes the plan.
     - External interface timing document, section "RGMII receive".
     - closed in release 1.1 by a fixed data delay instead (S2 below)
   * - P13
     - With the output cell figures of the Trellis database, the forwarded sample clock reaches the ADC earlier than the capture's tag window assumes, and no integer CAPTURE_LATENCY covers the whole range.
     - None in the image. CAPTURE_LATENCY is measured on the board.
     - External interface timing document, section "ADC sample clocks".
     - closed in release 1.1 by a fixed output delay (S3 below)


Register and setting outcomes
-----------------------------

These cases were found after release 1.0 by reading the RTL for every
outcome of the interface document, section "Outcome when requests meet".
Each was a fault, and each is fixed in the RTL, so that no setting is
applied half old and half new, a refused write has no effect, and no
status reads done while the work was cut short. Each has a check in a top-level
case, written from the interface document after the fix was specified.
Each check failed on the RTL of release 1.0 and passed on the RTL with the
fixes ("Top-level cases of synchronization, the record ring, modes and clock
monitors", section "Register and setting outcomes").

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Test or run
     - State
   * - I1
     - A SYNC_PERIOD write between RESYNC words was refused with status 2, but an in-range value was stored, so SYNC_PERIOD read a period that ref_clk did not use.
     - The period is stored only when the write is accepted.
     - ``registers``, check ``resync_period_kept``
     - fixed, case passes in CI
   * - I2
     - A proc_clk reset during a histogram clear stopped the sweep and dropped the request, so bins not yet swept kept their counts while HISTOGRAM_CONTROL bit 1 read 0.
     - The clear request stays high through the reset, and the histogram sweeps every bin again when it leaves reset. Bit 1 reads 1 until that sweep is done.
     - ``reset_writes``, check ``clear_proc_reset``
     - fixed, case passes in CI
   * - I3
     - A link_clk reset during a clear cleared bit 1 at once while the sweep went on, and a read raised before its end took the clear's acknowledge and returned the previous read's value.
     - The histogram handshake in link_clk is cleared at power-up only, so it stays in step with proc_clk. Bit 1 reads 1 until the clear is done, and a later read waits for it.
     - ``reset_writes``, check ``clear_link_reset``
     - fixed, case passes in CI
   * - I4
     - A frame that started between the HIGH and LOW writes of DEST_MAC or SOURCE_MAC carried one new and one old address word.
     - A HIGH write is held and applied with the next LOW write, all 48 bits in one cycle.
     - ``registers``, check ``address_whole``
     - fixed, case passes in CI
   * - I5
     - SHIFTS_SET0 and SHIFTS_SET1 had no busy check, so an event in the array could use old shifts in its first layers and new ones in later layers.
     - A shifts write is judged as a weight write to its set: 3 in a proc_clk reset, 2 for the active set, 1 while the set is in use.
     - ``weight_switch``, check ``shifts_refused``
     - fixed, case passes in CI
   * - I6
     - With CONTROL bit 0 cleared during an event's busy time, a later pulse was not taken as pile-up, and the event could leave as clean.
     - The bit gates only the block trigger, so an event keeps it until its busy period ends. The model takes acquire per sample with the same rule.
     - ``acquire_pileup``, check ``acquire_busy``, and the model test ``test_acquire_cleared_in_busy_time_keeps_pileup``
     - fixed, model test and case pass in CI
   * - I7
     - A CAPTURE_TRAIN write whose settings copy a link_clk reset cut off gave no training, because proc_clk took the first copy after the reset as its base.
     - The pulse registers in proc_clk are cleared by proc_rst alone, so the last toggle seen survives a link_clk reset and the first copy after it gives the pulse.
     - ``reset_writes``, check ``train_link_reset``
     - fixed, case passes in CI


RGMII receive clocking change
-----------------------------

A change of the plan was proposed for P12: the PHY strapped for RGMII
without its internal receive delay, so that clock and data leave the PHY
edge-aligned and the insertion delay t of rx_clk moves the sampling point
into the eye, with the image unchanged. With a half period of 4.0 ns it
needed t between 0.955 and 3.153 ns, and closed on the assumed 1.5 to 3.0
ns with 0.545 ns of setup and 0.153 ns of hold. The change was reviewed
against the requirements and the plan alone, by working the edges, the
nibble order and every figure through it. The review showed the faults
below, so the change was not made and P12 stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Test or run
     - State
   * - C1 (serious)
     - The RGMII specification allows RXC a duty cycle of 45 to 55 % at 1 Gb/s, so one half period can be 3.6 ns. The hold bound is then 3.6 - 0.5 - 0.197 - 0.05 - 0.10 = 2.753 ns, and t = 3.0 ns leaves -0.247 ns of hold on the nibble of the short half. The specification's receive skew window (1.0 to 2.6 ns) already holds this.
     - Every receive budget uses a 3.6 ns half period.
     - External interface timing document, section "RGMII receive".
     - the budget is corrected, and the change was not made
   * - C2 (serious)
     - A PLL whose feedback runs through the clock network cancels t, and with edge-aligned data it samples on the data changes (setup 0 - 0.955 = -0.955 ns).
     - With edge-aligned data the PLL output that samples must lag RXC by 90 degrees (2.0 ns). It then keeps 1.045 ns of setup and 0.753 ns of hold on the rising nibble and 0.645 and 1.153 ns on the falling nibble at 55 % duty, less the PLL's phase error. With the PHY's internal receive delay kept, the PLL output stays in phase with RXC and keeps 0.745 and 0.853 ns on the rising nibble and 0.345 and 0.453 ns on the falling nibble at 45 to 55 % duty, because the regenerated falling edge sits up to 0.4 ns from that of RXC.
     - External interface timing document, section "RGMII receive".
     - the budget is corrected
   * - C3 (serious)
     - A delay on the data inputs only reduces the effective t, so it cannot help when t is below 0.955 ns (t = 0.8 ns gives -0.155 ns of setup).
     - Only a PLL on RXC covers both ends of t.
     - External interface timing document, section "RGMII receive".
     - the budget is corrected
   * - C4
     - The 1.5 to 3.0 ns range of t rests on no data sheet table. Public figures for the delay that cancels the primary clock path of an ECP5 clock pin lie near 1.3 to 1.5 ns, at or below the low end of the range.
     - The budget names the figure as assumed. The device's data valid window for an edge-aligned receive interface must replace it when the board is designed.
     - none
     - open
   * - C5
     - The Trellis database gives the IDDRX1F setup and hold against the rising clock edge only, and nothing on the duty-cycle distortion of the clock path, yet the falling nibble uses the same figures.
     - The budget states that the falling edge uses the rising-edge figures.
     - none
     - open
   * - C6
     - The top-level testbench samples in a simulation without delays, so it passes for any t between 0 and 4 ns and for the current plan that fails. It shows the nibble order, not the timing.
     - The testbench is not cited for the receive timing.
     - none, a board measurement of the eye is needed
     - open

With a PLL on RXC, the ECP5 PLL input range of 8 to 400 MHz
rules out 10 Mb/s, rx_clk is lost whenever RXC stops or changes rate, so
its domain needs a reset on loss of lock, and RXC needs a PLL input pin on
the top side, which changes the pin plan. Whatever its receive mode, the
PHY must take it and its transmit mode from its straps alone, because MDC
is held low.


Release 1.1 change
------------------

The plan's changes for release 1.1 (the scatter score, the RGMII receive
clock and the sample clock phase) were reviewed against the requirements
and the whole plan before design work on them. The serious findings keep
the ids S1 to S3 of that review, which are not the second review cases of
the same names above, and its minor points are numbered N1 to N3 here. The
tests and runs ran on the commits that add them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Test or run
     - State
   * - S1 (serious)
     - Load a four-output set P into set 1 and commit, load set 0 and commit, then load three-output weights into set 1 and commit. The weight memories have no reset, so set 1 still holds P's score row and bias, and every record carries a plausible non-zero score where 0 was promised.
     - Every set has four outputs, and a host with three-output weights writes zeros to the score row and its bias. The model decodes each set's network from the same memory image as the RTL (``regmap.WeightMemory``), so a score row that was not rewritten gives the same score in both, as the interface document states.
     - Model tests of the memory image (``tests/test_regmap.py``: a three-output load with the score row left out keeps P's row, and one with zeros gives a score of 0). The top-level case ``score_rows`` runs the sequence with P's row non-zero, once with the score row written as zeros and once without, and again after a reference loss: 45 checks, 190 records exact, 136 of set 1 with P's kept row before and after the loss and 54 of set 0 with score 0 (commit 094a770). ``make score-rows-planted``, on a copy whose score row a proc_clk reset clears, is caught by ``score_match``.
     - passes
   * - S2 (serious)
     - A PLL on RXC compares rising edges only, so rx_clk falls 4.0 ns after it rises while RXC falls 3.6 to 4.4 ns after at 45 to 55 % duty. One phase must suit both edges, which shrinks the window from 1.90 to 1.10 ns before the PLL's own errors.
     - RXC stays a direct primary clock, so both IDDRX1F edges follow RXC's edges. RXD[3:0] and RX_CTL each pass a DELAYG of 49 taps (``rgmii_rx_cell``), moved from the zero-hold compensation of 59 taps to the middle of the window. Pins and PLLs are unchanged.
     - External interface timing document, section "RGMII receive": 0.297 and 0.299 ns of setup and hold on the rising edge and 0.197 and 0.199 ns on the falling edge at 45 and 55 % duty, on assumed figures. ``make io-probe``: nextpnr writes 59 taps for SCLK_ZEROHOLD, and 49 taps at all five pins of the routed probe, read back by ``scripts/check_io_delays.py``, whose tests fail on a missing or wrong delay. No simulation can show the margins.
     - budget closes on assumed figures, no full-size place and route yet
   * - S3 (serious)
     - With the toggle launched in ref_clk and the ODDRX1F on a PLL output 2.75 ns later, nextpnr times no path against that phase, so a relock can move every tag of a block by 20 ns.
     - No new clock. Each sample clock passes a DELAYG of 112 taps behind its ODDRX1F (``sample_clock_cell``), which puts the arrival range at 72.036 to 87.962 ns in the window of 70 to 90 ns of K = 41. nextpnr and ecppack accept the cell, so the falling-edge fallback is not used.
     - External interface timing document, section "ADC sample clocks": 2.036 and 2.038 ns at the two ends with every term at either extreme. Tag bench: both ends and 0.1 ns beyond them tagged with their conversion tick, 0.05 ns beyond the window one conversion off, the same sample clock phase after a relock, and the early end tagged one conversion early on a copy without the delay. ``make io-probe``: 112 taps with the output delay enabled on D4 and D29, packed by ecppack.
     - passes, budget on assumed figures
   * - N1
     - The MAC runs at 1000 Mb/s alone and MDC is not driven, so a PHY that links at a lower rate or with the wrong clock delays cannot be set right from the image.
     - The pin and bank plan states the straps: 1000BASE-T full duplex only, receive clock delay on, transmit clock delay off.
     - Pin and bank plan, section "PHY straps". Not testable in the image.
     - stated
   * - N2
     - While the PHY has no link, records sent to it are lost on the wire and no counter of the module sees them.
     - The interface document states that they show only as a gap in the running record count.
     - Interface document, section "Record frames". No test drives a PHY without link.
     - stated
   * - N3
     - The tap size of the delay cells varies with process, voltage and temperature, and both budgets must hold over that spread.
     - Both budgets take taps of 20 to 30 ps (25 ps nominal, assumed) at their worst ends, independently of the other terms.
     - External interface timing document, sections "Delay cells", "RGMII receive" and "ADC sample clocks". The tag bench runs the early end with 20 ps and the late end with 30 ps taps.
     - stated, the spread is assumed
