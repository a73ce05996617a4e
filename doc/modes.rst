Calibration mode, snapshots and histograms
==========================================

Three functions sit beside the record path of each block. Calibration mode
adds the sixteen integrals of every event to its record. Snapshot mode keeps
the raw samples of one block trigger in a front-end ring and sends them in a
snapshot frame. Two histograms count the energy of every clean event and the
position of every record. Their registers are served by ``mode_registers`` on
the register extension port. The frames, records and registers that you see
are specified in the interface document, and this document describes how the
units produce them.

.. list-table:: Units
   :header-rows: 1

   * - File
     - Clock
     - Function
   * - ``energy_record.sv``
     - proc_clk
     - integrals FIFO and the calibration record
   * - ``merge.sv``, ``link_engine.sv``, ``frame_assembler.sv``
     - proc_clk, link_clk
     - 513-bit record word, calibration frames
   * - ``histogram.sv``
     - proc_clk
     - energy and position histograms of one block
   * - ``snapshot_capture.sv``
     - proc_clk
     - sample ring and snapshot choice of one block
   * - ``snapshot_source.sv``
     - link_clk
     - snapshot payload of both blocks as a byte stream
   * - ``mode_registers.sv``
     - link_clk
     - block offsets 0x18 to 0x1C, the histogram window, the settings copy


Calibration records
-------------------

The integrals of an event are known in the front end, but its record is
built in the energy stage about 7 us later, after normalization, the network
queue and the array. The integrals travel beside that path in a FIFO inside
``energy_record``, so that neither the queue nor the array carries them.

* Every event that the front end hands to ``block_prepare`` is held for one
  cycle. If it was not refused for the coarse window or by admission
  control, its 16 x 18 bits are written as eight 36-bit words.
* The energy stage takes the head entry for every event that reaches it,
  whether it becomes a record or a fine-window drop, so the FIFO stays in
  step with the admitted section of the tag FIFO.
* The head entry is fetched ahead into a register, and the stage takes an
  event only once its integrals are there. An event reaches the stage at
  least 52 + 4 x 208 cycles after its admission, and the write and fetch
  take 20 cycles, so in the chain this never holds an event back.

The FIFO has 128 entries, the depth of the admitted section of the tag FIFO,
because both hold exactly the events between admission and the energy stage.
At most 70 of them are in ``block_prepare`` (two in the FIFO, three in
normalization, 64 in the queue and one in the output register), which leaves
58 for the array and the energy stage (front end and preparation document,
section "Sizes and margins"). The memory is 1,024 x 36 bits, two EBRs per
block.

CONTROL bit 1 reaches proc_clk with the other settings and is taken by the
energy stage with the offset, in the cycle before the record is built. The
record word from the energy stage to the frame assembler is 513 bits: the
kind in bit 512, then the 64 bytes of a calibration record, or a 24-byte
record followed by zeros. The merge carries the word unchanged, and the two
outbound FIFOs of 16 entries carry 256 and 257 bits of it.

The frame assembler writes 6 or 16 words per record and closes the open
frame when it is full (61 or 23 records), when its flush time is over, or
when the next record is of the other kind. The header word 0 carries type
0x01 or 0x02, and the reader takes the body length from the type and the
record count. A record enters the buffer only when 14 words (24 for a
calibration record) are free in an open frame, or 17 (27) when it starts a
frame, and ``buffer_full`` is raised below 27 free words, so the merge never
waits for a record that cannot enter.

Link load
~~~~~~~~~

At 800,000 records per second with a 5 us flush, frames carry about four
records. Calibration records take 800,000 x 64 x 8 = 409.6 Mb/s, and
200,000 frames of 50 bytes of overhead add 80 Mb/s, so calibration mode
needs about 490 Mb/s, 49 % of the link, against 234 Mb/s without it. The
plan's figure of about 400 Mb/s leaves out the frame overhead. A ring that
drains at the link rate less the live rate then takes 490 / 510 = 0.96 P to
drain after a pause of length P. The outbound buffer of 4,096 words lasts
4,096 / (800,000 x 16 + 200,000 x 3) = 0.31 ms in calibration mode.


Histograms
----------

Each block has one ``histogram`` with two memories of 1,024 x 32 bits, two
EBRs each. The energy histogram counts every event that the front end hands
to ``block_prepare``, which is every event built without pile-up, before the
coarse window. The position histogram counts every record that the energy
stage hands to the merge, with x and y taken from the record word. The bins
are those of the interface document.

An increment takes five cycles: the event or record is registered, the bin
is registered, the EBR is read, its output is registered, and the saturated
sum is written. The input register comes first because the front end, the
normalization and the merge are placed away from the histogram. No bypass
is needed, because two increments of one histogram are never in flight
together. A front-end event is handed over at most once in ten cycles (five
output steps and five decision steps), and the energy stage offers a record
at most once in ten cycles, both far above the five cycles of one
increment. An assertion in each pipeline stops the simulation if an
increment arrives while the last one is in flight, and a planted fault in
the histogram bench shows that it fires.

Reads and clears come from link_clk as a request with its fields held stable
(clear, histogram, bin), synchronized into proc_clk, and are answered with an
acknowledge and a value held stable until the request falls. A read is served
in a cycle in which its histogram has no increment in flight or arriving, so
it returns the count before or after any increment. A clear waits until
neither histogram has an increment in flight, then writes zero into every bin
of both, one per cycle, and drops every increment meanwhile. It takes 1,024
proc_clk cycles. The same sweep runs once when proc_clk first leaves reset
after configuration, so that the counts start at zero in every simulator as
on the device.

``mode_registers`` answers a histogram read with status 3 while proc_clk is
in reset, also when the reset arrives while the read waits. A read takes
about 18 link_clk cycles in the decoder, ``mode_registers`` and the
histogram. In a top-level simulation with block reads of 256 words, a
histogram of 1,024 bins took 187 us to read, about 23 link_clk cycles per
word with the register engine, so reading all four histograms takes about
0.75 ms. That figure was taken before the decoder, the mode registers and
the histogram request each gained a register stage, which add three cycles
to every word.


Snapshots
---------

``snapshot_capture`` registers the same samples as the front end and writes
every sample vector into a ring of 32 vectors in six EBRs (192 bits wide).
It takes the samples through one more register than the front end, because
the front end pushes its block trigger one cycle after stage B. The trigger
sample is then written two cycles before ``trigger_push`` of the front end,
and the next sample at the earliest in that cycle, so the write pointer less
one is the trigger sample at ``trigger_push``.

A down-counter decides which block triggers are due. It is zero after the
enable is set and after proc_rst, it is loaded with SNAPSHOT_DIVIDER when a
snapshot starts, and every other block trigger counts it down. A trigger
starts a snapshot when it is due and the ring is free: no snapshot filling
or held, the acknowledge from link_clk low, and 9 samples written since the
ring was released or capture came up, the trigger sample among them. The
unit then takes the timestamp ``tag - offset`` and the unsynchronized flag,
and after the 23rd sample behind the trigger it stops writing the ring. The
32 entries then hold exactly the samples from 8 before to 23 after the
trigger, starting at the write pointer.

``snapshot_source`` in link_clk serves the held rings of both blocks, the
other block first after each frame. It issues one payload byte per cycle
into a 16-byte queue in front of the registered output: the 24 header bytes
from the held fields, MODULE_ID and the snapshot count of the block, then
two bytes per sample, channel by channel. The held timestamp and flag are
copied into link_clk registers every cycle, which is safe because they are
written at the trigger and do not change until the acknowledge.

The header is built whole in a 24-byte shift register while the source is
idle, from the fields of the block that it will serve next, and every issue
shifts it by one byte. The issue stage therefore takes byte 0 and selects
nothing by the byte index. MODULE_ID and the snapshot count are taken in the
cycle in which the frame starts, so a MODULE_ID write during a frame shows
from the next frame on.

A sample is read from the ring in link_clk inside ``snapshot_capture``,
which is placed with its block. The read is safe because the ring is not
written while it is held. The link band and the block regions are far
apart, so every path between them runs from a register to a register, and
the read takes these link_clk cycles from the issue of a byte:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Place
   * - 1
     - sample and channel address, header byte (``snapshot_source``)
     - link band
   * - 2
     - sample and channel address (``snapshot_capture``)
     - block region
   * - 3
     - EBR read register, addressed by the held start plus the sample
     - block region
   * - 4
     - sample vector of 192 bits from the EBR output
     - block region
   * - 5
     - code of the channel
     - block region
   * - 6
     - codes of both blocks
     - link band
   * - 7
     - payload byte, header or sample
     - link band

A byte therefore reaches the queue seven cycles after its issue, and the
queue of 16 keeps one byte per cycle flowing. The end of the frame is
registered before it acts. One cycle after the last byte has been taken the
source counts the snapshot in SNAPSHOTS and raises the block's acknowledge,
which leaves for the block region through a copy register. proc_clk sees
it, releases the ring and drops the held flag, and the source drops the
acknowledge once it sees the flag fall.

A held snapshot is kept through proc_rst and handed on afterwards. After a
reference loss the snapshot ring is still down then, so the snapshot is
discarded and counted in SNAPSHOT_DROPS. A link_clk
reset cuts the frame in progress, and the source sends the same snapshot
again whole with the same number. The acknowledge of a snapshot that has
been sent whole is not cleared by link_rst, only by the fall of the held
flag, so a reset just after the end of a frame cannot send it twice.

In the top level the byte stream goes to the outbound stage of the link
engine, which writes it to the snapshot ring of the SDRAM and reports a
discarded snapshot with its block (``snapshot_discarded``,
``snapshot_block``), and ``mode_registers`` counts it in SNAPSHOT_DROPS.


Mode registers
--------------

``mode_registers`` is the extension slave for block offsets 0x18 to 0x1C and
for offsets 0xC000 to 0xDFFF of both memory windows. Offsets 0x1D to 0x1F do
not reach it, and the decoder answers them with status 2. Inside the window,
0xC000 to 0xC3FF is the energy histogram and 0xD000 to 0xD3FF the position
histogram. Every other offset and every write to the window reports status
2, and so does a write to SNAPSHOTS or SNAPSHOT_DROPS.

``register_extension`` registers the request and its slave before it passes
the request on, and ``mode_registers`` registers it again with its decoded
block, offset and window. The two stages add two link_clk cycles to every
access of this unit. The histogram request and its
fields are registered once more before they leave for the block regions.

SNAPSHOT_DIVIDER (16 bits), the count enable and HISTOGRAM_SHIFT (4 bits) of
both blocks are registers with power-up values that no reset clears, and
SNAPSHOT_DROPS counts ``snapshot_discarded`` of the outbound stage. The
settings reach proc_clk through their own ``link_config_copy`` of 42 bits,
restarted after a reset of either side. A settings write waits while a copy
is in flight, as in the register file. A write of HISTOGRAM_CONTROL with bit
1 set updates the enable, sends the clear request and answers at once, and
bit 1 reads 1 until proc_clk acknowledges the clear. A histogram read of a
block waits until a clear of that block is done. A proc_clk reset cancels a
read in flight, which then reports status 3, but not a clear. The clear
request stays high through the reset, so the histogram takes it again when
it leaves reset and sweeps every bin from the first, and bit 1 reads 1 until
that sweep is acknowledged. The handshake registers (the requests, the
pending clears and the channel) are cleared at power-up only. A link_clk
reset therefore leaves them in step with proc_clk, and a read after the
reset cannot take the acknowledge of a clear or read that was in flight.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Method
     - Bound
   * - settings, 42 bits
     - link_clk, proc_clk
     - ``link_config_copy``, request and acknowledge, data held stable
     - data must arrive within two proc_clk cycles
   * - histogram request and its fields (13 bits)
     - link_clk, proc_clk
     - level through two stages, fields held while the request is high
     - fields settle before the synchronized request, about two cycles
   * - histogram acknowledge and value (33 bits)
     - proc_clk, link_clk
     - level through two stages, value held while the acknowledge is high
     - the same
   * - snapshot held flag, timestamp, flag
     - proc_clk, link_clk
     - level through two stages, fields written at the trigger, 58 samples before the flag rises, copied every cycle
     - quasi-static
   * - snapshot ring read
     - proc_clk memory and held start, link_clk EBR read port in ``snapshot_capture``
     - EBR read in link_clk of a ring that is not written while held
     - one link_clk cycle from the sample address register to the EBR address, a same-clock path
   * - snapshot acknowledge
     - link_clk, proc_clk
     - level through two stages
     - level
   * - ``proc_rst``
     - proc_clk, link_clk
     - two-stage synchronizer
     - level

The data paths of the settings, the histogram request and answer and the
held snapshot fields are unconstrained in nextpnr. Like the other held-data
crossings they must be bounded in the routed delays by the clock report.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - proc_rst
     - The integrals FIFO empties with the chain. An increment in flight may be lost, and the histograms keep their counts. A read waiting for proc_clk reports status 3. A clear that has been answered stays requested and runs again from the first bin after the reset. A snapshot being filled is abandoned and a held one is kept. The due count restarts. The proc_clk copy of the settings returns to its reset values until the copy arrives.
   * - link_rst
     - Registers and counts of ``mode_registers`` are kept. The histogram handshake has no link_clk reset, so a clear or read in flight ends in step with proc_clk. A read loses its answer with its bus operation, a clear runs to its end, and bit 1 reads 1 and the next request waits until it is done. A snapshot frame in progress is cut and sent again, and a snapshot already sent whole keeps its acknowledge.
   * - capture reset
     - A snapshot being filled is abandoned, and the ring needs 9 new samples before the next one.


Resources and latency
---------------------

A Yosys synthesis of the whole design (``make synth``) was run on the
working tree just before commit 5bfc395, with every unit of this document
joined in the top level but the histogram read select not yet registered,
and set against the same synthesis of the main line at 77ea98b. The
snapshot stream was not yet connected to a snapshot ring, so Yosys removed
the snapshot ring and source. Their figures, like those of each unit, come
from ``synth_ecp5 -nowidelut`` of the unit alone.

.. list-table:: Whole design
   :header-rows: 1

   * - Cells
     - Parent
     - With these units
     - Added
   * - LUT4
     - 20,575
     - 22,748
     - 2,173
   * - CCU2C
     - 6,174
     - 6,340
     - 166
   * - TRELLIS_FF
     - 39,125
     - 44,022
     - 4,897
   * - DP16KD
     - 62
     - 74
     - 12: 2 x 2 integrals FIFO, 2 x 4 histograms
   * - TRELLIS_DPR16X4
     - 838
     - 919
     - 81: the wider outbound FIFOs

Most of the added flip-flops hold the wider record word (the energy stage
output, the merge heads and output, the stage in front of the outbound FIFOs
and the input register of the frame assembler, 321 more bits each) and the
three 288-bit integral registers of each energy stage.

.. list-table:: Each unit alone
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DPR16X4
     - DP16KD
   * - ``histogram`` (one block)
     - 420
     - 65
     - 314
     - 0
     - 4
   * - ``snapshot_capture`` (one block)
     - 374
     - 45
     - 283
     - 96
     - 0
   * - ``snapshot_source``
     - 304
     - 26
     - 157
     - 2
     - 0
   * - ``mode_registers``
     - 307
     - 16
     - 227
     - 0
     - 0

Each of these units was also placed and routed alone (``make ooc
UNIT=<unit> FREQ=167``, nextpnr-ecp5 with the static placer, seed 1), with
every clock at 167 MHz, a third above the 125 MHz of the design. Only seed 1
was run, and the units were not placed and routed inside the whole design.

.. list-table:: Out of context at 167 MHz, seed 1
   :header-rows: 1

   * - Unit
     - proc_clk Fmax
     - link_clk Fmax
   * - ``histogram``
     - 189.8 MHz
     -
   * - ``snapshot_capture``
     - 178.3 MHz
     -
   * - ``snapshot_source``
     -
     - 192.5 MHz
   * - ``mode_registers``
     - 498.5 MHz
     - 262.9 MHz
   * - ``energy_record``, with the integrals FIFO
     - 195.9 MHz
     - 186.7 MHz
   * - ``frame_assembler``, with calibration frames
     -
     - 176.3 MHz

``energy_record`` alone now uses 3 EBRs (one for the map, two for the
integrals), 409 LUT4, 152 CCU2C and 1,777 flip-flops, against 670 LUT4 and
carry cells and 559 flip-flops before. Its first run reached 181.8 MHz, with
the same collision logic on the integrals memory as described below, which
``no_rw_check`` removed, because the write slot is never the head being read
except in a full FIFO, which an assertion reports.

The first run of ``histogram`` reached 155.9 MHz. Its worst path ran from
the EBR output (4.26 ns clock to output) through the collision logic that
Yosys adds to a memory read and written in one cycle, and through the
select between the two histograms, into the read value register. The read
of a bin being written is never used (an increment and a read of one
histogram never share a cycle), so the memory carries ``no_rw_check``, and
both EBR outputs are registered before the select. The two crossings of
``mode_registers`` route in 1.12 ns and 0.94 ns. The asynchronous ring read
of ``snapshot_capture`` is an input of the unit alone and was not timed
as the link_clk path that it is in the design.

Calibration mode adds no latency to a record before the outbound buffer. A
calibration record takes 16 cycles instead of 6 to enter it, and a frame of
23 calibration records is 1,522 bytes on the wire including preamble and
gap (12.2 us), below the largest response of 1,538 bytes. The latency budget
of the design document therefore holds in calibration mode as well.


Verification
------------

The vector benches of the unit test document run these units against the
model:

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
   * - energy
     - every record and calibration record byte, with integrals over the
       whole 18-bit range, the mode switching in runs, and one admission in
       four refused, through three passes, resets of both sides and a reset
       sweep
   * - frames
     - calibration frames of 1, 23 and 24 records, a mode change inside a
       burst in both directions, and every frame byte
   * - histogram
     - every bin of both histograms of block B after counting, after a clear
       with a new shift, with counting off, after proc_rst, a saturated bin,
       the register reset values, bad addresses and accesses, status 3 in
       proc_rst and settings kept by link_rst
   * - snapshot
     - both front ends and snapshot rings on the model streams and one
       source: the due triggers, every sample, timestamp, flag and number
       of every snapshot and SNAPSHOTS, once with every due trigger finding
       the ring free and a snapshot abandoned by a capture reset, and once
       with a busy ring, output stalls, a frame cut by link_rst and a held
       snapshot kept through proc_rst

Run ``tb/unit/vectors/run.py --only energy frames histogram snapshot`` to run
them, and add ``--corrupt-each`` to plant their faults. At commit db0a907
they passed with 151, 52, 8,223 and 16 compared items, and all 21 of their
planted faults (energy 8, frames 5, histogram 4, snapshot 4) were caught.
The snapshot bench passed again, with its four faults caught, after the
acknowledge change described under "Snapshots".

The top-level testbench has a ``calibration`` case, which checks every
record and its integrals against the model (testbench document).

The top-level cases ``snapshot`` and ``histograms`` of ``make
test-top-units`` (top-level case document) ran at commit db0a907 and passed.
In ``snapshot`` (CONTROL 5, SNAPSHOT_DIVIDER 24, 300 us of stream) 9 and 8
snapshots of blocks A and B were taken, none was discarded, and every frame
had the right header, trigger, samples and number, 25 block triggers after
the one before. In ``histograms`` all four histograms read in a quiet gap of
the stream equalled the model's, read zero after a clear, and stayed zero
with counting off through the rest of the stream (36 checks, 665 s). The
``snapshot`` case passed again, with the same figures, on the RTL of commit
b4f74d9.

An earlier run of the snapshot case with an older model of the SDRAM board
path, and a monitor on the byte stream into the outbound stage, showed every
snapshot entering the outbound stage whole and correct while the frames read
back from the ring were malformed. The case passes with the present model.

Not verified: a proc_clk reset while a snapshot fills, saturation beyond one
preloaded bin, and a link reset in the very cycle in which a frame ends (the
snapshot bench resets the link side in the cycle after the end of its second
frame and sees no repeat).
