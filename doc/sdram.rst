SDRAM controller and rings
==========================

The SDRAM holds two rings. The record ring rides out link pauses: while the
link is paused, or while the ring still holds frames, every record frame
goes into it and leaves from it in order. The snapshot ring carries every
snapshot frame, so that snapshots never delay records. The ring pointers,
counts and routing live in link_clk (``outbound_ring``), and the controller
and the order of SDRAM commands in ref_clk (``sdram_ring_port`` and
``sdram_controller``). ``sdram_ring`` joins them with two ``cdc_fifo`` and
two dual-clock slot memories, and ``sdram_io`` holds the I/O cells in the
top level.


The part
--------

No part is chosen yet. The controller is written for a 16M x 32 SDR SDRAM
(4 banks, 8,192 rows, 512 columns, 64 MB) at 100 MHz with CAS latency 3.
The figures below are assumed until the part is chosen, and the controller
parameters and the testbench model take them from this table.

.. list-table:: Assumed part figures
   :header-rows: 1

   * - Figure
     - Assumed value
     - Controller, ref_clk cycles of 10 ns
   * - CAS latency
     - 3 cycles at 100 MHz
     - 3
   * - tRCD, ACTIVE to READ or WRITE
     - 18 ns
     - 2
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 18 ns
     - 2
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns to 100 us
     - 5, and a row is never open longer than a refresh interval outside a ref_clk reset (section "Reference loss")
   * - tRC, ACTIVE to ACTIVE
     - 60 ns
     - 6
   * - tRFC, REFRESH to ACTIVE or REFRESH
     - 66 ns
     - 7
   * - tWR, last write data to PRECHARGE
     - 12 ns
     - 2
   * - tMRD, mode register to the next command
     - 2 cycles
     - 2
   * - Refresh
     - 8,192 rows in 64 ms, one REFRESH every 7.8125 us
     - one every 760 cycles
   * - Power-up wait with a stable clock
     - 200 us
     - 20,000
   * - tAC, read data valid after edge n + 2, for a READ at edge n with CAS latency 3
     - 5.4 ns at most
     -
   * - tOH, read data held after edge n + 3, the edge at which the word is taken
     - 2.5 ns at least
     -
   * - tHZ, high impedance after edge n + 3
     - 5.4 ns at most
     -
   * - tIS and tDS, input setup
     - 1.5 ns
     -
   * - tIH and tDH, input hold
     - 0.8 ns
     -


Controller
----------

``sdram_controller`` runs in ref_clk. After ref_rst it raises CKE with the
clock already running, waits 20,000 cycles, precharges all banks, issues
eight refreshes and loads the mode register with burst length 1,
sequential order, CAS latency 3 and single-word writes (0x030). It then
sets ``ready``, which is STATUS bit 7.

Every access is one word. The controller holds up to two requests in
registers and chooses its commands for the older one. A request is issued
when the row of its address is open in its bank and tRCD has passed, so
consecutive words of a row go at one per cycle, and each READ or WRITE
names its own column. Whether a request hits the open row is found as it
becomes the older one, so no command decision waits on the row comparison.
Only one row is open at a time. A request for another row closes the open
row (after tRAS and tWR) and opens the new one (after tRP, tRC and tRFC). A
refresh is requested every 760 cycles and is served before the next
request: the row is closed and the REFRESH follows. The longest wait behind
a row that must close is 7 cycles, so the interval stays below 7.8125 us. A
WRITE waits 7 cycles after a READ, so that the part has released the bus
before the controller drives it.

The word address is bank (bits 23-22), row (bits 21-9) and column (bits
8-0).

.. list-table:: Controller ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - request_valid, request_write, request_address, request_wdata
     - in
     - one word access, held until request_ready
   * - request_ready
     - out
     - registered, the access is taken in this cycle and issued in a later one
   * - read_valid, read_data
     - out
     - read words in request order, 7 cycles after the READ
   * - ready
     - out
     - initialization done
   * - sdram_cke ... dq_drive, dq_in
     - out, in
     - registered command, address, masks and data towards ``sdram_io``

I/O cells
~~~~~~~~~

Command, address, CKE and masks leave through ODDRX1F cells on ref_clk
with both data inputs tied together, and the SDRAM clock through an
ODDRX1F on sdram_clk. The data pins have an ODDRX1F for the output, a BB
buffer and an IDDRX1F on ref_clk for the input, packed into one IOLOGIC
site per pin. Every pin of the interface is therefore launched or taken in
its I/O cell, and the budget below does not depend on placement. The output
enable of the data pins comes from a fabric register. It turns on one
cycle before a write can reach the pins and turns off at the READ, so its
path has a whole cycle.

A READ leaves the controller's register in cycle 0 and the ODDRX1F in
cycle 1. Its word is taken by the IDDRX1F at the rising edge of cycle 5 and
reaches ``read_data`` in cycle 7.


Interface timing budget
-----------------------

The SDRAM clock comes from CLKOS2 of the main PLL, which has the VCO and
the feedback of ref_clk. ``SDRAM_PHASE_STEPS`` of ``clock_reset`` delays it
in steps of 250 ps, and the top level sets 20 steps, so the SDRAM clock
rises 5.0 ns after ref_clk. The part's figures are assumed (section "The
part"). Of the FPGA and board figures, the cell setup and hold and the input
buffer come from the Trellis timing database, as in the external interface
timing document (section "Where the figures come from"), and the rest are
assumed.

.. list-table:: FPGA and board figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Output cell clock-to-pad, ODDRX1F and LVCMOS33 buffer, 8 mA, fast slew, with the board load
     - 2.5 to 4.5 ns
     - assumed. The database gives 2.558 to 2.936 ns at a load that it does not state
   * - Skew between an output cell on ref_clk and the clock cell on sdram_clk, both in bank 4, with the clock trees
     - 0.5 ns
     - assumed
   * - Skew between the clock cell and the data cells on ref_clk in bank 6, with the clock trees
     - 1.0 ns
     - assumed
   * - IDDRX1F setup and hold of DI against CLK
     - 0.305 ns and 0.197 ns
     - Trellis database, speed grade 8
   * - LVCMOS33 input buffer, PAD to PADDI
     - 0.921 to 0.970 ns
     - Trellis database, speed grade 8
   * - Flight time, every trace
     - 0.8 ns, matched within 0.2 ns
     - assumed

Commands, addresses and write data are launched by a ref_clk edge and
taken by the SDRAM clock edge 5.0 ns later. Because the clock pin has the
same kind of output cell, its clock-to-pad cancels and only the skew and
the trace mismatch remain.

.. list-table:: Budget at the SDRAM pins
   :header-rows: 1

   * - Path
     - Setup margin
     - Hold margin
   * - Command and address (bank 4)
     - 5.0 - 0.5 - 0.2 - 1.5 = 2.8 ns
     - 10.0 - 5.0 - 0.5 - 0.2 - 0.8 = 3.5 ns
   * - Write data and masks (bank 6)
     - 5.0 - 1.0 - 0.2 - 1.5 = 2.3 ns
     - 10.0 - 5.0 - 1.0 - 0.2 - 0.8 = 3.0 ns

A READ registered at SDRAM edge n has its word valid from tAC after edge
n + 2 to tOH after edge n + 3. The word comes back through the full
clock-to-pad of the clock cell, two flight times and the input buffer.
Counted from the ref_clk edge that launches the READ from the ODDRX1F, it
is valid at the IDDRX1F from 5.0 + 4.5 + 1.0 + 20 + 5.4 + 1.0 + 0.970 =
37.87 ns (latest clock and data) to 5.0 + 2.5 + 0.6 + 30 + 2.5 + 0.6 +
0.921 = 42.121 ns (earliest clock and data). The IDDRX1F takes it on the
rising edge at 40 ns, and ``READ_DELAY`` of the controller follows from that
edge.

.. list-table:: Budget at the IDDRX1F
   :header-rows: 1

   * - Path
     - Setup margin
     - Hold margin
   * - Read data, taken at 40 ns
     - 40.0 - 37.87 - 1.0 - 0.305 = 0.825 ns
     - 42.121 - 40.0 - 1.0 - 0.197 = 0.924 ns

The read window is 4.251 ns wide. Less the setup, the hold and the skew on
either side, 4.251 - 0.305 - 0.197 - 2 x 1.0 = 1.749 ns remain, and the two
margins are equal at a phase of 4.95 ns, so 20 steps is the best setting.
Every step moves 250 ps from one read margin to the other: 19 steps leave
0.674 ns of hold and 21 steps 0.575 ns of setup. The command and write
paths keep more than 2 ns on either side at all three settings. A
different part or board needs the sums above done again with its own
figures.

The part releases the bus tHZ after edge n + 3, by 5.0 + 4.5 + 1.0 + 30 +
5.4 + 1.0 = 46.9 ns at the FPGA pins. A WRITE follows a READ 7 cycles later
at the earliest, and the output enable of the data pins turns on at the
ref_clk edge at 60 ns, a cycle ahead of the write data. The FPGA releases
the bus at the edge that launches the READ, and the part drives no earlier
than edge n + 2, 5.0 + 2.5 + 0.6 + 20 = 28.1 ns later at its pins. The wait
of 7 cycles is one more than the part needs, so that the output enable,
whose path to the pad no tool times, needs no budget of its own.

The I/O figures of the FPGA have not been checked against the device data
sheet in this project. The read budget rests on the database's input cell
figures: an input setup and hold of 0.5 ns and 1.0 ns at the pin would
leave -0.8 ns of read hold at 20 steps.


Rings
-----

The record ring takes words 0 to 0xBFFFFF (48 MB) and the snapshot ring the
16 MB behind it. ``RECORD_RING_WORDS`` and ``SNAPSHOT_RING_WORDS`` of the top
level set the two sizes in words, and the snapshot ring always starts behind
the record ring. The short testbench build gives them 1,000 and 1,300 words,
so that its cases wrap both rings. Each frame is stored whole, as a descriptor word followed by
its payload words, payload byte 0 in bits 31-24. The descriptor holds the
frame length in bytes (bits 26-16) and its records of block B (bits 15-8)
and block A (bits 7-0). A frame wraps from the end of its ring to the start.

.. list-table:: Ring state in link_clk
   :header-rows: 1

   * - State
     - Meaning
   * - write pointer, read pointer
     - word offset of the next frame to write, and of the oldest frame not yet read
   * - used words
     - words of frames written and not yet read back
   * - stored count
     - record frames on the ring side: being written, in the command FIFO, in the SDRAM, in a read slot or waiting for the MAC. RING_FRAMES, and STATUS bit 8 while not zero
   * - stored records
     - records of each block in the stored frames
   * - unread count
     - frames written and not yet read

Routing
~~~~~~~

The rules are those of the protocol model document, section "Outbound
record path". The outbound buffer of the frame assembler serves as the
bypass FIFO. The frame at its head is offered to the MAC while the link is
not paused and the stored count is 0, and goes to the MAC when the MAC
starts it. The outbound stage sees the pause level through a register of
its own, a cycle after the MAC. While the link is paused or the stored
count is not 0, the head frame goes to the ring instead, but no earlier
than the cycle after it was last offered, because the arbiter may start an
offered frame in that cycle: it is written if the ring is up, has room for two of the longest
frames (2 x 385 words, because the room is judged from counts that take in
a closed write only two cycles after it closes) and holds
fewer frames than the limit, and is otherwise discarded with its records
added to DROPS_OUTPUT. While neither happens, the frame stays in the
buffer. A frame that is waiting when a pause begins therefore goes to the
ring, and no later frame can pass it. The frame count is compared with the
limit two cycles late as well, so a frame that arrives within two cycles
after the MAC took a frame from a full ring is still discarded.

A ring write sends a start command with the ring address, the payload
words packed from the byte stream, and the descriptor with the length and
the records of each block counted as the bytes passed. The stored count
rises with the start command. The write pointer, the used words, the unread
count and the stored records move when the descriptor is loaded.

Every command is loaded into one register in front of the command FIFO,
and only while that register is empty. A record write goes first, then a
record read. The snapshot ring may load the register only in every other
cycle, and only after a cycle in which the record ring did not ask for it,
so a record command waits at most one cycle behind a snapshot command.

Reads
~~~~~

A read is issued for the oldest unread frame when no write holds the
command register, no other read of the ring is in flight and the next read
slot is free. The read returns the descriptor first and then the payload into
the slot, and a completion with the descriptor crosses back to link_clk.
Only then is the next frame's address known, so one read per ring is in
flight at a time. The record ring has two slots of 512 words, so the next
frame is read while one is sent, and the snapshot ring one. A slot is free
again when the MAC has taken the last byte of its frame. Each record slot keeps a
flag for being read, ready and being sent, which one event each sets and
clears, so that the start of a frame does not feed a state decode; the
benches stop if a slot holds two flags at once.

When the MAC starts a frame from a slot, the stored count and the stored
records fall by that frame. At a frame boundary a slot frame and a frame
for the MAC from the assembler never meet, because the assembler frame
needs a stored count of 0.

Reference loss
~~~~~~~~~~~~~~

The ring is down until both FIFO ports are open and ``ready`` has been seen
in link_clk. A ref_clk reset always closes both ports, and link_clk flushes
the rings one cycle after it sees either port closed: the stored records
are reported as output drops, and every pointer and count returns to 0. In
that cycle no frame is taken from a slot: a slot is offered only while no
flush follows in the next cycle, and the arbiter starts only what was
offered in the cycle before. A slot frame that the MAC has already started
is sent whole, and so is one that it starts in the cycle before the flush,
because a closed port takes no command and delivers no completion. A ring write that the flush cuts
off is discarded, and its records are reported once its last byte has
passed. A completion that arrives while the ring is down was issued before
the flush and is dropped. The ring comes up again once the ports have
reopened and the controller has initialized the part again, 200 us after
the reference returns.

During a ref_clk reset the controller issues no command and drives CKE
low once ref_clk runs, and a reference loss first stops the SDRAM clock
with the part as it was. A row can therefore stay open through the reset
and the 200 us wait, until the PRECHARGE ALL of the new initialization, far
longer than tRAS allows. When the clock returns after a loss, the part can
register the command that was on its pins at the stop once more, and then
the command that the controller had issued behind it, before CKE goes low.
The new initialization starts the part afresh, and the rings hold nothing
by then.

Frames towards the MAC
~~~~~~~~~~~~~~~~~~~~~~

Bytes 4-7 of every record frame are replaced by the running count as the
frame leaves, the records in all record frames sent since link_rst. The
records of each block are counted from the frame itself (``records_sent``).
The running count and the accounting take them when the arbiter reports
the frame sent, once the RGMII cells have taken its last FCS byte (link
document, section "Transmit"). Snapshot frames go to the arbiter's snapshot
port, which has the lowest priority, and each one sent counts in
SNAPSHOT_FRAMES.

.. list-table:: Ring registers (``ring_registers``, extension slave 2)
   :header-rows: 1

   * - Address
     - Register
     - Source
   * - 0x0048
     - RING_FRAMES
     - stored count
   * - 0x0049
     - RING_PEAK
     - largest stored count since the last read of RING_PEAK, which restarts it from the present count
   * - 0x004A
     - SNAPSHOT_FRAMES
     - snapshot frames sent to the last byte of their FCS, cleared at power-up only


Sizes and margins
-----------------

At the full record rate of both blocks (800,000 records per second, at most
200,000 frames per second) a frame in the ring costs its payload and a
descriptor word, at most 800,000 x 24 + 200,000 x 16 = 22.4 MB/s. The
50.3 MB of the record ring last 2.2 s. Calibration records of 64 bytes need
54.4 MB/s, and the ring lasts 0.9 s.

The live traffic on the wire at the full rate is at most 233.6 Mb/s, so a
pause of length P drains in at most 233.6 / (1000 - 233.6) P = 0.30 P. With
calibration records it is 490 Mb/s with the frame overhead, and the drain
takes at most 0.96 P, not the 0.67 P that the plan gives for 400 Mb/s
without the overhead. ``model/rate.py`` follows every frame of a 10 ms pause
at the full rate through the bypass and the ring (``model/ring.py``): time
order and the record count hold, and the ring drains in 0.28 P, or 0.89 P
with calibration records (``python3 -m model.rate --seconds 2``).

The controller moves one word per cycle within a row, 400 MB/s. Refresh
takes 1 % of the cycles, and every ring command costs up to about 20 cycles
for its row change and the descriptor. During a drain at the full rate the
SDRAM carries at most 125 MB/s of reads and 22.4 MB/s of writes. In the
ring bench a drain of 150 frames of 1 to 61 records used 98.3 % of the
link.

The command FIFO has 16 entries and the completion FIFO 4. Both are
``cdc_fifo`` in distributed RAM. The slot memories take three block RAMs.

.. list-table:: ``sdram_ring`` synthesized alone (``make ooc UNIT=sdram_ring``, commit e51d82f, runs/sdram-rings.md)
   :header-rows: 1

   * - Resource
     - Used
   * - LUT4
     - 1,539
   * - CCU2C (carry, two LUT4 each)
     - 512
   * - TRELLIS_DPR16X4 (16 x 4 distributed RAM)
     - 33
   * - TRELLIS_FF
     - 1,896
   * - DP16KD
     - 3

The estimate gives the SDRAM controller and buffer 1,800 LUTs and 6 block
RAMs. The unit takes about 2,550 LUT4 with the carry cells, mostly for the
pointers, counts and record sums of 24 and 32 bits in link_clk, and half the
block RAMs. The I/O cells of ``sdram_io`` are not in these figures.

Placed and routed alone with every clock at 167 MHz, the unit reaches
178.3 and 179.9 MHz in link_clk and 183.6 and 203.0 MHz in ref_clk on seeds
1 and 2 (with the expanded stored flag, runs/sdram-rings.md, section "The
stored flag expanded on its own value"), a third above 125 and 100 MHz. The spans and
wrapped pointers of stored frames, the used words, the drops and the record
sums go through registers, the stored and unread counts take their steps a
cycle late behind exact flags, the flag of an empty ring takes its next
state from the route decision worked out for both of its values, so that
its own loop is one LUT deep, bit 8 of STATUS (record ring holds frames)
comes from a copy of that flag, the flush is a register, and the frames
towards the MAC are parsed a cycle behind their bytes. The snapshot ring
takes the command register only in alternate cycles after a cycle in which
the record ring did not ask for it. In ref_clk the port hands its requests
to the controller through a register, and the controller holds two
requests behind a registered ready and decides with one flag per command.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Method
     - Bound
   * - ring commands and write words, 34 bits
     - link_clk, ref_clk
     - ``cdc_fifo``, 16 entries
     - gray pointers
   * - read completions, 34 bits
     - ref_clk, link_clk
     - ``cdc_fifo``, 4 entries
     - gray pointers
   * - slot words
     - ref_clk, link_clk
     - dual-clock block RAM, read only behind the completion of its frame
     - the completion is pushed after the last word is written
   * - ``ready``
     - ref_clk, link_clk
     - two-stage synchronizer
     - level, used to bring the ring up after its ports have reopened and passed on to the register file as STATUS bit 7, so that it crosses once

A link_clk reset closes the command FIFO. ``sdram_ring_port`` then drops
the command in progress, waits for the reads it has issued and takes
commands again once the FIFO reopens, so a completion of the old read
never reaches the new link side.


Verification
------------

``tb/unit/sdram/run.sh`` runs three benches and is part of ``make
test-units``. All use ``tb/common/sdram_model.sv``, which the top-level
testbench uses as well. The model takes its inputs as they arrive, because
the clock and every input share the board delay. A READ registered at edge
n drives its word from tAC after edge n + 2 to tOH after edge n + 3, delayed
by the round trip of the board (5.3 ns of clock-to-pad and flight to the
part, 0.8 ns back), and the bus is released tHZ after edge n + 3 when no
word follows. Outside that window the model drives a different word. It
reports a violation of setup and hold at its pins, tRCD, tRP, tRAS, tRC,
tRFC, tWR, tMRD, the refresh interval, the 200 us wait, the order of the
initialization and the mode register. A low CKE or a stopped clock makes it
forget its contents and expect a new initialization.

.. list-table::
   :header-rows: 1

   * - Bench
     - Contents
     - Result
   * - read window of the model (Icarus and Verilator)
     - 192 READs back to back and with gaps of 1 to 5 cycles, with the figures above and with a CAS latency 2 set whose round trip is shorter than a clock
     - 949 checks passed in each of the four runs: the word stable over its whole window, the words before and after it outside, and the bus released tHZ after the last
   * - read window with a planted fault
     - three runs: a round trip one clock longer (the window one clock late), 0.3 ns shorter, tHZ 1 ns longer
     - caught by the read window check (521 and 473 failures) and the bus release check (89)
   * - controller (Icarus)
     - sequential words across rows and banks, random reads and writes over 1,024 addresses, 60 us of light traffic, a ref_clk reset in traffic
     - 5,379 writes and 5,522 reads, 5,521 reads compared, no violation
   * - controller with a planted fault
     - nine runs: tRCD 1, tRP 1, tRAS 3, tRFC 5, refresh every 800 cycles, CAS latency 2, wait of 150 us, tWR 1, clock phase 0
     - each run fails the timing check with its own violation (for phase 0 a hold violation)
   * - rings (Verilator)
     - 150 frames stored during a pause and drained, a full ring, a reference loss with a loaded ring, the eight outbound cases of ``tests/cases/protocol`` with every delay of their sweeps, 3,000 rounds of random frames, snapshots, responses, pauses and reference losses
     - 36,314 checks passed: time order and content of every record and snapshot, the running count, records sent plus lost plus dropped equal to records produced, the reported records sent, a response behind at most one record frame, no SDRAM violation
   * - rings with a planted fault
     - a wrong expected running count, one more expected record
     - caught by the running count and balance checks

The bench replays the protocol cases with a ring of 1 to 4 frames at the
unit level, where a sweep places a step on every cycle of its range. A
trigger there is one frame of one record, sent at once, and a PAUSE takes
effect 82 cycles after its step, as a PAUSE frame does at the receiver.

The top-level testbench connects the same model. Its ``normal``, ``pause``,
``reset_ref``, ``reset_link_paused``, ``reset_proc_paused``, ``snapshot``
and ``ring_loss`` cases passed with the rings (runs/sdram-rings.md), the
``pause`` case with a ring of 8 frames that overflows.

Not covered: bus contention at a turnaround is not checked by the model,
and the budget figures of the FPGA are not from a data sheet.
