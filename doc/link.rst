Merge and Ethernet link
=======================

``link_engine`` takes the records of both blocks in proc_clk, merges them in
time order and sends them in record frames over the RGMII transmit side in
link_clk. It receives PAUSE frames and register requests on the RGMII receive
side in rx_clk, holds every register, counter and memory window of the
interface document in link_clk, and copies the settings into proc_clk. The
register engine, which parses requests and builds responses, is instantiated
as ``register_engine`` and is described with the register protocol.

Records flow through these units:

1. ``merge`` (proc_clk) releases the head records of both record FIFOs in time
   order.
2. Two ``cdc_fifo`` of 16 entries in EBR, each carrying half of every record
   word and written and read together, take them to link_clk.
3. ``frame_assembler`` (link_clk) writes them into record frames in the
   outbound buffer and hands complete frames on as a byte stream.
4. ``sdram_ring``, the outbound stage, passes each frame to the transmitter
   or, while the link is paused or the record ring holds frames, through the
   record ring in the SDRAM. It writes the running count into every record
   frame as it leaves, and carries snapshot frames through their own ring.
   The SDRAM document describes it.
5. ``link_arbiter`` picks a register response, a record frame or a snapshot
   frame at every frame boundary, and ``mac_tx`` sends it.

Requests flow through ``mac_rx``, which checks every frame in rx_clk and
hands good requests to the register engine in link_clk, and the engine works
on ``register_file``. The other files are ``crc32.sv``, ``link_count_source.sv``
and ``link_counters.sv`` (counters), ``link_accounting.sv`` (accounting),
``ring_registers.sv`` (RING_FRAMES, RING_PEAK and SNAPSHOT_FRAMES),
``link_config_copy.sv`` (settings copy)
and ``link_status_fetch.sv`` (weight set status).


Ports
-----

Multi-block buses carry block A at index 0. Every port not marked otherwise
is synchronous to the clock in the second column.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Dir
     - Width
     - Meaning
   * - proc_rst, link_rst, rx_rst
     - own
     - in
     - 1 each
     - domain resets, asserted at once and released on the clock
   * - record_valid, record_ready, record_data, record_time
     - proc_clk
     - in, out, in, in
     - 2, 2, 2 x 513, 2 x 58
     - head of each record FIFO and its merge key
   * - watermark
     - proc_clk
     - in
     - 2 x 48
     - block watermarks in ticks
   * - count_drop_output
     - proc_clk
     - out
     - 2
     - one cycle for each record dropped at the merge output
   * - count_trigger, count_pileup, count_record, count_drop_coarse, count_drop_queue, count_drop_fine, count_drop_reset
     - proc_clk
     - in
     - 2 each, count_pileup 2 x 2
     - increments of the block counters, up to one per cycle (pile-up up to 3)
   * - block_config, control, layer_shifts, capture_latency, active_set
     - proc_clk
     - out
     - 2 x block_config_t, 3, 2 x 2 x layer_shifts_t, 2 x 16, 2
     - settings, changed together in one cycle
   * - capture_train
     - proc_clk
     - out
     - 2
     - one-cycle pulse for a write of 1 to CAPTURE_TRAIN
   * - config_valid
     - proc_clk
     - out
     - 1
     - the settings have arrived since proc_rst
   * - set_in_use
     - proc_clk
     - in
     - 2 x 2
     - an event in the array carries set 0 or set 1
   * - weight_write, weight_address, weight_data
     - link_clk
     - out
     - 2, 2 x 17, 2 x 32
     - weight and bias writes, address = window offset
   * - map_write, map_address, map_data
     - link_clk
     - out
     - 2, 2 x 10, 2 x 16
     - correction map writes
   * - main_locked, link_locked, adc_aligned, unsynchronized
     - none
     - in
     - 1, 1, 2, 1
     - STATUS bits, synchronized in link_clk
   * - capture_status
     - none
     - in
     - 2 x 32
     - CAPTURE_STATUS, each bit synchronized on its own
   * - ref_clk, ref_rst
     - own
     - in
     - 1 each
     - SDRAM controller and the ref_clk side of the rings
   * - snapshot_valid, snapshot_byte, snapshot_last, snapshot_ready
     - link_clk
     - in, in, in, out
     - 1, 8, 1, 1
     - snapshot frames from payload byte 0, into the snapshot ring
   * - snapshot_discarded, snapshot_block
     - link_clk
     - out
     - 1, 1
     - one cycle for each snapshot discarded at a full or down snapshot ring, with its block
   * - sdram_cke to sdram_dq_drive, sdram_dq_in
     - ref_clk
     - out, in
     - 27 + 32 + 1, 32
     - command, address, masks, write data and output enable towards ``sdram_io``, and the read data from it
   * - frame_module_id
     - link_clk
     - out
     - 16
     - MODULE_ID, for the snapshot frame source
   * - txd, tx_en, tx_er
     - link_clk
     - out
     - 8, 1, 1
     - SDR side of the RGMII transmit cells
   * - rxd, rx_dv, rx_er
     - rx_clk
     - in
     - 8, 1, 1
     - SDR side of the RGMII receive cells


Merge
-----

The merge holds one head record per block and applies the rule of the design
document, section "Watermark and merge". A block counts as present while its
head register or its record FIFO output holds a record. The 58-bit comparisons
are registered in two steps, so a head takes part two cycles after it is
loaded, and the merge releases at most one record every three cycles.

Each watermark is delayed by 5 cycles before it is compared. A record that
the watermark has already passed must therefore show at ``record_valid``
within 4 proc_clk cycles after the watermark moved past its time. A record
FIFO that is pushed in the cycle of ``fate_pop`` and shows the record one or
two cycles later meets this. A longer path needs a larger
``WATERMARK_DELAY``.

A released record waits in the output stage of the merge, then in a stage
register in front of the outbound FIFOs. That register writes a record only
when both FIFOs had room in the last cycle and nothing was written then, so
no logic waits on their full flags. A released record is dropped, and counted
in DROPS_OUTPUT of its block, in two cases:

* The FIFOs had no room in the last cycle and the outbound buffer reports
  full (``buffer_full``, synchronized into proc_clk).
* The FIFOs are closed because either side is in reset.

While the FIFOs are closed, the stage register takes no record, so the merge
drops every record that it releases. A record that the close finds in the
stage register is discarded a cycle after the close is seen and counted in
the same way, so no record waits there for the FIFOs to reopen.

While the buffer has room, the merge waits instead. The frame assembler
empties the FIFOs at one record per 7 cycles, so the wait is short and the
chain behind the merge never stalls for long. With the buffer full, every
record that the merge releases while the FIFOs hold 16 records is dropped.
Because the flag is synchronized, a drop decision may lag the buffer by three
cycles.


Record frames
-------------

The frame assembler takes one record word at a time into an intake register,
whose inputs are the FIFO read data alone, moves it into a held register
when that is empty, and writes it as six 32-bit words into the outbound buffer, or sixteen for a
calibration record, payload byte 0 in bits 31 to 24. The first record of a
frame reserves three header words, which are written when the frame closes:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - 0x01 or 0x02 by the kind of the frame, version 0x01, MODULE_ID
   * - 1
     - running record count, the records of all earlier frames since link_rst
   * - 2
     - number of records in bits 31 to 16, reserved zero

A frame holds one kind of record. It closes when it holds 61 records (23
calibration records), when the record at the input is of the other kind, or
FLUSH_TIME cycles after its first record was taken into the buffer (the cycle
in which its last word is written). If another record is being written at
that moment, the frame closes after it, at most 5 cycles later (15 for a
calibration record). A FLUSH_TIME below 4 closes the frame 4 cycles after the
first record. A full frame is judged from a register a cycle after its count,
so its close starts a cycle later than the count alone would allow; no
record is held in that cycle, and a simulation check stops on a record step
into a full frame.
Closing writes the header in 3 cycles, and the frame reaches
the transmitter about 8 cycles later. MODULE_ID is written into the header
when the frame closes, and ``mac_tx`` takes DEST_MAC and SOURCE_MAC when a
frame starts on the wire. FLUSH_TIME is compared with the age in every
cycle, so a change also applies to the open frame.

The outbound buffer holds 4,096 words (16 KiB, eight block RAMs of
4,096 x 4). A record enters it only when at least 14 words are free in an
open frame, or 17 words when it starts a frame, and a calibration record
needs 24 and 27 words. Below 27 free words the assembler reports
``buffer_full``, so that the merge drops rather than waits for a record that
cannot enter. The margins cover the pointer moves of the two cycles that the
room check runs ahead. The reader takes the kind from header word 0 and the
body length from the record count in word 2.


Transmit
--------

At every frame boundary the arbiter sends a waiting register response, unless
the previous frame was a response and a record frame is waiting. A response
therefore waits behind at most one record frame, and at most one response is
sent between two record frames. A snapshot frame goes only when neither a
response nor a record frame waits. Record and snapshot frames go to
DEST_MAC, responses to the source address of their request.

The arbiter picks from the offers of the sources in the cycle before. The
MAC reports in a register, ``start_open``, that it is idle and not paused;
the arbiter registers its decision to start the picked frame
(``start_pending``) and starts it in the next cycle if a frame is still
picked then (``frame_start``). The start is therefore formed from the
arbiter's registers alone and reaches the MAC, the outbound ring and the
arbiter's owner in one step, where before it was a LUT of registers at both
ends of the link band (runs/full-run-16.md). A pick that changed between
the two cycles is started as it stands. A source offers a frame apart from the bytes of
the frame in progress, and keeps an offered frame for the cycle after the
offer, so a pick still finds its frame:

* The outbound stage sends a frame that it offered to the bypass into the
  ring no earlier than the cycle after it stopped offering it.
* It offers a record or snapshot slot only when no flush follows in the next
  cycle (``flush_coming``), so a start never meets the flush.
* The register engine withdraws a response only at its reset.

A frame that a pause sends to the ring, or whose slot a reference loss
empties, is no longer offered, and the next pick passes it by.

``mac_tx`` sends seven 0x55 bytes, the SFD, the destination and source
addresses, EtherType 0x88B5, the payload, zeros up to 46 payload bytes and
the FCS, and then keeps ``tx_en`` low for 12 cycles before the next frame.
``txd``, ``tx_en`` and ``tx_er`` come from registers. Whether the MAC is
idle and not paused is judged a cycle ahead into ``start_open``; a
simulation check compares that register with the state in every cycle, and
a second one stops the simulation on a start outside the idle state. The
gap state ends a cycle before the twelfth gap byte, because the start
arrives a cycle after ``start_open``, so the two idle cycles are the last
two gap bytes. The MAC takes the
payload into a queue of four bytes from the cycle after the start until the
last byte, and ``payload_ready`` is high while the queue will have room in
that cycle, judged from registers. An accepted byte is written into the
queue a cycle later from a stage register, so the source's byte path ends at
a register; the queue counts a byte against its room when it is accepted and
sends it only once it is written. The queue is full long before the
payload follows the 22 bytes of preamble and header, so a source that
delivers a byte in every cycle of ``payload_ready`` keeps it from running
dry. If it runs dry inside the payload, the MAC sends an error byte
(``tx_en`` and ``tx_er`` high) in its place, so the receiver discards the
frame. Neither the outbound buffer nor the stand-in engine of the smoke
bench ever falls behind. The arbiter frees the source when the last payload
byte enters the queue.

A frame counts as sent once the RGMII cells have taken its last FCS byte.
``mac_tx`` marks that byte beside ``txd`` and passes the mark through two
registers beside the two that carry ``txd`` to the top edge, into
``frame_sent``, which is set at the edge at which the cells take the byte.
``frame_sent`` takes link_rst itself, so a frame whose last FCS byte reaches
the cells at or after the first edge of link_rst is never reported. Such a
byte has usually waited in those registers through a stop of link_clk and
leaves only when the clock returns, after the frame is broken. If link_rst is
asserted while link_clk runs on, a frame whose last FCS byte is still in
those registers leaves whole but is counted as cut. The arbiter keeps the
kind of the frame in the MAC (``on_wire``) from its start until the report,
and turns the report into ``record_frame_sent`` or ``snapshot_frame_sent`` a
cycle later. RECORDS, FRAMES_SENT, the running count and SNAPSHOT_FRAMES all
take these two registers. The report comes long before the inter-frame gap
lets the next frame start, and a simulation check stops on a start before
it. Register responses are not reported, because no count depends on them.
The register engine frees its sender at the last payload byte, and a
link_clk reset restarts its sequence.

PAUSE
~~~~~

``mac_rx`` accepts a PAUSE frame with destination 01-80-C2-00-00-01, EtherType
0x8808, opcode 0x0001, a good FCS and a legal length. About 10 link_clk cycles
after its last byte has been received, the quanta ``q`` load the pause
counter with ``q * 64``. The load follows a toggle that ``mac_rx`` flips
with its quanta register at every good PAUSE frame, through three link_clk
stages. A PAUSE frame that ends while link_clk is in reset loads nothing,
because the transmitter's pause counter is held in reset then. The counter
counts down only while no frame is in
progress, so a frame that has started is finished and the next one starts
``q * 64 + 1`` cycles after it ends (``tx_en`` is low for ``q * 64 + 2``
cycles), or ``q * 64 + 1`` cycles after the load when the link was idle.
The link bench measured 12,802 cycles from the end of a frame to the next
start for 200 quanta, one more than before the start was registered in the
arbiter. A new PAUSE
frame loads the counter again, and ``q = 0`` ends the pause at once.
STATUS bit 5 is set while the counter is not zero. A pause holds register
responses as well as record frames.

A start that the arbiter decided in the cycle of the load follows in the
next cycle, and the MAC starts no frame from the second cycle after the
load. The outbound stage routes by its own copy of the pause level,
registered a cycle after the MAC's, and keeps a frame that it offered for
one more cycle, so a frame that waits at the head of the outbound buffer
when a pause begins goes to the ring a cycle after the MAC has stopped at
the earliest. The MAC never starts it meanwhile, and the order of the frames
does not depend on when the routing sees the pause (protocol model
document, section "Outbound path model"). In that model the MAC stops
picking when its pause level changes and the routing's copy follows after
any number of steps; the MAC's pause as its start sees it now changes in
the same cycle as the routing's copy, which is the case where no link_clk
edge falls between the two steps. The model was not changed or run again
for this.


Receive
-------

``mac_rx`` takes any number of 0x55 bytes before the SFD. A frame is good when
its FCS is right, it is 64 to 1,518 bytes long from the destination address
to the FCS, and ``rx_er`` stayed low. A good frame with EtherType 0x88B5 and
payload byte 0 equal to 0x20 is a register request. It is stored, its FCS
removed, and handed to the engine as one stream with ``request_source`` held
for the whole frame. The module takes requests for any destination address.

.. list-table::
   :header-rows: 1

   * - Frame
     - Effect
   * - good request
     - stored and delivered, REQUESTS_RECEIVED + 1
   * - good request with no room
     - discarded as a lost frame, REQUESTS_RECEIVED + 1
   * - good PAUSE frame
     - pause counter loaded, PAUSES_RECEIVED + 1
   * - any other good frame
     - ignored
   * - bad FCS, bad length, ``rx_er``, no SFD after the preamble, or another byte before the SFD
     - FRAMES_BAD + 1

Requests wait in a ring of 4,096 bytes (two block RAMs) with a descriptor
FIFO of 4 frames. One request is handed over at a time, and the next only
after the engine has taken the last byte of the previous one.

Frames are judged and counted in rx_clk whether link_clk runs or not. Only
rx_rst resets the frame logic, while the request store (the ring's write
side and the descriptor FIFO) is held by rx_rst, link_rst and the restart
after an rx_clk reset. A good request that ends while the store is held
finds no room, so it is discarded and counted as in the table above.


Register bus
------------

The engine works on the registers through the bus below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - bus_request, bus_write, bus_address, bus_wdata
     - in
     - 1, 1, 24, 32
     - one operation, held until bus_done
   * - bus_done, bus_rdata, bus_status
     - out
     - 1, 32, 3
     - one cycle, with the read value and the operation status
   * - commit_request, commit_mask, commit_sets
     - in
     - 1, 2, 2
     - one commit, held until commit_done. commit_sets names the set that becomes active for each block in the mask
   * - commit_done, commit_status, active_sets
     - out
     - 1, 3, 2
     - one cycle, with the status and the active sets

An operation takes at least 4 cycles from the rise of ``bus_request`` to
``bus_done``. A write waits while a settings copy is in flight, and every
operation waits for the 64-cycle sweep after link_rst. In the cycle after
``bus_done`` or ``commit_done`` the request must be low or carry the next
operation, because that cycle starts a new one. The engine must not raise
``commit_request`` while a bus operation is pending.


Registers
---------

``register_file.sv`` holds every register of the interface document except
the ranges below, which it forwards to the unit that owns them. Its reset
values are localparams at the top of the file, the coarse window among them.

.. list-table:: Forwarded ranges
   :header-rows: 1

   * - Addresses
     - Slave
   * - 0x0030-0x003A
     - sync registers (0)
   * - 0x0040-0x0047
     - clock monitor registers (1)
   * - 0x0048-0x004A
     - ring registers (2)
   * - block offsets 0x18-0x1C, memory window offsets 0xC000-0xDFFF
     - snapshot and histogram registers (3)

The file forwards every global address from 0x0030 to 0x004F, block offsets
0x18 to 0x1F and memory offsets 0xC000 to 0xDFFF on its extension port, and
``register_extension.sv`` in the top level passes each request to its slave.
A forwarded request raises ``extension_request`` for one cycle and keeps the
address, direction and data on the port until ``extension_done``, which a
slave may raise any number of cycles later with its read value and status.
The decoder registers the request with its slave, and the slave sees it
two cycles after ``extension_request``. An address that no slave claims, or
whose slave is not built (the ``PRESENT`` parameter of the decoder), is
answered with status 2 two cycles after the request.

A write keeps the bits that the field holds and ignores the others. A write
of DEST_MAC_HIGH or SOURCE_MAC_HIGH goes into a register of its own, which
a read returns, and the write of the LOW word loads all 48 bits of the
address that ``mac_tx`` uses in one cycle, so a frame never starts with one
old and one new word.
WINDOW_LENGTH, HOLDOFF, BASELINE_SHIFT, ADMIT_LIMIT and SYNC_PERIOD take only
values in the ranges of the interface document. Any other value is refused with status 2
and the register keeps its value. A write to an RO register and a read of
CAPTURE_TRAIN or of a memory window report bad access. CAPTURE_STATUS reads
and CAPTURE_TRAIN writes report status 3 while proc_clk is in reset.

STATUS bits 2, 3 and 7 are cleared and bit 4 is set while proc_clk is held
in reset. Those bits come from ref_clk and proc_clk, and a lost reference
stops both clocks, so their registers would otherwise keep the values from
before the loss (``loss_reads`` case of the top-level testbench).

A weight or bias write goes to ``weight_address`` as the offset in the block
window (bits 15 to 0, bit 16 zero) with the written word. A map write goes to
``map_address`` as the cell with bits 15 to 0 of the word. Both are one-cycle
strobes in link_clk.

Weight sets
~~~~~~~~~~~

The rules are those of the protocol model document, section "Weight sets".
SHIFTS_SET0 and SHIFTS_SET1 belong to set 0 and set 1, so a write of them is
judged as a weight write to that set and, once accepted, reaches proc_clk
with the settings copy. A commit waits for that copy, so an event never
takes a set whose shifts are still on their way. The first row that
applies decides.

.. list-table::
   :header-rows: 1

   * - Operation and condition
     - Status
   * - weight, bias, SHIFTS_SET0, SHIFTS_SET1 or map write, or commit, while proc_clk is in reset
     - 3, nothing changed
   * - weight, bias or shifts write to the active set of the block
     - 2, nothing written
   * - weight, bias or shifts write to the other set while the status copy is invalid, proc_clk still uses that set, or an event carries it
     - 1, nothing written
   * - weight, bias or shifts write to the other set
     - 0, written
   * - commit
     - 0, answered once proc_clk uses the named sets

The status copy is a word per block from proc_clk that holds the set proc_clk
uses and the two in-use bits. link_clk asks for it again and again with a
request and an acknowledge, so every word was sampled after it was asked for.
A commit sets the active bits at once, invalidates the copy, and is answered
when a word asked for after the commit shows the named sets. A commit that
is still waiting when proc_clk enters reset is answered at once. A weight
or bias write with ``weight_write`` high in link_clk cycle ``n`` is in the
array's memory from cycle ``n + 5``, and a commit starts in that cycle at
the earliest. The active bits therefore change only after every write of
the set has landed, without any help from the latency of the settings
copy.

The in-use bits lag the array, so proc_clk also reports the old set as in
use for a few cycles after every switch. The guard follows from the stages
between the settings copy and the array. Let the proc_clk copy of the active
bit change on edge X, so that the status word shows the new set from
cycle X.

* The array takes ``active_set`` through ``ACTIVE_STAGES`` = k = 2
  registers, so a frame start in cycle X + k - 1 is the last one that can
  give an event the old set.
* That event raises ``set_in_use`` from cycle X + k.
* The register file passes ``set_in_use`` through s = 2 registers (one of
  them for the distance), so the status word shows the event from cycle
  X + k + s.

The old set must therefore count as in use in every cycle from X to
X + k + s - 1. The status word marks it in cycle X, in which the copy and its
one-cycle delayed value differ, and for GUARD = k + s - 1 = 3 cycles after
it. A word sampled in any cycle thus shows every event that carries the old
set. In simulation the register file stops with an error when ``set_in_use``
shows a set that the status word reports as neither active nor in use. The
weight-set bench (unit test document) drives events into layer 1 around the
switch and fails without the guard, and also without its first cycle.

The active bits are cleared at power-up only. A link_clk reset keeps them and
invalidates the status copy.


Settings copy
-------------

Every setting that proc_clk uses is copied as one set of 891 bits: both
``block_config_t``, CONTROL, the four layer-shift words, both capture
latencies, a toggle per block for CAPTURE_TRAIN and the active sets. The link
side raises a request after every change, proc_clk takes the whole set in one
cycle once the request has passed its synchronizer, and acknowledges. The
proc_clk copy is loaded in four slices, each enabled by its own register that
is high in exactly the cycle of the update (in simulation the copy stops with
an error otherwise), so no enable net spans the whole set. On the link side
each block's settings take the written field from their own register. Register
writes wait while the request is high, which is about 6 cycles, so proc_clk
never takes a half-written set. The set must reach the proc_clk registers
within two proc_clk cycles of routing delay, which is a constraint on
place and route.

After proc_rst the proc_clk copy holds the reset values, with CONTROL 0 so
that acquisition stays off, and ``config_valid`` is low. As soon as both
sides are out of reset the set is sent again. After link_rst the link side
sends the kept settings and active sets, which only power-up clears. A
changed CAPTURE_TRAIN toggle becomes a one-cycle ``capture_train`` pulse,
but not on the first copy after proc_rst, because both captures train anyway
when proc_clk leaves reset. proc_clk keeps the last toggle that it has seen
through link_rst, so a CAPTURE_TRAIN write whose copy a link_clk reset cut
off gives its pulse with the first copy after that reset.


Counters
--------

Every block counter except RECORDS counts proc_clk increments. Each of the
14 increments (seven per block) first enters a 32-bit backlog in proc_clk,
and an 8-bit gray count takes one step of the backlog per cycle while
link_clk is out of reset. The gray count crosses into link_clk through three
register stages. While link_rst is asserted, seen in proc_clk through two
stages and a third register in each source, the backlog holds the
increments, so nothing is lost however long the PHY clock is missing. Each
source registers its amount, and the amount less one, on entry. The backlog
then takes one of the two sums, and a flag registered beside it says whether
the backlog holds a count, so the step that drives the gray count comes from
registers alone. The flag compares the backlog with the two values at which
the sums would be zero, which are registered with the amount, so it needs
no adder. The three receive counts (REQUESTS_RECEIVED, FRAMES_BAD and
PAUSES_RECEIVED) cross from rx_clk through the same sources, with link_rst
seen in rx_clk through two stages. They have no reset, so an rx_clk reset
loses none of them, and every frame that arrives while link_clk is stopped
waits in the backlog and is counted when link_clk returns, modulo 2**32.
Stepping stops once link_rst is seen, which the clock monitor asserts 64
oscillator cycles (about 1 us) after link_clk stops. A gray count can
therefore move by at most about 150 steps past the last visit of its slot,
below its range of 256, even when link_clk stops while a backlog drains.
RECORDS and the link_clk share of DROPS_OUTPUT
are amounts in link_clk, which enter through a register and wait in a
32-bit register per counter until their slot is visited. Whether a visit
takes the waiting amount is decided a cycle ahead, from the next slot. Each
source keeps its own register of the absent flag, which Yosys would
otherwise share between all fourteen.

A round-robin pass visits the 22 slots in link_clk, one per cycle, and adds
the step since the last visit, or the waiting amount, to the counter word in
a LUT RAM. A counter therefore lags its events by at most about 40 cycles
plus its backlog, and between two visits a gray count moves by at most 23
steps at equal clock rates, well below its range of 256. The pass, the
words and the backlogs are cleared at power-up only. Neither proc_rst nor
link_rst stops or clears them, so a counter read after either reset
continues from its value before it. A counter read returns the value
before or after an increment of the same cycle, and the increment is never
lost. The counter word is read into a register in the cycle after the
request is taken, which is still a cycle before the register file selects
the read value, so a read takes no longer than before.

Accounting
~~~~~~~~~~

``link_accounting`` makes sure that every trigger ends as exactly one
counted outcome across resets. It keeps four tallies, each cleared at
power-up only.

.. list-table::
   :header-rows: 1

   * - Tally
     - Clock
     - Up
     - Down
     - Emptied into
   * - events in a chain, per block
     - proc_clk
     - TRIGGERS increments
     - every other proc_clk outcome, records as built by the energy stage
     - DROPS_RESET, while every unit of the chain is held in reset
   * - records in the merge and its stage register, per block
     - proc_clk
     - records built
     - records written into the outbound FIFO, merge drops, stage records that the closing FIFO refused or that the stage register discarded while the FIFO was closed
     - DROPS_OUTPUT, while proc_rst is asserted
   * - records in the outbound FIFO, per block
     - written in proc_clk, read in link_clk
     - records written
     - records read
     - DROPS_OUTPUT, once the write port is seen closed
   * - records on the link side, per block
     - link_clk
     - records read from the outbound FIFO
     - records in record frames sent, records dropped by the outbound path
     - DROPS_OUTPUT, while link_rst is asserted

A tally takes exactly the increments that the counters take, and it is
emptied only while the units behind it are held in reset, when all their
increments are zero. Every loss is therefore counted once, and no outcome
of a destroyed event can arrive after its tally was emptied.

Every input of the accounting is registered where it is produced and again
where it enters, because the chains sit in the block regions and the
accounting in the link band. The front end, admission and fine-window counts
are register outputs of their units, and the energy stage registers the
record count itself (a record that the merge took in the cycle before a
reset is still counted, because that register has no reset). The accounting
takes every proc_clk input, including proc_rst and the chain resets,
through two registers, and the record count through one. The tallies
therefore see increments and resets in exactly their original alignment,
three cycles late, and each reset reaches the tally adders from a local
register. The four drops inside a chain (pile-up, coarse, queue and fine)
are summed beside the second input registers, the net change of each tally
from that sum one cycle ahead, and every amount leaves for the counters from
a register.

The link_clk inputs and a local copy of link_rst pass three registers. The
FIFO reads and their block bit take the first of them in ``link_engine``,
straight from the FIFO's read flags and its EBR read register. The gray
count of records written passes three stages more than the three of its
crossing (the last one decodes it), so the FIFO snapshot keeps its
alignment with the reads. In proc_clk the FIFO writes are counted from the
registered stage terms, a cycle after the write, and the write port's open
flag passes two registers to stay beside them. The amounts for RECORDS and
DROPS_OUTPUT leave through two more registers, and the counters take them
into a register of their own. The records and drops therefore reach their
counters about eight link_clk cycles after they happen, well inside the lag
of 1 us that the interface document allows for a counter ("Block
registers").

The units of the link side act on their own copies of link_rst, a cycle
after link_rst (clocks document, section "Reset copies"), so the outbound
stage may still report records dropped, and the arbiter a frame sent, in
the first cycle of link_rst. In every cycle in which it empties, the link-side tally still
takes the net change of that cycle, so those records are counted once, as
sent or dropped, and the rest of the tally goes to DROPS_OUTPUT. No unit reports a record in the
first cycle after link_rst, because its copy is still high then.

The FIFO tally compares the records written, counted in proc_clk and
carried to link_clk as a gray count, with the records read. The write
port's open flag crosses in the same register stages as the count. A write
needs the port open in the cycle before, so a snapshot that shows the port
closed holds every record written before it closed and none written after
it reopened. Two such snapshots in a row settle the tally, and the records
written and never read are the ones that the reset discarded.

The records sent per block come from the outbound stage, which follows the
payload of every record frame that the transmitter takes and counts the
records of each block (``records_sent``). The frame type gives 24 or 64
bytes per record, and bit 0 of record byte 11 the block. The counts hold
until the next record frame starts, and the accounting takes them with
``record_frame_sent``, once the RGMII cells have taken the last FCS byte of
the frame (section "Transmit"). The records of a frame that a link_clk reset
cuts off before then, in its payload, padding or FCS, therefore stay in the
link-side tally and are counted in DROPS_OUTPUT, as the interface document
says, since the host receives that frame damaged. ``drop_add`` from the outbound stage carries the
records of frames discarded at a full or down ring and of a ring emptied by
a reference loss.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - proc_rst
     - Merge heads, output stages and outbound FIFOs are cleared. Their records are counted in DROPS_OUTPUT and the events inside the chains in DROPS_RESET. Records released while the FIFO is closed after the reset are counted as output drops. The proc_clk settings return to their reset values until the copy arrives. Counters, registers and frames in link_clk are kept. Weight, map and commit operations report status 3.
   * - link_rst
     - Registers, the active sets and the counters are kept. The outbound buffer and the rings are emptied, their records and those of the outbound FIFO are counted in DROPS_OUTPUT, and the running count restarts at 0. ``tx_en`` is low from the first reset edge and the pause ends a cycle later. The other link_clk units act on their own copies of link_rst, from the second reset edge until the edge after link_rst falls (clocks document, section "Reset copies"). The request ring is emptied and the register engine expects sequence number 0. Received frames are still judged and counted, and requests among them are discarded. The outbound FIFO closes, so the merge drops records until it reopens.
   * - rx_rst
     - The frame being received is lost and so are the requests waiting in the ring. A request that is being handed to the engine is finished first, and the receive side restarts behind it.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Method
     - Bound
   * - records
     - proc_clk, link_clk
     - two ``cdc_fifo`` of 16 x 256 and 16 x 257 bits in step
     - gray pointers
   * - ``buffer_full``
     - link_clk, proc_clk
     - two-stage synchronizer
     - a late flag only delays a drop decision by 3 cycles
   * - settings, 891 bits
     - link_clk, proc_clk
     - request and acknowledge, data held stable
     - data must arrive within two proc_clk cycles
   * - weight set status, 6 bits
     - proc_clk, link_clk
     - request and acknowledge, data held stable
     - data must arrive within two link_clk cycles
   * - block counts, 14 x 8 bits
     - proc_clk, link_clk
     - gray count stepped from a 32-bit backlog, three stages
     - one count step per source cycle
   * - receive counts, 3 x 8 bits
     - rx_clk, link_clk
     - gray count stepped from a 32-bit backlog, three stages
     - one count step per source cycle
   * - ``link_rst``
     - link_clk, rx_clk
     - two-stage synchronizer, then a register in each count source
     - level, holds the receive counts in their backlogs
   * - PAUSE toggle
     - rx_clk, link_clk
     - three-stage synchronizer
     - one change per PAUSE frame
   * - PAUSE quanta, 16 bits
     - rx_clk, link_clk
     - held register, taken when the PAUSE toggle changes
     - stable for a whole frame before and after
   * - request descriptors
     - rx_clk, link_clk
     - ``cdc_fifo``, 4 x 59 bits
     - gray pointers
   * - request bytes
     - rx_clk, link_clk
     - dual-clock block RAM, gray read pointer back
     - read only behind a descriptor
   * - ``proc_rst``, ``rx_rst``
     - own, link_clk
     - two-stage synchronizer
     - level
   * - STATUS and CAPTURE_STATUS inputs
     - any, link_clk
     - two-stage synchronizer per bit
     - quasi-static, fields may tear
   * - ring commands, completions, slot words, SDRAM ready
     - link_clk, ref_clk
     - see the SDRAM document, section "Clock crossings"
     -

The settings, status word and PAUSE quanta paths are unconstrained in
nextpnr and must be bounded in the routed delays.


Sizes and margins
-----------------

Link bandwidth
~~~~~~~~~~~~~~

A record frame costs 50 bytes on the wire besides its records: preamble and
SFD (8), MAC header (14), payload header (12), FCS (4) and gap (12). A frame
closes at the latest FLUSH_TIME after its first record, so with records
arriving continuously there are at most 200,000 frames per second. At the
full rate of 800,000 records per second the link carries at most
800,000 x 24 x 8 = 153.6 Mb/s of records and 200,000 x 50 x 8 = 80 Mb/s of
overhead, 233.6 Mb/s or 23 % of the link. Padding adds 10 bytes only to a
frame of one record. A full frame of 61 records is 1,514 bytes on the wire
(12.1 us). Calibration mode needs about 490 Mb/s (modes document, section
"Link load").

Outbound buffer in time
~~~~~~~~~~~~~~~~~~~~~~~

At the full record rate the buffer takes 800,000 x 6 words of records and
200,000 x 3 words of headers, 5.4 million words per second, so its 4,096
words last 0.76 ms. With full frames of 61 records it lasts 0.85 ms, and the
outbound FIFO adds 16 records (20 us). A PAUSE quantum is 64 cycles (0.512 us),
so at the full rate a pause longer than about 1,480 quanta turns records into
output drops. In calibration mode the buffer takes 13.4 million words per
second and lasts 0.31 ms, about 600 quanta.

Flush timer
~~~~~~~~~~~

FLUSH_TIME = 625 cycles of 8 ns is 5.0 us. A record that waits for the timer
leaves the assembler at most FLUSH_TIME + 5 cycles (FLUSH_TIME + 15 in
calibration mode) after it was taken and reaches the MAC about 8 cycles
later.

Latency
~~~~~~~

With the link not paused, the link adds to a record's latency, beyond its
wait for the other block's watermark:

.. list-table::
   :header-rows: 1

   * - Stage
     - Latency
   * - merge, watermark delay and release
     - 10 proc_clk cycles, 0.08 us
   * - outbound FIFO, input register and record write
     - about 15 cycles, 0.12 us
   * - flush timer and close
     - 5.0 us
   * - frame in progress, a response of 1,538 bytes or a record frame of 1,514
     - 12.3 us
   * - one response sent before the record frame
     - 12.3 us
   * - the record's own frame
     - 12.1 us

The latency budget of the design document counts one frame in progress and
the record's own frame. When a register response waits while a record frame
is on the wire, the response goes first, and the record waits one more frame
of up to 12.3 us. Record frames waiting in the buffer ahead of the record's
own frame are not in the budget either.


Timing and resources
--------------------

``link_engine`` was placed and routed out of context (Yosys ``synth_ecp5
-nowidelut``, nextpnr-ecp5 ``--out-of-context --placer static``, LFE5U-85F,
CABGA756, speed 8) with all three clocks constrained to 167 MHz. The register
engine does not exist yet and was replaced by a placeholder that registers
every input and drives every output from a register, 223 flip-flops and no
logic. Its inputs and outputs are therefore timed as register endpoints.

.. list-table::
   :header-rows: 1

   * - Seed
     - proc_clk
     - link_clk
     - rx_clk
   * - 1
     - 202.3 MHz
     - 176.2 MHz
     - 185.9 MHz
   * - 2
     - 189.9 MHz
     - 181.1 MHz
     - 210.5 MHz
   * - 3
     - 191.7 MHz
     - 179.6 MHz
     - 204.2 MHz
   * - 4
     - 189.9 MHz
     - 186.2 MHz
     - 224.0 MHz

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
   * - TRELLIS_COMB (LUT4, carry and distributed RAM)
     - 4,453
   * - TRELLIS_FF
     - 6,359, of which 223 in the placeholder
   * - DP16KD
     - 10
   * - TRELLIS_RAMW, one per 16 x 4 distributed RAM
     - 133

The counters and the accounting were later synthesized alone with Yosys
(``synth_ecp5 -nowidelut``), without place and route.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - TRELLIS_FF
   * - ``link_counters`` before the backlogs and link_clk amounts
     - 522
     - 102
     - 887
   * - ``link_counters``
     - 872
     - 398
     - 1,394
   * - ``link_accounting``
     - 542
     - 122
     - 197

Most of the increase is the 14 backlogs of 32 bits, which keep the counts
of proc_clk while link_clk is missing. Both versions of ``link_counters``
also use 36 TRELLIS_DPR16X4.

The count paths were then cut with registers (commits 38b48e0 and
92f6b63). In the placement of full-size run 12 (netlist of commit b1f5561),
``scripts/placed_paths.py`` estimated the paths below, which combined the
record handshake, the tally adders and the backlog adder in one cycle and
crossed between the block regions and the link band. After the change each
unit was placed and routed alone with ``make ooc FREQ=167``, seed 1, on
commit 38b48e0 (``link_accounting`` and ``register_file``, which contains
the counters) and on commit 92f6b63 (``link_counters``).

.. list-table::
   :header-rows: 1

   * - Path
     - Run 12 estimate
     - Worst path of the unit alone
   * - merge head through the record count and tally to a backlog (proc_clk)
     - 27.0 ns
     - 3.82 ns in ``link_accounting``, 5.40 ns in ``link_counters``
   * - backlog to backlog in a count source (proc_clk)
     - 15.1 ns
     - 5.40 ns in ``link_counters``
   * - proc_rst to the counters and tallies (proc_clk)
     - 22.4 ns
     - 3.82 ns in ``link_accounting``
   * - link_rst to the counters and the link-side tally (link_clk)
     - 24.8 ns
     - 5.04 ns in ``link_accounting``, 5.71 ns in ``link_counters``
   * - capture status to the read value register (link_clk)
     - 12.9 ns
     - 5.45 ns for the worst link_clk path of ``register_file``

On commit 38b48e0 the flag of a count source was set from the backlog sums
and their 32-bit zero test. That path took 6.00 ns in ``link_counters`` and
6.09 ns in ``register_file``, short of 167 MHz, and commit 92f6b63 replaced
it with the compares. ``register_file`` was not placed again after that
commit. The full design was not placed again with these units either, so
the paths that cross between the regions are register to register by
construction but not yet measured.

Hold times and the paths between clocks were not analysed in these runs.
The slowest paths are the record write and flush logic of the frame
assembler and the register decode in link_clk, the head comparison of the
merge and the outbound FIFO flags in proc_clk, and the request ring pointers
in rx_clk. Every block RAM output goes straight into a register, because
Yosys does not use the output register of the block RAM and its
clock-to-output time is 4.26 ns.

Registered link paths
~~~~~~~~~~~~~~~~~~~~~

The whole ``link_engine``, with the real register engine, was placed and
routed alone with the steps of ``make ooc UNIT=link_engine FREQ=167`` on
seeds 1 and 2, before the registered link paths (commit 43e4c6e) and with
them and the reset copies (commit d181a6b). runs/ooc-units.md gives the
paths and the steps between.

.. list-table::
   :header-rows: 1

   * - Clock
     - Seed
     - 43e4c6e
     - d181a6b
   * - link_clk
     - 1
     - 119.1 MHz
     - 156.4 MHz
   * - link_clk
     - 2
     - 120.2 MHz
     - 149.7 MHz
   * - proc_clk
     - 1
     - 156.8 MHz
     - 147.3 MHz
   * - proc_clk
     - 2
     - 164.5 MHz
     - 173.2 MHz
   * - rx_clk
     - 1
     - 183.1 MHz
     - 220.0 MHz
   * - rx_clk
     - 2
     - 201.2 MHz
     - 195.5 MHz

link_clk and proc_clk still miss 167 MHz. The worst link_clk paths are an
outbound FIFO EBR into the assembler's held record through one LUT
(6.39 ns, of which 4.26 ns is the EBR clock-to-output), and the byte of a
slot reader through the arbiter into the MAC's payload queue (6.68 ns). The
worst proc_clk path is the accounting's sum of the chain increments
(6.79 ns). Most of each is routing inside the unit. The reset copies show
only in the whole design, where link_rst is one net from ``reset_sync``.

Three later changes leave every port of the unit cycle for cycle the same:

* The frame assembler keeps its output valid in two registers with one next
  state, ``out_valid`` for its own refill and the kept ``frame_valid`` for
  the outbound stage, whose route and ring write decisions start from it.
  In simulation the assembler stops with an error if the two differ.
* The outbound stage loads its command register in every cycle in which the
  register is free, and not only when a decision loads a command. Its word
  is taken by the command FIFO only while ``command_valid`` is set, so the
  words loaded in idle cycles are never used, and the decisions no longer
  drive the enables of its 34 flip-flops.
* The outbound stage registers the flags that a ring write may take a byte
  (``record_open``, ``snapshot_open``: the port is its own and no word or
  descriptor waits) from the next state of the port and of the two pending
  flags. ``frame_ready``, ``snapshot_ready`` and the packing enables start
  from them. In simulation the stage stops with an error if a flag differs
  from the port state that it replaces.

With these changes the unit alone reaches 154.2 to 158.8 MHz on link_clk
over seeds 1 to 4 (142.4 to 152.8 MHz before them, commit 419d2b8), still
short of the 167 MHz that a third of slack over 125 MHz asks. The run
record "Units alone, out of context", section "Link engine, attempts
towards 167 MHz", lists the paths that are left.


Verification
------------

The smoke bench ``tb/unit/link/run.sh`` builds ``link_engine`` with the
stand-in register engine ``tb/unit/link/register_engine_standin.sv``, which
runs reads, writes and commits in order and ignores the sequence rules. It
elaborates the units with Yosys first, then runs in Verilator with proc_clk,
link_clk and rx_clk at slightly different periods, and ends with the line
``N passed, M failed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - 160 records per block, slow then in bursts, with equal times across blocks
     - every record in time order with block A first on a tie, preamble, SFD, addresses, EtherType, FCS, frame length and padding, running count, 1 to 61 records per frame, gap of at least 12 cycles, close FLUSH_TIME to FLUSH_TIME + 5 cycles after the first record
   * - request with a write, reads of the register, ID and a memory window, and weight writes to both sets
     - response layout, read value, status 2 for the memory read and the active set, one weight strobe, the setting in proc_clk, the coarse window reset values
   * - commit of block A to set 1, then weight writes to both sets, with rx_rst while the request is handed over
     - commit answer, ``active_set`` in proc_clk, statuses after the switch, response after the reset
   * - PAUSE of 200 quanta while records flow, then 65,535 quanta ended by 0
     - no frame for 12,800 cycles after the frame in progress, resumption within 40 cycles, resumption at ``q = 0``
   * - counter read
     - TRIGGERS, RECORDS, FRAMES_SENT, PAUSES_RECEIVED and REQUESTS_RECEIVED
   * - 500 more records per block during a pause of 65,535 quanta, then 0
     - some output drops, records sent plus DROPS_OUTPUT equal to the records offered, time order of the records sent
   * - link_clk stopped and link_rst asserted 1 us later, then 300 requests, 300 PAUSE frames and 300 frames with a bad FCS, link_clk back after 1 us and link_rst released 10 us later, then a PAUSE of 0x0123 quanta
     - REQUESTS_RECEIVED, FRAMES_BAD and PAUSES_RECEIVED each grown by every frame sent, one quanta load of 0x0123

``run.sh faults`` runs the bench six times, each with one planted fault
(``+fault=1`` to ``6``: a flipped frame byte, a swapped expected record, a
wrong expected read value, a longer expected pause, a later expected close
and one more expected record), and fails unless every run reports its check.

On the RTL of commit 9135798, where link_rst also held the frame logic, the
three counts of the stopped-clock step grew by 1, 0 and 2 (the requests and
PAUSE frames sent after the return), and with the backlog kept from holding
(``dest_absent`` tied low in a copy) they grew by 45, 44 and 46, because each
8-bit gray count wrapped once. A copy that loaded the quanta with bit 0
inverted failed the quanta check and two of the pause checks.

The bench does not check resets of proc_clk or link_clk in mid-traffic,
underrun, the settings copy after a reset, the weight-set status after a
link_clk reset, or the counters at the full increment rate.
