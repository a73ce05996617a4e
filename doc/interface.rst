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
     - DEST_MAC for record frames, the request's source address for responses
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

A frame leaves when it holds 61 records, or when its oldest record has waited
FLUSH_TIME link_clk cycles (default 625, 5 us) in the frame assembler. The
largest record frame is 1,514 bytes on the wire including preamble and
inter-frame gap, or 12.1 us. The largest frame of any type (a register
response with a 1,500-byte payload) is 1,538 bytes, or 12.3 us. Because the running count covers every record frame, you
find frames lost on the wire from a gap between the count of one frame plus
its number of records and the count of the next.

Record
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Format
   * - 0-7
     - Timestamp
     - signed 64 bits in 1/1024 of a 10 ns tick, ``(tag - offset) * 1024 - back``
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
     - reserved for a fourth network output, 0
   * - 20
     - Reserved
     - 0
   * - 21-23
     - Raw energy
     - unsigned 24 bits, ``max(E, 0)``

Records in the stream are in timestamp order across both blocks, with ties
going to block A. While the unsynchronized flag is set, the timestamp is not
valid.

PAUSE
~~~~~

The module honours IEEE 802.3 PAUSE frames (destination 01-80-C2-00-00-01,
EtherType 0x8808, opcode 0x0001). A pause of ``q`` quanta stops transmission
for ``q * 64`` link_clk cycles after the frame in progress. A new PAUSE frame
restarts the count, and ``q = 0`` resumes at once.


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

A commit names, for each block in its mask, the set that becomes active
(bit 0 for block A, bit 1 for block B), so that repeating it is harmless. Its
response is sent once proc_clk uses the new set. A block write to the active
set is refused with status 2, and a write to the other set is refused with
status 1 while proc_clk still uses it or an event in the array carries it.
Every write of a set load must come back with status 0 before you commit the
set.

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
     - All settings of a block are copied into proc_clk at once, between two samples. Which event first uses the new settings is free.
   * - Two register requests
     - The second waits in the receive FIFO until the first is answered. A frame that arrives while that FIFO is full is dropped, as a lost frame.
   * - Register response and record frames
     - At most one register response is sent between two record frames.
   * - Record frames and a full outbound buffer
     - A record that finds the buffer full is counted in DROPS_OUTPUT of its block and is not sent. Later records are sent in order when there is room.
   * - Global-time write and a reference loss after the marker reading
     - The write carries the reference-loss count of the reading and is refused with status 4 if the count has changed.

Registers
---------

Addresses are word addresses. Every register is 32 bits, and unused bits read
as zero. Registers marked RO ignore writes and report bad access.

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
     - bit 0 main PLL locked, bit 1 link PLL locked, bit 2 ADC A aligned, bit 3 ADC B aligned, bit 4 unsynchronized, bit 5 link paused
   * - 0x0004
     - DEST_MAC_HIGH
     - RW
     - 0xFFFF
     - destination address of record frames, bytes 0-1
   * - 0x0005
     - DEST_MAC_LOW
     - RW
     - 0xFFFFFFFF
     - bytes 2-5
   * - 0x0006
     - SOURCE_MAC_HIGH
     - RW
     - 0x0200
     - source address, bytes 0-1
   * - 0x0007
     - SOURCE_MAC_LOW
     - RW
     - 0x00000001
     - bytes 2-5
   * - 0x0008
     - FLUSH_TIME
     - RW
     - 625
     - frame flush time in link_clk cycles
   * - 0x0009
     - MODULE_ID
     - RW
     - 0x0001
     - module number in every frame
   * - 0x0010
     - ACTIVE_SETS
     - RO
     - 0
     - bit 0 block A active weight set, bit 1 block B. Cleared at power-up only, so a link_clk reset keeps it
   * - 0x0020
     - FRAMES_SENT
     - RO
     - 0
     - record frames sent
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
     - channel trigger level above baseline, codes
   * - 0x01
     - TRIGGER_HYSTERESIS
     - RW
     - 8
     - re-arm below threshold minus this, codes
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
     - coarse window on E, low limit
   * - 0x06
     - COARSE_HIGH
     - RW
     - 130000
     - coarse window, high limit
   * - 0x07
     - FINE_LOW
     - RW
     - 0
     - fine window on Ec, low limit
   * - 0x08
     - FINE_HIGH
     - RW
     - 0xFFFFFF
     - fine window, high limit
   * - 0x09
     - ADMIT_LIMIT
     - RW
     - 37
     - events allowed ahead in the network queue, 0 to 63
   * - 0x0A
     - SHIFTS_SET0
     - RW
     - 0
     - layer shifts of weight set 0, 4 bits each, layer 1 in bits 3-0
   * - 0x0B
     - SHIFTS_SET1
     - RW
     - 0
     - layer shifts of weight set 1
   * - 0x0C
     - CAPTURE_LATENCY
     - RW
     - 41
     - tag offset K in ticks
   * - 0x0D
     - CAPTURE_STATUS
     - RO
     -
     - alignment and training status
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
     - records built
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
     - records built and then lost because the outbound buffer was full, a part of RECORDS
   * - 0x20-0x2F
     - GAIN[0..15]
     - RW
     - 16384
     - channel gain, Q2.14

Memories
~~~~~~~~

Each block has a memory window at ``0x100000 + 0x10000 * block``. The
memories are write-only, and a read reports bad access.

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
   * - 4 (32 to 3)
     - one lane
     - 16, 0
     - j = k, k = 0 to 2
     - 32k + i

Words for outputs that do not exist (for example ``j = 128`` in the first
layer) must be zero. Bias index is ``j`` for layer 1, ``128 + j`` for layer
2, ``192 + j`` for layer 3 and ``224 + j`` for the output layer.
