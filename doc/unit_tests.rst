Unit testbenches
================

Each processing unit has a Verilator testbench that drives it with the
reference model's vectors and compares every output with them. The expected
values come from the design document (sections "Processing arithmetic" and
"Unit interfaces"), the interface document and the model, never from the RTL.
Where a bench needs a case that the exported vectors do not hold, such as the
stream after a reset, the driver computes it with the same model functions
before the run.

The benches are in ``tb/unit/vectors/``, one per unit, and share the tasks in
``bench.svh``. The driver ``run.py`` writes the data of every bench into
``build/tb_units/<bench>/``, builds the benches in parallel with ``verilator
--binary``, runs them and ends with a line ``N passed, M failed``. It exits
with a non-zero status when a bench fails, cannot be built, crashes, times out
or prints no result line.


Running the benches
-------------------

Run every unit bench and the smoke benches with::

    make test-units

By default the benches use the curated vectors in ``tests/cases/vectors``. To
run the full set, export it and point the target at it::

    make vectors
    make test-units UNIT_VECTORS=build/vectors

.. list-table:: Options of ``tb/unit/vectors/run.py``
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--vectors``
     - ``tests/cases/vectors``
     - folder of the exported vectors
   * - ``--build``
     - ``build/tb_units``
     - build and data folder
   * - ``--jobs``
     - 4
     - builds and runs in parallel
   * - ``--seed``
     - 1
     - seed of the random stalls, one more for each further run of a bench
   * - ``--only``
     - all
     - names of the benches to run
   * - ``--corrupt``
     - off
     - corrupt one expected value in every bench, so that every bench must fail
   * - ``--corrupt-each``
     - off
     - plant every listed fault in turn and require its own check to report it

An RTL assertion stops the run with an ``%Error`` line, which the driver
counts as a finding, so a planted fault can name the assertion text.

A bench prints its progress, a ``MISMATCH`` line for each of the first twelve
differences with the item and the expected and received values, a
``VIOLATION`` line for a broken interface rule, and the line ``RESULT <bench>
items N mismatches M violations V``. It passes only with at least one item,
no mismatch and no violation. Each run also stops with a violation after
400 ms of simulated time.

``make test-units`` also runs the smoke benches that have a run script. The
time base, sync, clocking and dual-clock FIFO benches are prerequisites of
the target, so ``make test`` runs them once. "Clocks and resets", section
"Verification", describes the time base, sync, clocking and clock monitor
benches.

.. list-table:: Smoke benches in ``make test-units``
   :header-rows: 1

   * - Bench
     - Run by
   * - ``tb/unit/timebase``
     - ``test-timebase``, a prerequisite
   * - ``tb/unit/sync``
     - ``test-sync``, a prerequisite
   * - ``tb/unit/clocking``
     - ``test-clocking``, a prerequisite
   * - ``tb/unit/cdc_fifo``
     - ``test-cdc-fifo``, a prerequisite
   * - ``tb/unit/frontend``
     - its ``run.sh``, from the target
   * - ``tb/unit/link``
     - its ``run.sh``, from the target
   * - ``tb/unit/weight_sets``
     - its ``run.sh``, from the target
   * - ``tb/unit/sdram``
     - its ``run.sh``, from the target: the SDRAM controller with nine planted faults and the rings (SDRAM document, section "Verification")
   * - ``tb/unit/tag``
     - its ``run.sh``, from the target: the capture's tag base and latency handover, then the same with a planted fault
   * - ``tb/unit/dsp_multiply``
     - its ``run.sh``, from the target: the DSP-cell branch of ``nn_multiply`` and ``unsigned_multiply`` on the ``MULT18X18D`` model, then a copy with a planted shift fault

The multiplier bench compiles the two multiplier wrappers with
``SYNTHESIS`` defined, so the DSP cell and not the behavioural branch is
simulated, on the project's ``MULT18X18D`` model. It compares every product
three clock edges after its operands with the product computed in the
bench: all 2^25 operand pairs of the network widths (16 by 9 bits), and the
corner values and 33.5 million random pairs of the 18 by 18 signed and
unsigned wrappers. A copy whose product is shifted back one bit too few
must fail. The whole bench takes about a minute.

The weight-set bench joins ``register_file`` to one ``nn_array`` and drives
the register operations as the register engine issues them. It loads two
random networks into the two sets, then commits 40 switches while events
run back to back and 400 switches with the array idle and one event offered
0 to 39 cycles after the commit, so that some events enter layer 1 within
three cycles of the proc_clk switch (29 in the committed run, 9 of them with
the old set after it). After every switch it writes the first words of the
set it left, retrying while the answer is busy. It checks every result
against the network of its set, the operation status, and the assertions of
both units. It then runs twice with a fault planted in the in-use guard of
the register file: with no guard, the register file's assertion reports a
set that shows free under an event, and with the guard counter but without
the cycle of the switch itself, which the guard left out before the array
input was pipelined, a write lands in a set that an event carries and the
array's assertion reports it. The hold of a commit after weight writes is not seen
to fail here, because the settings copy alone delays the switch beyond the
last write.

The tag bench (Icarus) drives ``adc_tag`` with proc_clk at 8 ns and ref_clk
at 10.014 ns and runs 400 alignments. In every other alignment it rewrites
CAPTURE_LATENCY at random proc_clk edges, on every edge in places, from
before the alignment starts until after the base is known, and the base must
equal the arrival less a value that the setting held meanwhile. In the other
alignments the setting is held and the base must be exactly the arrival less
it, rounded down to a tick of the sample phase. The phase is 0 in two
alignments and 1 in the next two, and every base must lie on it. The handover assertion in ``adc_tag`` must
not fire. The script then builds a copy in which proc_clk changes the held
value without waiting for the acknowledge, and passes only if the assertion
fires there. The exact-base check failed 266 times in a copy that subtracted
two ticks more. The bench cannot show a torn base of the unsynchronized path
of commit 419d2b8, because the simulation has no routing delay, so that copy
passed it.

The same script then runs a window bench (``tb/unit/tag/window_tb.sv``) on
the time base, the sample clock cell with its DELAYG and ``adc_tag``, with
CAPTURE_LATENCY at the default that it reads from ``rtl/register_file.sv``.
The marker of a conversion reaches the first ref_clk flip-flop at the
simulated delay of the sample clock cell plus the other terms of the tag
budget (external interface timing document, section "ADC sample clocks").
One run takes the early end of the range, with 20 ps taps, and one the late
end, with 30 ps taps. In each run a sample at the end of the range, one
0.1 ns beyond it and one 0.05 ns inside the window edge must be tagged with
their conversion tick, and one 0.05 ns beyond the window edge one
conversion off, every base must follow the window rule, and the end must
lie at least 2 ns inside the window. The bench then stops ref_clk, resets
the time base while it is stopped, restarts it with another phase and
repeats the four alignments. Every rising sample clock edge, before and
after that relock, must come the same time after its ref_clk edge and on an
even tick, and the first after each reset at local time 2. Both runs
passed all 23 checks, with the range at 72.036 and 87.962 ns and the
sample clock 2.240 and 3.360 ns after ref_clk. The script also builds a
copy of the sample clock cell with no delay, and passes only if the early
end is then tagged one conversion early. It was, with 6 of 23 checks
failed.

``tb/unit/capture`` is run by its own script (ADC lane capture, section
"Verification") and is not included.


Rules common to every bench
---------------------------

proc_clk runs with an 8 ns period and link_clk with 7.96 ns, so the two are
asynchronous as on the board. Every stream input is offered with random gaps,
and once valid is raised it stays high until the word is taken. Every stream
output has its ready dropped at random, in single cycles and in bursts of 4 to
40 cycles, and ready is held low while the unit is in reset.

Each reset is applied alone and in mid-traffic, for 6 to 10 cycles. While it
is asserted the bench keeps offering input, and a word taken by a port during
its reset counts as a violation. The first input after a reset is offered in
the first cycle after the reset ends. Words and events that were inside the
unit at the reset may be lost, so outputs before a reset are compared as a
prefix of the expected list.

The preparation, network, energy and frame benches end with a reset sweep.
The bench offers one input in the first cycle after a reset and asserts the
next reset k cycles later, for k from 0 to 7, so that a reset meets every
phase of one transfer. The rule above applies in every step.


Front end
---------

The bench drives ``block_frontend`` with the sample stream of one block, one
sample per call with a gap of 1 to 8 idle cycles. A sample therefore never
follows another in the next cycle, which matches one vector per 50 MHz ADC
clock. The driver runs the bench once for block A and once for block B.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stimulus
     - Checks
   * - 1
     - whole stream, first sample in the first cycle after proc_rst
     - every event (tag, back, fit clamped, ``E``, ``I[0]`` to ``I[15]``),
       every ``trigger_tag``, totals of ``count_trigger``, ``count_pileup``,
       ``count_drop_reset`` and ``fate_pop``, and the final ``newest_tag``
   * - 2
     - proc_rst three samples into an event in the middle, with samples
       offered during the reset, then the rest of the stream
     - the same checks after the reset against the model run on the rest of
       the stream
   * - 3
     - capture_ready low six samples into an earlier event, 20 samples lost
     - exactly one ``count_drop_reset``, every event that ended before,
       then the same checks against the model run from the first sample
       after capture returns
   * - 4
     - acquisition off, whole stream
     - no trigger and no event

In every pass ``newest_tag`` must never be ahead of the last sample delivered
since reset while ``newest_valid`` is set.


Preparation
-----------

The bench drives ``block_prepare`` as the front end and the energy stage would.
For each event it pushes the trigger tag together with the matching
``newest_tag``, then offers the event. At random it pushes a piled-up trigger
between two events and removes it from the tail with ``fate_pop_frontend``.
Each event taken by the array is popped with ``fate_pop_record`` 0 to 300
cycles later. Early in the overload burst the array side stops taking events
for 6,000 cycles, so the queue fills and ``event_ready`` holds the events back.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stimulus
     - Checks
   * - 1
     - every event of the vectors
     - activations ``n[0]`` to ``n[15]`` and side of every admitted event in
       order, the reason of every coarse and queue drop in order, their totals
   * - 2
     - proc_rst 30 events after the stall begins, with the queue full, then
       the rest
     - the same after the reset, against decisions computed with an empty
       admission schedule
   * - idle
     - capture delivering, then capture down
     - watermark equal to ``newest + 2 - 6``, then to
       ``local time - FRONT_END_LATENCY - 6`` with the parameter at 64

In every cycle out of reset the watermark must not exceed the oldest tag in
flight less 6, nor ``newest_tag + 2 - 6`` while capture delivers, and must not
decrease. The virtual start times in the decisions file are not visible at
the ports and are not compared.


Network array
-------------

The bench loads both weight sets through the link_clk write port, the first
word in the first link cycle after link_rst, and sets ``layer_shifts`` from
the vectors. Each event carries a side word made from its index, which must
come back unchanged.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stimulus
     - Checks
   * - 1
     - all events with their own set, each offered at least D + 52 cycles
       (260) after the last one was taken, ``active_set`` switched when the
       event is offered
     - x, y, depth, score, set and side of every event
   * - 2
     - set 0 events back to back with a 2,000-cycle output stall, while set 1
       is overwritten in seven words, reloaded in full and the link side is
       reset
     - every result, and ``set_in_use[1]`` low in every cycle
   * - 3
     - set 1 events back to back, proc_rst with an event offered through the
       reset
     - every result, ``set_in_use`` zero in the first cycle after the reset
   * - 4
     - pass 1 again with the layer 1 shift of set 0 and the layer 3 shift of
       set 1 cleared
     - every result against the layer arithmetic with a rounding term of 0

The link reset case writes a wrong value to the set 1 bias of output x,
waits eight link cycles so that it lands, then holds link_rst for ten cycles
while offering a write to the bias of output y in every cycle. In the first
cycle after the reset it writes the correct value back. Pass 3 fails if the
stray write lands or the repair is lost.

The pass 1 spacing lets every event enter layer 1 before the set changes, so
the bench knows the set that each event must carry. Pass 4 uses values that
the driver computes from the design document arithmetic, because the model
accepts shifts of 1 to 15 only.


Energy correction and record
----------------------------

The bench loads the correction map through the link_clk write port, the first
cell in the first link cycle after link_rst, and sets the fine window and
``BLOCK`` from the vectors. Before it offers an event it admits the event's
integrals on the admission port, and one admission in four is a refused one
with random integrals, which must not enter the integrals FIFO. An event is
offered 28 cycles after its admission at the earliest. ``calibration`` is
set to each event's mode as the event is taken.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stimulus
     - Checks
   * - 1
     - every event with its own offset and unsynchronized flag, changed only
       while the unit holds no event
     - every record word (the kind and 64 bytes) and merge key in order,
       totals of ``count_record``, ``count_drop_fine`` and ``fate_pop``
   * - 2
     - events back to back with one offset and the flag set, proc_rst with an
       event offered through the reset, while the whole map is rewritten and
       the link side is reset
     - every record in order
   * - 3
     - every event back to back
     - every record and the totals

The link reset case is the one of the network bench, on map cell 0 (the
crafted events) and the cell of the first random event. Pass 2 leaves out the
events on these two cells. After every proc_rst the bench admits the
integrals of every event still waiting to be offered again, because the
reset empties the FIFO. The reset sweep admits the integrals of each event in
the first cycle after the reset and asserts the next reset k + 1 cycles
after the event is taken.


Merge
-----

The bench applies the lines of the merge vectors in order, with 0 to 3 cycles
between lines once the first record is in. A record line enters the record
FIFO of its block, which the bench presents to the merge, and a watermark
line sets that block's watermark.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stimulus
     - Checks
   * - 1
     - all lines, the first record in the first cycle after reset
     - every released record in order, and no drop
   * - 2, 3
     - proc_rst in the middle of the lines with records offered, then all
       lines again from the first cycle after the reset
     - records before the reset as a prefix, then every record
   * - drop
     - ``outbound_full`` high and ``out_ready`` low, one record of each block
       released by the other block's watermark
     - one ``count_drop_output`` for each block

``out_open`` is tied high.


Record frames
-------------

The bench joins ``frame_assembler`` to ``mac_tx`` and decodes ``txd`` while
``tx_en`` is high. Records arrive at the cycles of the vectors plus 0 to 8
cycles. The link has no ready, so the bench stalls the output with PAUSE
loads of 0 to 10 quanta at random, about one in 500 cycles.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stimulus
     - Checks
   * - 1
     - all records
     - every frame byte from the destination address to the FCS, after seven
       preamble bytes and the SFD, with ``tx_er`` low
   * - 2
     - all records again until link_rst cuts the third frame on the wire,
       with a record offered
     - frames before the reset, with the running count moved on by the
       records of pass 1, and ``tx_en`` low from the first reset edge
   * - 3
     - all records, the first in the first cycle after the reset
     - every frame, with the running count of the first frame taken from the
       wire and the expected FCS computed again by the bench

The records are the record bursts and trickle of before, then calibration
records alone, in a burst of 23 and 24, and in bursts that change kind twice
without a gap, so that a kind change closes the open frame in both
directions.

A frame must start at least 12 cycles after the last one ended and at least
``64 q - 2`` cycles after a pause of ``q`` quanta took effect, which is at
the end of the frame in progress or at the load when the link is idle. The
bench allows two cycles for the output register. How much later than that a
frame starts is not checked.


Histograms
----------

The bench joins ``mode_registers`` to one ``histogram`` per block and works
on the registers through the extension handshake. Only block B is fed. It
feeds the energies and positions of the vectors with gaps of 10 to 30
cycles, and reads every bin through the memory window.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stimulus
     - Checks
   * - reset values
     - reads and writes after the power-up clear
     - SNAPSHOT_DIVIDER, HISTOGRAM_CONTROL, HISTOGRAM_SHIFT, SNAPSHOTS,
       SNAPSHOT_DROPS, status 2 for writes to RO registers and the window,
       a gap in the window and offset 0x1D, a 16-bit divider in proc_clk
   * - 1
     - one bin preloaded to 2**32 - 2 through the hierarchy, all energies and
       positions with a read during counting
     - all 1,024 bins of both histograms of block B at shift 7, the
       saturated bin, and block A at zero
   * - 2
     - shift 3 and a clear, then all energies and positions again
     - every bin zero after the clear, then every bin of both
   * - 3
     - counting off, all energies again
     - every energy bin unchanged
   * - resets
     - proc_rst, then link_rst
     - status 3 for a window read and a clear during proc_rst, the settings
       readable, the first read after the reset ends and then every bin kept,
       the settings kept by link_rst

Snapshots
---------

The bench runs ``block_frontend`` and ``snapshot_capture`` for both blocks
on the front-end sample streams, with samples 2 and 3 cycles apart, and one
``snapshot_source`` behind them. The model gives the block triggers and the
32 samples around each, with the front end run again from the first sample
after a capture or proc_clk reset. The receiver takes the bytes with random stalls,
splits them into frames at ``snapshot_last`` and finds each snapshot's
trigger from its timestamp.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - every due trigger free
     - the smallest divider (12 for the curated vectors) whose snapshots are
       at least 1,000 samples apart, ready high except for stalls, block A's
       capture down for 20 samples from 10 samples after the trigger of its
       first snapshot
     - the snapshots due by the model's rule and no others, the first of
       block A abandoned and the count going on from it, every header field,
       every sample, the numbers from 0, SNAPSHOTS
   * - busy buffer and a cut frame
     - divider 1, ready 60 % of the cycles, link_rst once 300 bytes of a
       frame are in and again in the cycle after the second frame ends,
       proc_rst between two samples at 60 % of the stream with ready low
       from 600 samples before it to 60 after
     - every snapshot at least two triggers after the last (the count
       restarting at the reset), every header field and sample, the cut
       frame sent again with the same number, the snapshot held at the
       reset sent first after it in both blocks, SNAPSHOTS

Planted faults
--------------

``make test-units-faults`` runs the driver with ``--corrupt-each``. It first
runs each bench clean, then plants every fault below in turn and counts it as
caught only when the check named in the table reports more than in the clean
run.

.. list-table::
   :header-rows: 1

   * - Bench
     - Fault
     - Check that must report it
   * - front end
     - one integral, one trigger tag, the trigger total, an event after the
       reset, an event after the capture reset, the reset drop count, the
       events before the capture reset, a trigger with acquisition off, the
       final newest tag, a newest tag ahead of the samples
     - the matching event, tag or total comparison, the newest tag rule
   * - preparation
     - one activation, one drop reason, a decision after the reset, the
       watermark margin, the front-end latency, a watermark that must rise
       every cycle, a guard after reset
     - the admitted event, drop reason and idle watermark comparisons, the
       watermark bound and monotonic rules, the reset rule
   * - network array
     - one position, one score, the side word, one position with cleared shifts, the
       repair write left out, ``set_in_use`` after reset, a guard after reset
     - the result comparison, the ``set_in_use`` comparison, the reset rule
   * - energy
     - one record byte, one score, one merge key, a record turned into a fine drop, one
       streamed record, the repair write left out, a guard after reset
     - the record and total comparisons, the reset rule
   * - merge
     - one record, the drop count, a guard after reset
     - the record and drop comparisons, the reset rule
   * - energy (calibration)
     - one integral of a calibration record, refusals not signalled
     - the record comparison
   * - record frames
     - one frame byte, one integral of the first calibration frame, the
       pause quantum, the reset window, a guard after reset
     - the frame comparison, the pause rule, the ``tx_en`` and reset rules
   * - histogram
     - one energy bin, the saturated bin, one position bin, increments two
       cycles apart
     - the bin comparisons, the RTL assertion on overlapping increments
   * - snapshot
     - one sample of a due snapshot, the divider, the capture reset left
       out, one trigger tag
     - the sample comparison, the due rule, the timestamp search

A guard after reset extends the reset rule over the first cycles after the
reset ends, so that the input the bench offers there counts as a violation.
``--corrupt`` plants the first fault of every bench at once.


What the benches do not check
-----------------------------

* The hidden-layer activations in ``layers.txt``, which are not visible at the
  array ports.
* A weight-set switch while an event waits to enter layer 1.
* A correction map value that changes during traffic. Only rewrites with the
  same values run alongside events, because the lookup at which a change
  applies is not specified.
* ``out_open`` low at the merge and ``buffer_full`` of the frame assembler.
* The restart of the front end when capture returns. The design document
  gives the rule for a front-end reset only, and the bench expects the same
  restart, because the samples after a capture reset do not continue the old
  stream.
* The running count of the first record frame after a link reset, which the
  interface document does not give.
* A proc_clk reset while a snapshot fills, and a link_rst in the very cycle
  in which a snapshot frame ends.
* Saturation of a histogram bin other than the preloaded one, and the
  position histogram at saturation.
