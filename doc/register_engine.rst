Register engine
===============

``register_engine`` answers the register requests that you send to the
module. It runs in link_clk between ``mac_rx``, which hands it one good
request frame at a time, and ``link_arbiter``, which sends its responses. It
checks each request while the frame arrives, applies the sequence rules of
the protocol model document, section "Sequence rules", runs the operations
in order on the register bus of ``register_file`` and builds one response for
every request. The response of the last executed request is kept, so that a
repeat of that request is answered again without running it a second time.
The frame layouts and status codes are those of the interface document,
section "Register protocol".


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - link_clk, link_rst
     - in
     - 1, 1
     - clock and its reset, asserted at once and released on the clock. The engine acts on its own copy of link_rst, a cycle later
   * - request_valid, request_byte, request_last, request_ready
     - in, in, in, out
     - 1, 8, 1, 1
     - request payload from byte 0, FCS removed, padding included
   * - request_source
     - in
     - 48
     - source address of the request, held for the whole frame
   * - bus_request, bus_write, bus_address, bus_wdata
     - out
     - 1, 1, 24, 32
     - one register operation, held until bus_done
   * - bus_done, bus_rdata, bus_status
     - in
     - 1, 32, 3
     - one cycle, with the read value and the operation status
   * - commit_request, commit_mask, commit_sets
     - out
     - 1, 2, 2
     - one commit, held until commit_done
   * - commit_done, commit_status, active_sets
     - in
     - 1, 3, 2
     - one cycle, with the commit status and the active sets
   * - module_id
     - in
     - 16
     - MODULE_ID, for the response header
   * - response_valid, response_byte, response_last, response_ready
     - out, out, out, in
     - 1, 8, 1, 1
     - response payload without padding
   * - response_destination
     - out
     - 48
     - source address of the request, held for the whole response


Receiving a request
-------------------

``request_ready`` is high whenever the request buffer is free. The engine
then takes one byte per cycle into a register and from there into the
buffer, and parses the frame one cycle behind its arrival, so that the
parser works from a register and not from the receive queue. It keeps the sequence number, the host tag and the number of
operations, walks the operation list by the sizes of the interface document,
and adds up the bytes that the results will need. Once the last byte is in,
``request_ready`` stays low until the engine no longer needs the buffer, so
the next request waits in the receive ring of ``mac_rx``.

A request is malformed when any of these holds:

* the frame ends before byte 9, the number of operations
* the frame ends inside the operation list
* an operation code is not one of 0x01 to 0x05
* the results would not fit in a response of 1,500 payload bytes, that is,
  they need more than 1,487 bytes
* the frame is longer than 1,500 bytes

Bytes after the last operation are ignored, so padding and any other
trailing bytes do no harm. The frame type, version, MODULE_ID and flags of
the request are not checked. The mask and target bytes of a commit use bits
1 to 0 only. Note that a block write can carry at most 370 words, because
its request must fit in one frame, and a block read can ask for at most 370
words, because its response must.


Sequence rules
--------------

The engine keeps ``last``, the number of the last executed request, its host
tag and its response. After power-up and after every link_rst, ``last`` is
0xFFFF and the stored response is invalid. A complete request with number
``n`` and tag ``t`` is handled by the first row that applies.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
     - Request status
   * - the request is malformed
     - execute nothing, keep ``last`` and the stored response
     - 3
   * - ``n = last + 1`` modulo 2\ :sup:`16`, and ``n`` is not 0 unless the request has no operations
     - execute the operations, store the response, ``last = n``
     - 0
   * - ``n = last``, the stored response is valid and its tag is ``t``
     - send the stored response again
     - 1
   * - any other request
     - execute nothing
     - 2

Every response echoes ``n`` and ``t`` and carries ``last + 1`` as the
expected number. A response with status 2 or 3 has no results.

The protocol model document does not say whether a malformed request with
the expected number advances ``last``. The engine does not advance it, so
the stored response stays valid and a correct repeat of the previous request
is still replayed. A malformed request is answered with status 3 whatever
its number, because you can then tell a broken frame from a lost count.


Executing operations
--------------------

The operations run in order, one at a time. A fetch unit keeps a ring of
eight request bytes filled from the request buffer, and the engine takes the
code, address, count and values from the ring. Every operation gets a
result, whatever the status of the operations before it.

.. list-table::
   :header-rows: 1

   * - Operation
     - Bus activity
     - Result
   * - Read
     - one read
     - the bus status and ``bus_rdata``
   * - Write
     - one write
     - the bus status
   * - Block write
     - one write per word at consecutive addresses, up to the first word with a status other than 0
     - the words written before that word, and its status (0 if every word was written)
   * - Block read
     - one read per word at consecutive addresses, up to the first word with a status other than 0
     - the words read before that word with their values, and its status
   * - Commit
     - one commit with the mask and the named sets
     - ``commit_status`` and ``active_sets`` after the commit

A block operation with count 0 makes no access and reports 0 words and
status 0. The bus carries 24 address bits. An address of 2\ :sup:`24` or
more, including a block that runs past 0xFFFFFF, is answered with status 2 for
that word without a bus access. After a block write stops early, the engine
skips the values that are left and goes on with the next operation.

Every commit goes to the register file, also one that names the sets that
are already active. Only the register file knows when proc_clk uses the named
sets, and after a reference loss or a link_clk reset it may not use them yet
(see the protocol model document, section "Findings", COMMIT_KEEPS_STATUS).
A commit while proc_clk is held in reset comes back with status 3.

The bus follows the merge and Ethernet link document, section "Register
bus". Within a block the engine normally keeps ``bus_request`` high from one
word to the next, with the next address and value from the cycle after
``bus_done``. It needs ``bus_done`` at least one cycle after an operation
starts, and the register file takes at least four. ``bus_request`` and ``commit_request`` are never
high together.


Building and sending the response
---------------------------------

The results are written into the response buffer from address 0, one byte
per cycle. The status and count of a block operation are written last, in
front of its values. The 13 header bytes are not stored. They come from
registers when the response is sent, so a rejected or malformed request is
answered without touching the stored response.

.. list-table:: Header as sent
   :header-rows: 1

   * - Byte
     - Executed
     - Replayed
     - Rejected or malformed
   * - 0-1
     - 0x10, 0x01
     - 0x10, 0x01
     - 0x10, 0x01
   * - 2-3
     - MODULE_ID after the operations
     - MODULE_ID when the repeat is judged
     - MODULE_ID when the request is judged
   * - 4-7
     - ``n``, ``t``
     - ``n``, ``t``
     - ``n``, ``t`` (0 for bytes that a short frame does not reach)
   * - 8-9
     - ``n + 1``
     - ``n + 1``
     - ``last + 1``
   * - 10
     - 0
     - 1
     - 2 or 3
   * - 11
     - 0
     - 0
     - 0
   * - 12
     - number of operations
     - number of operations
     - 0

A request that writes MODULE_ID therefore gets its response with the new
value. Only executed requests change MODULE_ID, so a replay carries the same
value as the original response.

The response goes to the source address of the request that it answers, which
is the address of the repeat for a replay. Once ``response_valid`` is high,
the engine offers a byte in every cycle until ``response_last``, because
``mac_tx`` sends an error byte if its queue runs dry. A four-byte output
queue behind two read stages keeps this up while ``response_ready`` stays
high. A byte is fetched while the queue and the two stages hold fewer than
four bytes, counted without the pop of the same cycle, so that the fetch
does not wait for the MAC, and the queue still never runs dry. With any other pattern of ``response_ready`` a byte stays offered until
it is taken. ``mac_tx`` adds the padding.

The engine takes in the next request while a response is being sent, but it
starts no decision until the last byte has left. A request to execute
therefore never writes into the buffer that is still being sent.


Buffers and timing
------------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Holds
   * - request buffer
     - 2,048 x 8, one EBR
     - the request being parsed or executed
   * - response buffer
     - 2,048 x 8, one EBR
     - the results of the last executed request, also the stored response
   * - fetch ring
     - 8 bytes, LUT RAM
     - request bytes ahead of execution
   * - output queue
     - 4 bytes, registers
     - response bytes ahead of ``response_byte``

Both EBR reads are followed by a second register, because the EBR output
leaves the block unregistered about 4.3 ns after the clock. The times below
count from the cycle in which the last request byte is taken to the first
response byte. They were measured in simulation with ``register_file``
behind the engine before the input register was added, and the register
adds one cycle to each. The unit bench confirms the added cycle: with
``+latency=`` it writes the time of every response, and between the engine
without and with the register every one of the 66,735 responses came
exactly one cycle later, except 485 in the tests whose access times or
``response_ready`` are random (runs/ooc-units.md).

.. list-table::
   :header-rows: 1

   * - Request
     - Cycles to the first response byte
   * - rejected, malformed or replayed
     - 8
   * - executed, without operations
     - 10
   * - one read or one write
     - 31
   * - block read of 16 block registers
     - 110
   * - block write of 370 weight words
     - 1,880
   * - commit, proc_clk running
     - 35

A word of a block costs 5 cycles, the 4 of the register file and one for the
engine. Writes of settings registers wait for the settings copy and take
about 10. The largest block write therefore takes 15 us before its response
starts, and the largest response, 1,500 bytes, is 12.3 us on the wire.


Reset
-----

The engine takes link_rst through a register of its own and acts on that
copy, a cycle after link_rst (clocks document, section "Reset copies"). The
copy sets ``last`` to 0xFFFF and marks the stored response invalid, so a
repeat of a request executed before the reset is rejected with expected
number 0. ``request_ready`` and ``response_valid`` are gated by the copy, so
no port moves a byte from the second cycle of link_rst until the first
cycle after it. In the first cycle of link_rst the receive side and the
arbiter still run on their own copies, so a byte that moves then is lost
with the rest of the request or response. ``bus_request`` and
``commit_request`` fall at the second clock edge of the reset, while the
register file is held by its own copy. A request or response in progress is
lost, and ``mac_rx`` and ``mac_tx`` lose theirs with the same reset.
``request_ready`` is high from the second cycle after link_rst ends.


Timing and resources
--------------------

``register_engine`` was synthesized alone with ``synth_ecp5 -nowidelut`` and
placed and routed with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --freq 167 --placer static``, first on four seeds before
the input register, and then on seeds 1 and 2 with it (d72350d,
runs/ooc-units.md).

.. list-table::
   :header-rows: 1

   * - Engine
     - LUT4 (logic)
     - CCU2C
     - LUT RAM (DPR16X4)
     - FF
     - EBR
     - Fmax (MHz)
   * - without the input register
     - 914
     - 174
     - 8
     - 856
     - 2
     - 178.8, 175.9, 170.4, 173.1 on seeds 1 to 4
   * - with the input register
     - 911
     - 174
     - 8
     - 867
     - 2
     - 180.2, 180.6 on seeds 1 and 2

Without the input register every seed met 167 MHz with 0.1 to 0.4 ns to
spare, and the slowest paths led into the load of the result writer, the
result sum of the parser and the response fields. The same RTL placed on
seed 2 in a later run reached only 166.4 MHz (runs/ooc-units.md). With the
register the slowest paths are the output queue count into ``send_left``
and the stage into ``words_done``.


Verification
------------

The unit bench in ``tb/unit/register_engine`` drives the engine ports
directly. A stand-in register file answers the bus after a set number of
cycles or after a random number of 1 to N cycles, refuses address ranges
with status 1, 2 or 3 on command, and answers commits after a set delay. It
also keeps a simple model of the weight-set rules (active sets, events in
flight, reference loss and the reference-loss count) and of the marker
registers, so that the protocol cases can run. Run the bench with::

    tb/unit/register_engine/run.sh

The script lints the engine, then ``make_stimulus.py`` writes every request
and the expected bytes of every response. It holds a reference of the engine
and of the stand-in, checks each case's expectations against it and encodes
the responses with the encoder of ``model/frames.py``. The bench then compares
every response byte and the destination, and checks these rules in every
cycle:

* no byte moves on a port while the engine's copy of link_rst is high, which
  the bench follows a cycle behind link_rst
* a response byte stays offered and unchanged until it is taken
* with the MAC pattern of ``response_ready``, no cycle without a byte inside a frame
* ``response_destination`` is constant within a frame
* a bus or commit request stays unchanged until it is done, and the two are never high together

Each test starts from power-up. The bench prints one line per test and ends
with ``N passed, M failed``. ``run.sh faults`` changes byte 10 of the first
expected response and passes only if the bench reports that test as failed.
It does (``byte 10 is 00 where 01 was expected``, 41 passed, 1 failed).

Every case of ``tests/cases/protocol`` whose name starts with ``register_``
is replayed. A ``weight_write`` is a block write of four words into the
weight window of the named set, a ``commit`` names the set for block A, a
``marker_read`` is a block read of 0x0030 to 0x0033 and a ``time_write`` is a
block write of RESYNC. Before a ``reset``, ``reference``, ``trigger`` or
``drain`` step the bench waits until every request sent so far has reached
the stand-in. ``trigger``, ``drain`` and ``expect record`` act on the model of
events in the stand-in. They check that the engine carries statuses and
commits through, and say nothing about the register file itself. The
``sweep`` of ``register_commit_keeps_status`` is run as 17 separate tests. The
eight ``outbound_`` cases are listed as not applicable in the run output,
because they need the record path, the SDRAM ring and the MAC.

.. list-table:: Directed tests
   :header-rows: 1

   * - Test
     - Checks
   * - basic_operations
     - every operation, block read over written words, commits of both blocks, counts of 0, an RO write, a read of a memory window
   * - module_id_follows_register
     - MODULE_ID in the response of the request that writes it, in a reject and in a replay
   * - replay_after_response_sent
     - replay long after the response left, replay to another source address, a repeat with another tag rejected
   * - reject_after_link_reset
     - repeat after the reset rejected with expected number 0 and not executed, number 0xFFFF with the old tag rejected, number 0 with operations rejected
   * - request_in_first_cycle_after_reset
     - a request offered during link_rst is taken in the first cycle after the engine's copy falls, the second after link_rst
   * - back_to_back_requests
     - 21 requests queued at once, with repeats and wrong numbers
   * - response_ready_stalls
     - random ``response_ready`` and gaps in ``request_valid``
   * - malformed_requests
     - each malformed case above, a malformed request with the expected number, a malformed repeat, trailing bytes, results of exactly 1,487 bytes and of 1,489
   * - blocks_at_frame_limit
     - block write of 370 words in a request of 1,497 bytes, block read of 370 words and its replay
   * - block_stops_at_first_failure
     - status 1, 2 and 3 in mid-block, skipped values, addresses above 0xFFFFFF, access times of 1 cycle and random
   * - weight_sets_and_commits
     - statuses of weight writes, commits without the reference, stale RESYNC
   * - reset_in_mid_traffic
     - link_rst while a long response is sent and while a block write runs
   * - random_traffic_seed1 to 3
     - 300 random requests each, with repeats, wrong numbers, new tags and random timing
   * - sequence_wraps_after_0xFFFF
     - 65,540 requests, number 0 after 0xFFFF only without operations, replay of 0xFFFF

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
   * - ``run.sh``
     - 42 passed, 0 failed (26 case runs, 16 directed tests, 66,734 responses compared)
   * - ``run.sh faults``
     - the changed byte reported, 41 passed, 1 failed
   * - Verilator line coverage of ``register_engine.sv``
     - every line except the ``default`` branch of the operation state

Ten faults were planted by hand, one at a time, in copies of the RTL, and the
bench was run without the wrap test. Each made at least one test fail.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - First failing test
   * - replay without the tag check
     - register_no_expected_number
   * - ``last`` reset to 0
     - register_active_bit_resets
   * - number 0 executed with operations
     - reject_after_link_reset
   * - skip after a failed word that ignores the staged value
     - block_stops_at_first_failure
   * - ``response_valid`` not gated by link_rst
     - reset_in_mid_traffic
   * - replay sent with status 0
     - register_reset_to_zero
   * - result limit one byte too high
     - malformed_requests
   * - ``request_ready`` not gated by link_rst
     - request_in_first_cycle_after_reset
   * - stored response kept valid at link_rst
     - reject_after_link_reset
   * - commit with the mask in place of the named sets
     - register_commit_keeps_status

The real ``register_file`` was run behind the engine only for the timing
figures above and for one short sequence of reads, writes, block operations,
commits, a replay and a commit during proc_rst. Those responses were decoded
and read, not compared by a script. Not verified here: the engine inside
``link_engine`` with ``mac_rx`` and ``link_arbiter``, a run on the
synthesized netlist, and the weight-set and marker rules of the register
file, which the stand-in only imitates.
