Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through its rates, buffer depths, clock crossings,
resources and pins. A second set of cases was found later by reading the
plan against the requirements. Every fault that was shown is listed below
with the case that breaks it, its severity (the section it stands in), the
fix, and the test or run that covers it. The last column says whether that
test exists and passes at the commit named in the README.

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
