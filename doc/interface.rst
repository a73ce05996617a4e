Interface of the event-processing image
=======================================

You talk to the module over one Gigabit Ethernet link. It sends event records
in frames of its own EtherType, and it answers register requests that you send
to it on the same link. This document gives every frame, record and register
that you see, and the rules that apply when requests meet on one address or
resource. The arithmetic behind the record fields is in the design document,
section "Processing arithmetic".

All multi-byte fields are big-endian. Byte 0 of a field is sent first.


Frames
------

Every frame that the module sends or accepts has the Ethernet header below,
followed by the payload and the FCS. The module pads short payloads with zeros
to the 46-byte minimum.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0-5
     - Destination address
     - DEST_MAC for record and snapshot frames, the request's source address for responses
   * - 6-11
     - Source address
     - SOURCE_MAC
   * - 12-13
     - EtherType
     - 0x88B5

The first four payload bytes are common to every frame type.

.. list-table::
   :header-rows: 1

   * - Payload byte
     - Field
   * - 0
     - Frame type: 0x01 records, 0x02 calibration records, 0x03 snapshot, 0x10 register response, 0x20 register request
   * - 1
     - Version, 0x01
   * - 2-3
     - MODULE_ID

Record frames
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Payload byte
     - Field
   * - 4-7
     - Running record count: records sent in all earlier record frames, modulo 2**32
   * - 8-9
     - Number of records in this frame, 1 to 61
   * - 10-11
     - Reserved, 0
   * - 12 onwards
     - Records, 24 bytes each

Calibration mode (CONTROL bit 1) sends calibration record frames (type 0x02)
instead. They have the same header and the same running count, hold 1 to 23
calibration records of 64 bytes, and follow the same flush rule. A frame
holds records of one kind only, so a mode change closes the open frame. The
mode is taken per event when its record is built, so records of events that
were in the chain at the change can still arrive in the old kind.

A frame leaves when it holds 61 records, or when its oldest record has waited
FLUSH_TIME link_clk cycles (default 625, 5 us) in the frame assembler. The
largest record frame is 1,514 bytes on the wire including preamble and
inter-frame gap, or 12.1 us. The largest frame of any type (a register
response with a 1,500-byte payload) is 1,538 bytes, or 12.3 us. Because the running count covers every record frame, you
find frames lost on the wire from a gap between the count of one frame plus
its number of records and the count of the next. A link_clk reset restarts
the count at 0, so a count of 0 after a link outage is not a gap.

A record or snapshot frame counts as sent, in the running count, RECORDS,
FRAMES_SENT and SNAPSHOT_FRAMES, once the last byte of its FCS has gone to
the RGMII output cells. A frame that a link_clk reset or a stop of the PHY
clock cuts off before then, also in its padding or FCS, is not counted as
sent, and the records of a record frame cut off in this way are counted in
DROPS_OUTPUT.

The module reads no link status from the PHY, because MDC is held low. While
the PHY has no link, for example with the cable out or during
auto-negotiation, the module goes on sending record frames as long as the
PHY clock runs, and the PHY discards them. Records lost this way are counted
in no register. They show only as the gap in the running record count
between the last frame that you received before the link went down and the
first one after it.

Record
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Format
   * - 0-7
     - Timestamp
     - signed 64 bits in 1/1024 of a 10 ns tick, ``((tag - offset) mod 2**48) * 1024 - back``
   * - 8-10
     - Energy
     - unsigned 24 bits, corrected energy ``Ec``
   * - 11
     - Flags
     - bit 0 block B, bit 1 weight set, bit 2 unsynchronized, bit 3 fit clamped, bits 7-4 zero
   * - 12-13
     - x
     - signed 16 bits, 1/128 mm
   * - 14-15
     - y
     - signed 16 bits, 1/128 mm
   * - 16-17
     - Depth of interaction
     - signed 16 bits, 1/128 mm
   * - 18-19
     - Scatter score
     - signed 16 bits, 1/128 mm, the fourth network output (doc/network.rst, section "Scatter score")
   * - 20
     - Reserved
     - 0
   * - 21-23
     - Raw energy
     - unsigned 24 bits, ``max(E, 0)``

Records in the stream are in timestamp order across both blocks, with ties
going to block A. While the unsynchronized flag is set, the timestamp is not
valid.

Calibration record
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Format
   * - 0-23
     - Record
     - as above
   * - 24-63
     - Integrals
     - sixteen signed 20-bit integrals ``I[c]`` packed without gaps, channel 0 first, most significant bit first. Channels 0 to 7 are the rows and 8 to 15 the columns, as in the event builder

Snapshot frames
~~~~~~~~~~~~~~~

With snapshot enable (CONTROL bit 2) set, a block takes a snapshot of one
block trigger in every SNAPSHOT_DIVIDER + 1, counted over the triggers of
that block since the enable was set, and only while the previous snapshot of
the block has left its front-end buffer. A trigger that finds the buffer
busy is not counted as a skipped snapshot, and the next trigger that finds
it free and is due takes its place. A snapshot holds the raw samples of all
sixteen channels from 8 samples before the trigger sample to 23 samples
after it. Snapshots go through the SDRAM snapshot ring and leave after
record frames at frame boundaries.

The following rules settle the details.

* Only block triggers count, not pile-up triggers. The first block trigger
  after the enable is set, or after a proc_clk reset, is due. After a
  snapshot, the next block trigger due is SNAPSHOT_DIVIDER + 1 triggers
  later. A due trigger that finds the buffer busy leaves the following
  trigger due.
* The buffer is busy from the trigger of a snapshot until the snapshot has
  been handed on whole and 8 new samples have arrived, and it is also busy
  until 8 samples have arrived after capture came up. A trigger sample
  therefore always has its 8 earlier samples from the same stream.
* A capture reset abandons a snapshot that is still being filled. A
  proc_clk reset also abandons it, but keeps a complete snapshot that waits
  in the buffer, and that snapshot is handed on. After a reference loss the
  snapshot ring is down by then, so the snapshot is discarded and counted
  in SNAPSHOT_DROPS.
* The timestamp and the unsynchronized flag are those in force at the
  trigger.
* The snapshot number counts the snapshots of the block handed on whole
  since power-up, so it equals SNAPSHOTS before this snapshot. A snapshot
  that the buffer is handing on at a link_clk reset is handed on again
  whole with the same number.

.. list-table::
   :header-rows: 1

   * - Payload byte
     - Field
   * - 4-5
     - Block, 0 for A and 1 for B
   * - 6-7
     - Samples per channel, 32
   * - 8-15
     - Timestamp of the trigger sample, signed 64 bits in ticks, ``tag - offset``
   * - 16
     - Flags, bit 2 unsynchronized, other bits zero
   * - 17-19
     - Reserved, 0
   * - 20-23
     - Snapshot number of the block, modulo 2**32
   * - 24 onwards
     - 16 x 32 samples, 2 bytes each, channel 0 first and oldest sample first, 12-bit code in bits 11-0

A snapshot that finds the snapshot ring full or down is discarded and
counted in SNAPSHOT_DROPS of its block, and so is a snapshot that a
reference loss cuts off while it is written into the ring. A discarded
snapshot has been handed on, so it keeps its number and counts in
SNAPSHOTS. The numbers of the frames that you receive from a block
therefore skip one for each discarded snapshot. Snapshots that are already
in the ring at a reference loss or a link_clk reset are lost without a
count. Apart from those two losses, SNAPSHOTS equals the snapshot frames
received plus SNAPSHOT_DROPS.
Snapshots do not enter the running record count or the trigger identity.

PAUSE
~~~~~

The module honours IEEE 802.3 PAUSE frames (destination 01-80-C2-00-00-01,
EtherType 0x8808, opcode 0x0001). A pause of ``q`` quanta stops transmission
for ``q * 64`` link_clk cycles after the frame in progress. A new PAUSE frame
restarts the count, and ``q = 0`` resumes at once.

While the link is not paused and the record ring is empty, every record
leaves within 100 us of its timestamp, counted to the end of its frame on
the wire. Frames closed during a pause wait in the record ring and leave in
time order after it, so a record born less than 100 us before a pause
begins, or later but before the ring is empty again (STATUS bit 8 clear),
can be later than that. The ring drains at the link rate less the live
rate, in about 0.3 P after a pause of length P at 800,000 records per
second. The 100 us bound applies again to
every record born once the ring is empty.

A register request is still executed while the link is paused, and its
response waits for the end of the pause (section "Outcome when requests
meet").


Synchronization
---------------

Every record carries a timestamp ``tag - offset`` in ticks of the 100 MHz
reference, where the tag is the module's local time. Local time counts from
the moment the reference returns and never stops or jumps while it is
present. The offset is set in one of two ways.

* A zeroing pulse on the sync input sets the offset so that the timestamp
  reads 0 on the tick of its rising edge, and clears the unsynchronized
  flag.
* A global-time write (RESYNC) pairs a numbered marker with its global time.
  The offset becomes the local time of that marker less the global time, and
  the unsynchronized flag is cleared at once.

While synchronized, every marker must arrive with a timestamp that is a
multiple of SYNC_PERIOD, within one tick. A marker outside that, or no marker
within SYNC_PERIOD + 2 ticks of the expected one, sets the unsynchronized
flag and counts in SYNC_ERRORS. Invalid pulses count in SYNC_ERRORS and are
otherwise ignored. While unsynchronized, every record and snapshot carries
the unsynchronized flag and its timestamp is not valid, but records keep
flowing in time order, because the merge uses local time. A record whose
trigger came less than 100 us before the flag was set or cleared may carry
either state, and every record of a later trigger carries the new one.

Markers are numbered from 1 after the reference returns. Only pulses of
marker width are numbered, not the zeroing pulse or invalid pulses. To
rejoin without a zeroing pulse:

1. Read MARKER_NUMBER. The read latches the local time of that marker in
   MARKER_TIME_HIGH and MARKER_TIME_LOW.
2. Read MARKER_TIME_HIGH, MARKER_TIME_LOW and REFERENCE_LOSSES.
3. Work out the global time of that marker and write the four RESYNC words
   in one block write.

The write is refused with status 2 if its marker number is not the latched
one, with status 4 if REFERENCE_LOSSES has changed since the reading, and
with status 3 while the reference is lost. A reference loss restarts local
time and the marker numbers, sets the unsynchronized flag, and increments
REFERENCE_LOSSES.

Marker check
~~~~~~~~~~~~

A pulse is dated by the tick of its first high sample and classified by its
width when it ends (2 to 7 ticks a marker, 12 to 20 a zeroing pulse, any
other width invalid). The module expects markers at whole periods after the
last zeroing pulse or after the marker named in the last accepted RESYNC.
Because the backplane sends its markers at multiples of SYNC_PERIOD in
global time, this is the rule above, provided that the global time you write
is a multiple of SYNC_PERIOD.

.. list-table::
   :header-rows: 1

   * - Case, while synchronized
     - Outcome
   * - A marker that starts within one tick of the expected tick
     - The next marker is expected one period after the expected tick, not after the marker.
   * - A marker that starts elsewhere, including two ticks late
     - Misplaced: flag set, SYNC_STATUS bit 1, one count in SYNC_ERRORS.
   * - No pulse starts by two ticks after the expected tick, or the pulse that starts within one tick of it is invalid
     - Missing: flag set, SYNC_STATUS bit 2, one count in SYNC_ERRORS. A pulse that is still high then is classified first, for up to 36 ticks after the expected tick.
   * - An invalid pulse, synchronized or not
     - One count in SYNC_ERRORS. An invalid pulse in the marker window counts a second time as the missing marker.
   * - A zeroing pulse
     - Offset, flag and expected marker are set again.

Every marker is numbered and its start kept for MARKER_NUMBER, whether it is
checked or not. Once the flag is set, markers are not checked until a
zeroing pulse or a RESYNC. After either, the module skips every expected
marker whose window has already begun, so a RESYNC may name a marker of any
age. A SYNC_PERIOD write takes effect after the marker that is expected at
the time of the write.

The RESYNC words must arrive in order as single writes to 0x0034, 0x0035,
0x0036 and 0x0037, which is what a block write of four words issues. The
first three are collected with status 0. A write to 0x0035-0x0037 out of this
order, or any other access to 0x0030-0x003A between them, gets status 2,
drops the collected words and changes nothing else. A new write to 0x0034 is
the exception, because it starts the collection again with status 0.
Accesses to other addresses may come between the words. The fourth word is answered once ref_clk has taken
the new offset, and it is checked in this order: status 3 while the
reference is lost or the ref_clk domain is in reset, status 4 when the loss
count written or the one at the MARKER_NUMBER read differs from
REFERENCE_LOSSES, status 2 when the marker number differs from the latched
one or is 0. A RESYNC that meets a reference loss before ref_clk takes it is
refused with status 3. A RESYNC that reaches ref_clk in the cycle of a
zeroing pulse is carried out in the next cycle, so the RESYNC decides.

While the reference is lost or the ref_clk domain is in reset, reads of
MARKER_NUMBER, SYNC_STATUS and SYNC_ERRORS get status 3. MARKER_TIME_HIGH,
MARKER_TIME_LOW, REFERENCE_LOSSES and SYNC_PERIOD always answer.
REFERENCE_LOSSES counts every restart of local time after power-up, which is
a loss of the reference seen by the clock monitor or an unlock of the main
PLL. The loss is counted when the clock monitor sees it, so a read while the
reference is still lost already includes it. MARKER_NUMBER and SYNC_ERRORS
restart at 0 with local time, and SYNC_STATUS at 1 (unsynchronized).
A link_clk reset clears the latched marker and drops collected RESYNC
words, so a RESYNC with a reading from before the reset is refused, with
status 4 if REFERENCE_LOSSES is not 0 and status 2 otherwise. Read
MARKER_NUMBER again after a link_clk reset. SYNC_PERIOD and
REFERENCE_LOSSES are cleared at power-up only. A reference loss keeps the
latched marker, and a MARKER_NUMBER read refused with status 3 latches
nothing, so MARKER_TIME_HIGH and MARKER_TIME_LOW read the last accepted
reading throughout the loss. A MARKER_NUMBER read returns the last marker
that has reached link_clk, a few cycles after the marker ends, and latches
the time of that same marker, also when another marker arrives during the
read. While the reference is lost, STATUS reads bit
4 set and bits 0, 2, 3, 6, 7 and 8 clear (0x012 with the link PLL locked
and the link not paused).

A record takes the offset and flag that reach proc_clk when its energy stage
builds it, a few ticks after ref_clk changed them. A record built just after
a change of offset or flag can therefore be older than the change.

Clock monitors
~~~~~~~~~~~~~~

The module watches the reference, proc_clk, link_clk, rx_clk and both ADC
bit clocks from its own on-chip oscillator. A clock counts as lost when it
has not toggled for 64 oscillator cycles (about 1 us), and as present again
after 4,096 cycles of toggling (about 66 us). CLOCKS shows the present
clocks, and CLOCK_LOSSES counts every loss.

Each clock is divided by 8 in its own domain, so CLOCK_COUNT reads about
3,300 for the reference, 4,130 for a 125 MHz clock and 9,910 for a 300 MHz
bit clock with the oscillator at its nominal 62 MHz. The oscillator is not
trimmed, so these figures move with it. The edges are counted in fixed
windows of 16,384 oscillator cycles (about 264 us), and CLOCK_COUNT shows the
last complete window. A read therefore reflects a window that ended up to
one window before it, and a change of a clock, such as an outage, shows in
the counts until two windows (about 530 us) after it. The reference and the
ADC bit clocks are watched at their pins. A lost reference stops the main
PLL, so proc_clk is lost with it and CLOCK_LOSSES counts two. It also stops
both ADC sample clocks. An ADC that stops its bit clock with its sample
clock, as the ADC model of the testbench does, then loses that bit clock as
well, and each such loss counts too, so CLOCK_LOSSES counts four with two
such ADCs. A domain is held from the loss
of its clock until the clock is present again. A clock that has not yet been
present since power-up holds nothing, because the power-on count and the PLL
locks hold the domains then.

.. list-table::
   :header-rows: 1

   * - Clock lost
     - Effect until it is present again
   * - reference
     - ref_clk and proc_clk domains held in reset: no records, register reads and writes that need proc_clk report status 3, REFERENCE_LOSSES counts one, the record ring is emptied into DROPS_OUTPUT
   * - proc_clk
     - proc_clk domain held in reset, as above without the ring
   * - link_clk (PHY clock)
     - link_clk domain held in reset, so nothing is sent or answered. Settings, the active sets and the counters are kept, because a link_clk reset clears them only at power-up, and proc_clk keeps its counts until link_clk returns. The sequence restarts at 0, as after any link_clk reset. Records that reach the link side meanwhile are counted in DROPS_OUTPUT
   * - rx_clk
     - receive side held in reset, so requests and PAUSE frames are not seen, and they are not counted in REQUESTS_RECEIVED, FRAMES_BAD or PAUSES_RECEIVED
   * - ADC bit clock
     - the block's capture is held in reset and its lanes are trained again when the clock returns. Triggers lost meanwhile are none, and the watermark keeps advancing

An ADC bit clock loss cuts off the event that the front end is integrating,
if there is one, and that event is counted in DROPS_RESET. A loss therefore
adds at most one count to DROPS_RESET of its block and none to its other
drop counters. The other block's records still leave within 100 us, and the
block itself sends no record of a trigger after the clock stopped until its
STATUS aligned bit is set again.

A reset of the proc_clk domain alone, for a lost proc_clk or after a
reference loss, also resets the proc_clk side of both captures, so both
train their lanes again once it ends. Neither block sends records until
STATUS bits 2 and 3 are set again, about 3.2 ms after the reset ends with
the image's default training of 64 words per tap and 256 words after each
ADC register write ("Clocks and resets", section "Reset of one domain
alone"). With the short training of the top-level testbench (16 words per
tap and 64 after each write) the outage is about 1.1 ms.

ADC sample clocks
~~~~~~~~~~~~~~~~~

Each ADC gets a 50 MHz sample clock derived from the reference. Once a
zeroing pulse or an accepted RESYNC has set the offset, the pin rises a fixed
time after the reference edge at which the timestamp becomes even (3.6 to
5.5 ns with the delay cell in its output). Every conversion then lies on an
even timestamp, with the same phase against the backplane reference after
every relock and on every module. From power-up or a ref_clk reset, also a
reference loss, until the next zeroing pulse or RESYNC, the pin rises on
every even tick of local time instead. That phase is set by the restart of
local time, so it can differ by one tick (10 ns) from one relock to the
next. Losing only the sync keeps the phase.

The pin is high for one tick and low for one tick, so each high and low time
is 10 ns. The ADC is assumed to need at least 9 ns of each (assumed figure),
and no high or low time on the pin is shorter, also around a reset, a relock
or a change of phase. A lost reference stops the pins at the level they had.
From the first edge of ref_clk after the reference returns, or after any
other ref_clk reset, both pins are low until the first rising edge at local
time 2, so the ADCs see no pulse while the main PLL relocks and the time
base restarts.

A zeroing pulse or RESYNC that puts the running clock on odd timestamps
moves it by one tick. The pins then stay low for one more tick, so the ADCs
see one period of 30 ns, and both captures train their lanes again, as after
a CAPTURE_TRAIN write to each block. Neither block sends records until
STATUS bits 2 and 3 are set again, about 3.2 ms with the image's default
training and about 1.1 ms with the short training of the top-level
testbench. The event that a front end is integrating when its capture stops
is counted in DROPS_RESET, and a wrong frame word that an ADC sends before
its capture stops counts one fault in CAPTURE_STATUS. A RESYNC that moves
the phase while the captures still train after a relock starts their
training again. A zeroing pulse or RESYNC that keeps the phase changes
nothing here.

Register protocol
-----------------

You send a request frame with a sequence number and a list of operations. The
module answers every request with exactly one response frame.

Request frame (type 0x20):

.. list-table::
   :header-rows: 1

   * - Payload byte
     - Field
   * - 4-5
     - Sequence number
   * - 6-7
     - Host tag, drawn at random when the host starts
   * - 8
     - Flags, 0
   * - 9
     - Number of operations
   * - 10 onwards
     - Operations

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Operation
     - Request bytes after the code
     - Response bytes after the code and status
   * - 0x01
     - Read
     - address (4)
     - value (4)
   * - 0x02
     - Write
     - address (4), value (4)
     - none
   * - 0x03
     - Block write
     - address (4), count (2), values (4 each)
     - count written (2)
   * - 0x04
     - Block read
     - address (4), count (2)
     - count read (2), values (4 each)
   * - 0x05
     - Commit weight set
     - block mask (1), target sets (1)
     - active sets after the commit (1)

Response frame (type 0x10):

.. list-table::
   :header-rows: 1

   * - Payload byte
     - Field
   * - 4-5
     - Sequence number of the request
   * - 6-7
     - Host tag of the request
   * - 8-9
     - Sequence number that the module expects next
   * - 10
     - Request status: 0 executed, 1 replayed, 2 rejected for its sequence number, 3 malformed
   * - 11
     - Flags, 0
   * - 12
     - Number of operation results
   * - 13 onwards
     - Per operation: code (1), status (1), result bytes

.. list-table:: Operation status
   :header-rows: 1

   * - Value
     - Meaning
   * - 0
     - done
   * - 1
     - busy, not done (for example a write to a weight set that an event still uses)
   * - 2
     - bad address or access
   * - 3
     - the domain behind the address is held in reset
   * - 4
     - stale: the reference was lost again since the value was read

The module executes a request whose sequence number is one past the last one
it accepted, replays the stored response for a repeat of the last number
with the same host tag without executing it again, and rejects any other
request with a response that carries the number it expects. After power-up
and after a link_clk reset it expects number 0, which is reserved for
requests without operations. A rejected request means that the outcome of
your previous request is unknown, because the module may have restarted
after executing it. The full rules, with the host's side and the reasons,
are in the protocol model document, section "Register protocol".

A request is malformed when an operation code is not 0x01 to 0x05, when the
frame ends inside the operation list, or when the results would not fit one
response of 1,500 payload bytes (more than 1,487 result bytes, for example a
block read of more than 370 words). A malformed request is answered with
request status 3 and no results, whatever its number. It executes nothing
and leaves the expected number and the stored response as they were, so its
response carries the number that the module expected before it, and a
repeat of the last executed request is still replayed. A block write or
block read of count 0 makes no access and is answered with status 0 and a
count of 0.

A frame with a bad FCS, shorter than 64 bytes or longer than 1,518 bytes is
not a request. It is counted in FRAMES_BAD, gets no response and does not
count in REQUESTS_RECEIVED. A malformed request has a good FCS, so it counts
in REQUESTS_RECEIVED. These three counts also take every frame that arrives
while link_clk is held in reset, which gets no response.

A commit names, for each block in its mask, the set that becomes active
(bit 0 for block A, bit 1 for block B), so that repeating it is harmless. Its
response is sent once proc_clk uses the new set. A block write to the active
set is refused with status 2, and a write to the other set is refused with
status 1 while proc_clk still uses it or an event in the array carries it.
Every write of a set load must come back with status 0 before you commit the
set.

The layer shifts belong to their set. A write of SHIFTS_SET0 or SHIFTS_SET1
of a block is judged exactly as a weight write to set 0 or set 1 of that
block: status 3 while proc_clk is held in reset, status 2 for the active set,
status 1 while proc_clk still uses the set or an event in the array carries
it, and status 0 otherwise. A refused write leaves the register unchanged.
A written value reaches proc_clk before a later commit can make the set
active, so every event uses the weights, biases and shifts of one set from
its first layer to its last. After power-up set 0 is active in both blocks,
so load a network into set 1, shifts included, and commit it first.

Outcome when requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Block write to a weight set and a commit of that set
     - Requests run one at a time in arrival order. A write after the commit hits the active set and is refused. A write before it is in the weight memory before the commit switches the set, because the commit waits for the write pipeline to empty.
   * - Counter read and a counter increment in the same cycle
     - The read returns the value before or after the increment. The order is free, and no increment is lost.
   * - Correction map write and a lookup of the same cell
     - The write is applied in proc_clk in a cycle without a lookup, so every lookup sees either the old or the new word, never a mix. Which events see the new word is free.
   * - Settings write and events in the chain
     - All settings of a block are copied into proc_clk at once, between two samples. Each setting is used at its own stage of the chain, so an event that is inside the chain at the change can use old values at earlier stages and new values at later ones. An event whose trigger sample is converted after the response to the write has left the module uses the new values of TRIGGER_THRESHOLD to ADMIT_LIMIT and GAIN from its trigger sample on. The baseline and trigger arming that it starts from were tracked over earlier samples, each with the values in force at that sample.
   * - Settings write and a proc_clk reset, also during a reference loss
     - The write is answered with status 0 and kept in link_clk, and proc_clk uses it once it leaves reset. SHIFTS_SET0 and SHIFTS_SET1 are the exception, because they follow the weight set rules and get status 3.
   * - SHIFTS_SET0 or SHIFTS_SET1 write and events in the array
     - The write is refused with status 2 for the active set and with status 1 while an event in the array carries the set or proc_clk still uses it, as a weight write. A refused write changes nothing, so every event uses the shifts of its own set in all four layers.
   * - Two register requests
     - The second is executed once the response to the first has left. Behind a response that cannot leave, for example during a pause, up to six requests wait in arrival order: one in the request buffer and up to five in the receive buffer of 4,096 bytes, as far as they fit. A request that finds no room executes nothing and gets no response, but counts in REQUESTS_RECEIVED.
   * - Register request and a pause
     - A request that arrives while the link is paused is executed if no response is waiting, so its writes take effect during the pause. Its response waits in the module and leaves after the pause, with at most one record frame before it. Later requests wait unexecuted, as for two register requests.
   * - Address write and a frame start
     - DEST_MAC and SOURCE_MAC are taken whole when a frame starts on the wire. A HIGH word write is held and takes effect only with the next write of the LOW word of the same address, which applies both words in one cycle. Every frame therefore carries either the old or the new address, never one old and one new word. Write HIGH before LOW. A LOW write alone applies the HIGH word written last.
   * - Register response and record frames
     - At most one register response is sent between two record frames.
   * - Record frames and a full outbound buffer
     - While the link is not paused and the record ring is empty, a record that finds the buffer full is counted in DROPS_OUTPUT of its block and is not sent. Later records are sent in order when there is room.
   * - Record frames and a pause
     - A frame closed while the link is paused, or while the record ring holds a frame, goes to the record ring, and frames leave the ring in order. A frame that finds the ring full or down is discarded and its records are counted in DROPS_OUTPUT of their blocks. Direct sending resumes only once the ring and every FIFO behind it are empty.
   * - Reference loss with frames in the record ring
     - The SDRAM loses refresh, so the ring is emptied. Every record of the stored frames is counted in DROPS_OUTPUT of its block. A frame that the transmitter has already started is sent whole.
   * - Record frames and an SDRAM that is not ready
     - The ring counts as down from power-up and from every reference loss until the SDRAM is initialized again, about 200 us after the reference returns (STATUS bit 7). A frame that would go to the ring meanwhile, because the link is paused, is discarded as for a full ring.
   * - Snapshot frames and record frames
     - At a frame boundary a waiting record frame or register response goes before a snapshot frame.
   * - Histogram read and an increment of the same bin
     - The read returns the value before or after the increment. The order is free, and no increment is lost.
   * - Histogram clear and events
     - Events during the clear are not counted.
   * - Histogram clear and a read of either block
     - The read waits until the clear is done. In the cleared block it returns zero or a later count.
   * - Histogram clear and a proc_clk reset
     - A clear answered with status 0 is carried out in full. The reset, also a reference loss, stops the sweep, and the clear starts again from the first bin once proc_clk leaves reset, so every bin of both histograms of the block is zero at its end. HISTOGRAM_CONTROL bit 1 reads 1 from the write, through the reset, until that sweep is done, within 9 us after proc_clk leaves reset. A histogram read meanwhile gets status 3 during the reset and waits for the clear after it.
   * - Histogram clear and a link_clk reset
     - A clear answered with status 0 runs to its end. HISTOGRAM_CONTROL bit 1 reads 1 until it is done, also after the reset, and a histogram read after the reset waits until it is done, as any read during a clear. A reset while the write is executed either cancels the clear or lets it run, and in both cases the response is lost.
   * - Mode change and the open frame
     - The open frame is closed when a record of the other kind arrives, and the new record starts a new frame.
   * - Global-time write and a reference loss after the marker reading
     - The write carries the reference-loss count of the reading and is refused with status 4 if the count has changed.
   * - SYNC_PERIOD write between RESYNC words
     - The write gets status 2, drops the collected words and changes nothing else. SYNC_PERIOD keeps its value, and ref_clk keeps checking markers with it.
   * - SYNC_PERIOD write and a reference loss
     - The write is answered with status 0 and kept, and ref_clk takes the value a few cycles after the reference returns.
   * - Commit and a proc_clk reset that starts while it waits
     - The commit is answered at once with status 0. ACTIVE_SETS shows the new sets, and proc_clk uses them once it leaves reset.
   * - CAPTURE_TRAIN and a training in progress
     - The capture starts again from reset and trains from the beginning, so the block sends no records until its lanes are aligned again after the last write.
   * - CAPTURE_TRAIN and a capture held in reset (CAPTURE_STATUS bit 3)
     - The write gets status 0 and adds nothing, because the capture trains its lanes once when it leaves reset. The capture is held in reset for a few microseconds after every training request as well.
   * - CAPTURE_TRAIN and a link_clk reset
     - A write answered with status 0 always starts one training, also when a link_clk reset follows before proc_clk has taken it. proc_clk then takes the training request with the first settings copy after the reset, about ten link_clk cycles after the reset ends. A reset while the write is executed either cancels it or lets it take effect, and in both cases the response is lost. If you repeat the write after such a loss, the lanes may train twice.
   * - RING_PEAK read and a change of RING_FRAMES
     - The read returns the larger of the peak and RING_FRAMES at the read, and the next peak starts from RING_FRAMES at the read, so no count is missed between two reads.

Registers
---------

Addresses are word addresses. Every register is 32 bits, and unused bits read
as zero. Registers marked RO ignore writes and report bad access. A write
keeps the bits of the field that the Meaning column gives and ignores the
others, but WINDOW_LENGTH, HOLDOFF, BASELINE_SHIFT, ADMIT_LIMIT and
SYNC_PERIOD refuse any value outside their range with status 2.

The Reset column gives the value after power-up. Every RW register and every
counter is cleared at power-up only. A link_clk reset keeps them, and a
proc_clk reset keeps them as well, because they live in link_clk.

A write is answered once the register holds the new value, and every later
read, also in the same request, returns it, even before the hardware uses
it. A write that is refused changes no register. proc_clk takes
a setting (CONTROL, the block registers from TRIGGER_THRESHOLD to
CAPTURE_LATENCY, GAIN, SNAPSHOT_DIVIDER, HISTOGRAM_CONTROL bit 0 and
HISTOGRAM_SHIFT) about ten link_clk cycles after the write, which is before
the response of the request has left the module. Two writes to one register
reach proc_clk in order. Section "When writes take effect" gives the point
of use of every setting.

While proc_clk is held in reset, also during a reference loss, these
accesses get status 3 and change nothing: a CAPTURE_STATUS read, a
CAPTURE_TRAIN write, a weight, bias or map write, a SHIFTS_SET0 or
SHIFTS_SET1 write, a commit, a histogram read
and a HISTOGRAM_CONTROL write with bit 1 set. Every other access is answered
as usual, apart from the sync registers that need ref_clk (section
"Synchronization").

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x43505431
     - module identification
   * - 0x0001
     - VERSION
     - RO
     - 0x00010000
     - image version
   * - 0x0002
     - CONTROL
     - RW
     - 0
     - bit 0 acquire, bit 1 calibration mode, bit 2 snapshot enable
   * - 0x0003
     - STATUS
     - RO
     -
     - bit 0 main PLL locked, bit 1 link PLL locked, bit 2 ADC A aligned, bit 3 ADC B aligned, bit 4 unsynchronized, bit 5 link paused, bit 6 reference present, bit 7 SDRAM ready, bit 8 record ring holds frames
   * - 0x0004
     - DEST_MAC_HIGH
     - RW
     - 0xFFFF
     - destination address of record frames, bytes 0-1, applied with the next DEST_MAC_LOW write
   * - 0x0005
     - DEST_MAC_LOW
     - RW
     - 0xFFFFFFFF
     - bytes 2-5
   * - 0x0006
     - SOURCE_MAC_HIGH
     - RW
     - 0x0200
     - source address, bytes 0-1, applied with the next SOURCE_MAC_LOW write
   * - 0x0007
     - SOURCE_MAC_LOW
     - RW
     - 0x00000001
     - bytes 2-5
   * - 0x0008
     - FLUSH_TIME
     - RW
     - 625
     - frame flush time in link_clk cycles, 16 bits
   * - 0x0009
     - MODULE_ID
     - RW
     - 0x0001
     - module number in every frame, 16 bits
   * - 0x0010
     - ACTIVE_SETS
     - RO
     - 0
     - bit 0 block A active weight set, bit 1 block B. Cleared at power-up only, so a link_clk reset keeps it
   * - 0x0020
     - FRAMES_SENT
     - RO
     - 0
     - record frames sent to the last byte of their FCS, of type 0x01 or 0x02
   * - 0x0021
     - REQUESTS_RECEIVED
     - RO
     - 0
     - register requests with a good FCS
   * - 0x0022
     - FRAMES_BAD
     - RO
     - 0
     - received frames with a bad FCS or length
   * - 0x0023
     - PAUSES_RECEIVED
     - RO
     - 0
     - PAUSE frames
   * - 0x0030
     - MARKER_NUMBER
     - RO
     - 0
     - number of the last sync marker since the reference returned. A read latches MARKER_TIME
   * - 0x0031
     - MARKER_TIME_HIGH
     - RO
     - 0
     - local time of that marker, bits 47-32
   * - 0x0032
     - MARKER_TIME_LOW
     - RO
     - 0
     - bits 31-0
   * - 0x0033
     - REFERENCE_LOSSES
     - RO
     - 0
     - reference losses, 16 bits. Cleared at power-up only
   * - 0x0034
     - RESYNC
     - WO
     -
     - one block write of four words from 0x0034 to 0x0037: marker number, reference losses as read, global time bits 47-32, bits 31-0. Refused with status 4 if the loss count has changed and with status 3 while the reference is lost
   * - 0x0038
     - SYNC_PERIOD
     - RW
     - 100000
     - marker period in ticks, 16 to 2**24 - 1
   * - 0x0039
     - SYNC_STATUS
     - RO
     - 1
     - bit 0 unsynchronized, bit 1 last marker misplaced, bit 2 marker missing, bit 3 zeroing pulse seen since the reference returned. Bits 1 and 2 are cleared by a zeroing pulse and an accepted RESYNC
   * - 0x003A
     - SYNC_ERRORS
     - RO
     - 0
     - misplaced or missing markers while synchronized, and invalid pulses
   * - 0x0040
     - CLOCKS
     - RO
     -
     - clock present: bit 0 reference, bit 1 proc_clk, bit 2 link_clk, bit 3 rx_clk, bit 4 ADC A bit clock, bit 5 ADC B bit clock
   * - 0x0041-0x0046
     - CLOCK_COUNT[0..5]
     - RO
     -
     - edges of each clock of CLOCKS, in that order, divided by 8 and counted over the last complete window of 16,384 osc_clk cycles
   * - 0x0047
     - CLOCK_LOSSES
     - RO
     - 0
     - losses of any monitored clock, cleared at power-up only
   * - 0x0048
     - RING_FRAMES
     - RO
     - 0
     - frames held in the record ring and its FIFOs
   * - 0x0049
     - RING_PEAK
     - RO
     - 0
     - largest RING_FRAMES since the last read
   * - 0x004A
     - SNAPSHOT_FRAMES
     - RO
     - 0
     - snapshot frames sent to the last byte of their FCS

Block registers
~~~~~~~~~~~~~~~

Block A's registers start at 0x1000 and block B's at 0x1400.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - TRIGGER_THRESHOLD
     - RW
     - 30
     - channel trigger level above baseline, codes, 12 bits
   * - 0x01
     - TRIGGER_HYSTERESIS
     - RW
     - 8
     - re-arm below threshold minus this, codes, 12 bits
   * - 0x02
     - WINDOW_LENGTH
     - RW
     - 16
     - integration window W, 8 to 32 samples
   * - 0x03
     - HOLDOFF
     - RW
     - 8
     - hold-off H after the window, 0 to 63 samples
   * - 0x04
     - BASELINE_SHIFT
     - RW
     - 6
     - baseline time constant k, 3 to 10
   * - 0x05
     - COARSE_LOW
     - RW
     - 35000
     - coarse window on E, low limit, 22 bits
   * - 0x06
     - COARSE_HIGH
     - RW
     - 130000
     - coarse window, high limit, 22 bits
   * - 0x07
     - FINE_LOW
     - RW
     - 0
     - fine window on Ec, low limit, 24 bits
   * - 0x08
     - FINE_HIGH
     - RW
     - 0xFFFFFF
     - fine window, high limit, 24 bits
   * - 0x09
     - ADMIT_LIMIT
     - RW
     - 37
     - events allowed ahead in the network queue, 0 to 63
   * - 0x0A
     - SHIFTS_SET0
     - RW
     - 0
     - layer shifts of weight set 0, 4 bits each, layer 1 in bits 3-0. Written only while set 0 is the shadow set and free (section "Register protocol")
   * - 0x0B
     - SHIFTS_SET1
     - RW
     - 0
     - layer shifts of weight set 1, written only while set 1 is the shadow set and free
   * - 0x0C
     - CAPTURE_LATENCY
     - RW
     - 41
     - tag offset K in ticks, 16 bits, taken at the next lane alignment
   * - 0x0D
     - CAPTURE_STATUS
     - RO
     -
     - alignment and training status, see below
   * - 0x0E
     - CAPTURE_TRAIN
     - WO
     -
     - write 1 to retrain the lanes
   * - 0x10
     - TRIGGERS
     - RO
     - 0
     - block triggers and pile-up triggers
   * - 0x11
     - RECORDS
     - RO
     - 0
     - records in record frames sent to the last byte of their FCS
   * - 0x12
     - PILEUPS
     - RO
     - 0
     - piled-up events and pile-up triggers
   * - 0x13
     - DROPS_COARSE
     - RO
     - 0
     - outside the coarse window
   * - 0x14
     - DROPS_QUEUE
     - RO
     - 0
     - refused by admission control
   * - 0x15
     - DROPS_FINE
     - RO
     - 0
     - outside the fine window
   * - 0x16
     - DROPS_RESET
     - RO
     - 0
     - lost to a reset inside the chain
   * - 0x17
     - DROPS_OUTPUT
     - RO
     - 0
     - records built and then lost in the outbound path: outbound buffer full, record ring full or emptied on a reference loss, or a reset of the merge or link_clk
   * - 0x18
     - SNAPSHOTS
     - RO
     - 0
     - snapshots handed on whole from the front-end buffer towards the snapshot ring. Cleared at power-up only
   * - 0x19
     - SNAPSHOT_DROPS
     - RO
     - 0
     - snapshots discarded because the snapshot ring was full or down. Cleared at power-up only
   * - 0x1A
     - SNAPSHOT_DIVIDER
     - RW
     - 999
     - a snapshot of one trigger in every SNAPSHOT_DIVIDER + 1, 16 bits
   * - 0x1B
     - HISTOGRAM_CONTROL
     - RW
     - 1
     - bit 0 count enable. Writing 1 to bit 1 clears both histograms, and bit 1 reads 1 until every bin of both is zero, also across a reset of proc_clk or link_clk. A write with bit 1 set reports status 3 while proc_clk is in reset and changes nothing
   * - 0x1C
     - HISTOGRAM_SHIFT
     - RW
     - 7
     - energy bin ``clamp(E >> HISTOGRAM_SHIFT, 0, 1023)``, 0 to 15
   * - 0x20-0x2F
     - GAIN[0..15]
     - RW
     - 16384
     - channel gain, Q2.14

The default of CAPTURE_LATENCY, 41, comes from the tag budget of the
external interface timing document (section "ADC sample clocks"), which
puts the arrival of every sample inside the window of K = 41 with about
2 ns to spare at each end, so the module tags correctly without a
measurement on the board. Write it only to trim a board, or for an ADC
whose latency is not 16 clocks (K = 2L + 9).

CAPTURE_LATENCY is used once per lane alignment, when the capture measures
the tag of its first word, so a write takes effect at the next alignment of
the block. A write while the capture aligns is used by that alignment or by
the next one, and every tag of one alignment comes from a single value, the
old or the new. Write CAPTURE_TRAIN after the write to have the new value in
use.

CAPTURE_STATUS shows the state of a block's lane capture. The fields below
are those that you can rely on, and the others are diagnostics of the
training. The counts stop at 15 and are cleared at power-up only.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - capture ready, tagged samples are delivered
   * - 1
     - aligned
   * - 2
     - trained
   * - 3
     - capture reset active
   * - 4
     - bit clock present
   * - 25-22
     - faults (training or alignment failure, wrong frame word, FIFO full)
   * - 29-26
     - bit clock losses, one for every loss of the block's bit clock. Every loss that the clock monitor counts in CLOCK_LOSSES is among them, and a stop too short for the monitor can count here alone

Every trigger of a block ends as exactly one record, pile-up or counted
drop. Once the chain and the outbound path are empty, and while no clock is
missing,

``TRIGGERS = RECORDS + PILEUPS + DROPS_COARSE + DROPS_QUEUE + DROPS_FINE + DROPS_RESET + DROPS_OUTPUT``

modulo 2**32 for each block. Counts made in proc_clk while link_clk is
absent are kept there and added when it returns. The same holds for
REQUESTS_RECEIVED, FRAMES_BAD and PAUSES_RECEIVED, which count in rx_clk:
frames that arrive while link_clk is stopped are counted when it returns,
however many of one kind arrive meanwhile, modulo 2**32. Events lost to a proc_clk
reset are counted in DROPS_RESET, and records lost to a reset in the merge
or in link_clk in DROPS_OUTPUT.

.. list-table:: Where a lost event or record is counted
   :header-rows: 1

   * - Loss
     - Counter
   * - event inside the chain (front end to energy stage) at a proc_clk reset
     - DROPS_RESET
   * - record between the energy stage and the outbound FIFO at a proc_clk reset
     - DROPS_OUTPUT
   * - record in the outbound FIFO at a reset of proc_clk or link_clk
     - DROPS_OUTPUT
   * - record on the link side at a link_clk reset, including the records of a frame that the reset cuts off on the wire
     - DROPS_OUTPUT
   * - record released by the merge while the outbound FIFO is closed or the buffer is full
     - DROPS_OUTPUT

A counter may lag its events by up to about 1 us, and the counts of a
reset reach DROPS_RESET and DROPS_OUTPUT within 1 us after the reset of
the domain ends. Read the counters after that time.

Memories
~~~~~~~~

Each block has a memory window at ``0x100000 + 0x10000 * block``. The
weight and map memories are write-only, and a read reports bad access. The
histograms are read-only, and a write reports bad access.

.. list-table::
   :header-rows: 1

   * - Offset
     - Memory
     - Word
   * - ``set * 0x2000 + mem * 0x100 + word``
     - weights, set 0 or 1, memory 0 to 16, word 0 to 255
     - four int8 weights, lane field 0 in bits 7-0
   * - ``0x4000 + set * 0x100 + index``
     - biases, set 0 or 1, index 0 to 255
     - int16 in bits 15-0
   * - ``0x8000 + cell``
     - energy correction map, cell 0 to 1023
     - Q2.14 in bits 15-0
   * - ``0xC000 + bin``
     - energy histogram, bin 0 to 1023, of every event built without pile-up, before the coarse window
     - count, saturating at 2**32 - 1
   * - ``0xD000 + 32 * ybin + xbin``
     - position histogram of every record sent to the merge, ``xbin = clamp((x + 4096) >> 8, 0, 31)`` and the same for y, 2 mm bins over +-32 mm
     - count, saturating at 2**32 - 1

The histograms count while HISTOGRAM_CONTROL bit 0 is set. Both are zero
after configuration, and a proc_clk reset keeps them. A clear that a reset
cuts short is carried out again after the reset. A histogram read reports
status 3 while proc_clk is in reset. SNAPSHOT_DIVIDER, HISTOGRAM_CONTROL and HISTOGRAM_SHIFT are cleared at
power-up only, so a link_clk reset keeps them, like the counters.

The weight memories follow the lanes of the array. Memories 0 to 2 serve the
first layer, 3 to 12 the second, 13 to 15 the third and 16 the output layer.
Four lanes share a memory, and lane ``f`` of a memory takes field ``f``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Memory, field
     - Output ``j``, input ``i``
     - Word
   * - 1 (16 to 128)
     - r = 0 to 9
     - r // 4, r % 4
     - j = r + 10k, k = 0 to 12
     - 16k + i
   * - 2 (128 to 64)
     - r = 0 to 4 rows, q = 0 to 7 columns, lane 8r + q
     - 3 + (8r + q) // 4, (8r + q) % 4
     - j = r + 5k, k = 0 to 12, i = 16q + m
     - 16k + m
   * - 3 (64 to 32)
     - r = 0 to 10
     - 13 + r // 4, r % 4
     - j = r + 11k, k = 0 to 2
     - 64k + i
   * - 4 (32 to 4)
     - one lane
     - 16, 0
     - j = k, k = 0 to 3
     - 32k + i

Words for outputs that do not exist (for example ``j = 128`` in the first
layer) must be zero. Bias index is ``j`` for layer 1, ``128 + j`` for layer
2, ``192 + j`` for layer 3 and ``224 + j`` for the output layer.

The output layer has four rows in every set: x (``j = 0``), y, depth and the
scatter score (``j = 3``, words 96 to 127 of memory 16 and bias 227). If you
load a network with three outputs, write zeros to the score's 32 words and
its bias, and every record of that set then carries a score of 0. The weight
and bias memories have no reset. They keep what was last written through
every clock domain reset and reference loss, and only a write changes them.
A set whose score row was not written in its latest load therefore keeps
the row of an earlier load, and its records carry the score of that row,
exactly as the reference model computes it from the same memory contents.

When writes take effect
~~~~~~~~~~~~~~~~~~~~~~~

In this table, "when proc_clk takes it" means about ten link_clk cycles
after the write (section "Registers").

.. list-table::
   :header-rows: 1

   * - Register or operation
     - Takes effect
     - Work in progress at the write
   * - CONTROL bit 0
     - when proc_clk takes it, for the next block trigger. A change during the busy time of an event takes effect when that busy time ends.
     - An event triggered while the bit was set keeps it for its whole busy time, including every extension by pile-up. A pulse in that time is taken as pile-up and counted as usual, also after the bit was cleared. While the bit is clear and no event is busy, no pulse is counted.
   * - CONTROL bit 1
     - for every record built after proc_clk takes it
     - The open frame closes at the first record of the other kind (section "Record frames").
   * - CONTROL bit 2
     - at the next block trigger after proc_clk takes it
     - Clearing the bit starts no further snapshot, and a snapshot that is being filled or waits in the buffer is still sent.
   * - DEST_MAC_HIGH
     - with the next write of DEST_MAC_LOW. A read returns the written word at once.
     -
   * - DEST_MAC_LOW
     - together with the HIGH word written last, for every record and snapshot frame that starts on the wire after the write, also one that was stored in a ring before it
     - A frame on the wire keeps its address.
   * - SOURCE_MAC_HIGH
     - with the next write of SOURCE_MAC_LOW. A read returns the written word at once.
     -
   * - SOURCE_MAC_LOW
     - together with the HIGH word written last, for every frame that starts on the wire after the write, so the response to the request that writes it carries the new address
     - A frame on the wire keeps its address.
   * - FLUSH_TIME
     - at once, also for the open frame
     - The open frame closes once its first record has waited the new time, or within 20 cycles if it has already waited longer. A value below 4 acts as 4.
   * - MODULE_ID
     - in record frames when they close, in snapshot frames when they are built, in responses after the operations of their request
     - The open record frame takes the new value. Frames closed or built before the write keep the old one, also while they wait in the outbound buffer or a ring.
   * - Block registers 0x00 to 0x09, GAIN
     - when proc_clk takes them
     - See "Settings write and events in the chain".
   * - SHIFTS_SET0, SHIFTS_SET1
     - when proc_clk takes them, which is before a later commit can make the set active
     - None, because only a set that no event uses can be written (section "Register protocol"). A refused write changes nothing.
   * - CAPTURE_LATENCY
     - at the next lane alignment of the block, see the text after the block registers
     -
   * - CAPTURE_TRAIN with bit 0 set
     - at once. The capture restarts and trains its lanes, and the block sends no records for about as long as after a proc_clk reset.
     - See the rows of CAPTURE_TRAIN in "Outcome when requests meet". A write with bit 0 clear does nothing.
   * - SNAPSHOT_DIVIDER
     - when the next snapshot starts
     - The count to that snapshot was loaded from the old value when the last snapshot started, so the spacing changes one snapshot later. To apply a new value at once, clear and set CONTROL bit 2, which makes the next block trigger due. A snapshot in progress is not affected.
   * - HISTOGRAM_CONTROL bit 0
     - for the events that reach the histograms after proc_clk takes it
     - Which event is the first counted or not counted is free.
   * - HISTOGRAM_CONTROL bit 1
     - once no increment is in flight, and the clear takes 1,024 proc_clk cycles (8.2 us)
     - The write sets bit 0 as well, so write 3 to clear and keep counting. Bit 1 reads 1 from the write until every bin of both histograms of the block is zero, through resets of proc_clk and link_clk (section "Outcome when requests meet").
   * - HISTOGRAM_SHIFT
     - for every event whose bin is worked out after proc_clk takes it
     - Counts already in the bins stay where they are. Clear the histograms after a change to get a histogram of one scale.
   * - SYNC_PERIOD
     - after the marker that ref_clk expects when it takes the value (section "Marker check")
     -
   * - Commit, RESYNC, MARKER_NUMBER read
     - see sections "Register protocol" and "Synchronization"
     -
   * - RING_PEAK read
     - at once
     - The next peak starts from RING_FRAMES at the read. A link_clk reset starts it from 0.


Statements not checked by a test
--------------------------------

The statements below were read from the RTL, and no test of the project
checks them:

* the ten link_clk cycles in which proc_clk takes a setting, and the order in
  which two writes reach it
* that a settings write while proc_clk is held in reset is kept and used
  afterwards, and that a map, bias, SHIFTS_SET0 or SHIFTS_SET1 write then
  gets status 3
* the points of use of DEST_MAC, SOURCE_MAC, FLUSH_TIME and MODULE_ID in
  frames in progress, snapshot frames and stored frames
* CONTROL bit 2 in its effect on snapshots in progress
* the use of each setting at its own stage, and that an event whose trigger
  sample is converted after the response to a settings write has left uses
  the new values
* the field widths of FLUSH_TIME, TRIGGER_THRESHOLD, TRIGGER_HYSTERESIS,
  COARSE_LOW to FINE_HIGH and CAPTURE_LATENCY
* the fate of snapshots at a link_clk reset, and of a kept snapshot after a
  reference loss
* CAPTURE_TRAIN during a training, while the capture is held in reset and
  with bit 0 clear
* the outcome of a link_clk reset while a HISTOGRAM_CONTROL or CAPTURE_TRAIN
  write is executed
* SNAPSHOT_DIVIDER, HISTOGRAM_CONTROL bit 0 and HISTOGRAM_SHIFT changed while
  snapshots and histograms run, the length of a clear, and that a clear
  written with bit 0 clear stops counting
* that a request is executed during a pause, and the number of requests that
  wait behind a held response, with a dropped request counted in
  REQUESTS_RECEIVED
* the SYNC_PERIOD write during a reference loss, a new write to 0x0034 and
  accesses to other addresses between RESYNC words, a RESYNC after a
  link_clk reset, and the marker number and time of a read that meets a
  marker
* a read of the other block during a clear
* the commit that meets the start of a proc_clk reset
* RING_PEAK at a read that meets a change of RING_FRAMES, and after a
  link_clk reset
