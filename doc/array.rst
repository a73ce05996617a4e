Network array
=============

Each block has one network array (``nn_array``) that runs the network of the
design document (section "Network") on the normalized inputs of one event and
gives its four outputs: x, y, depth and the scatter score. The four layers have lanes of their own, so each layer works on
a different event and the array is a four-stage pipeline with one event per
layer. Every lane is one MULT18X18D that takes a new weight from a weight
memory in every cycle. The array accepts a new event every D = 208 cycles
while events are waiting. The energy stage (``energy_record``) behind it turns
each result into a record.


Lanes and memories
------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Lanes
     - Outputs per group
     - Inputs per group
     - Groups
     - Cycles
     - Weight memories
     - Biases per set
   * - 1 (16 to 128)
     - 10
     - 10
     - 16
     - 13
     - 208
     - 0 to 2
     - 128
   * - 2 (128 to 64)
     - 40, 5 rows x 8 columns
     - 5
     - 16 per column
     - 13
     - 208
     - 3 to 12
     - 64
   * - 3 (64 to 32)
     - 11
     - 11
     - 64
     - 3
     - 192
     - 13 to 15
     - 32
   * - 4 (32 to 4)
     - 1
     - 1
     - 32
     - 4
     - 128
     - 16
     - 4

A layer counts the cycles of its frame from 0, and in cycle ``c`` it reads word
``c`` of the event's weight set from all of its memories at once, so the
memory address is ``{set, c}``. This is the word numbering of the interface
document (section "Memories"). Each weight memory is one EBR in 512 x 36 mode
with four 9-bit lane fields. The write side sign-extends the four int8
weights of a 32-bit write word, and the read side feeds each field to its
lane. A block therefore uses 62 multipliers and 17 weight memories.

In layer 2 the eight column lanes of a row see eight inputs at once. Their
products pass a three-level adder tree in every cycle, and one accumulator
per row adds the tree output. The other layers accumulate each lane on its
own. At the end of a group the accumulators are copied into a hold chain,
which leaves through one requantizer per layer at one sum per cycle. Outputs
therefore leave every layer in the order ``j = 0, 1, 2, ...``, and a group
leaves before the next one ends because no layer has more rows than inputs
per group.

The requantizer adds the bias term ``(b << sh) + round`` to the sum, shifts
and saturates, and applies ReLU in layers 1 to 3. The 32-bit sum wraps in the
same way whatever the order of the additions, so the result is the one of the
design document. Each layer has its own bias memory, read in output order, and
takes its shift from ``layer_shifts`` for the set that the event carries.
Outputs that do not exist (``j`` of 128 and 129 in layer 1, 64 in layer 2 and
32 in layer 3) are computed from the zero words and never written.

The activations reach the lanes through a register tree with the same three
stages as before: one register per column, one copy per group of up to four
rows, and one copy per lane, which nextpnr can place next to the lane's DSP.
No activation net therefore drives more than four lanes, and no register
drives more than one DSP. The copies carry keep attributes, because Yosys
would otherwise merge registers with identical inputs back into one.

.. list-table:: Lane pipeline, edges after the frame counter shows ``c``
   :header-rows: 1

   * - Edge
     - Step
   * - c + 1
     - weight memory read, input activation read
   * - c + 2, c + 3
     - two weight registers, one next to the memory and one next to the DSP, and two activation registers, the second of them one copy per lane
   * - c + 4 to c + 6
     - DSP input, pipeline and output registers
   * - c + 7 (c + 11 in layer 2, c + 8 in layer 3)
     - accumulator, in layer 2 after a product register next to each DSP and three adder-tree levels
   * - c + 8 to c + 15 (c + 12 to c + 19, c + 9 to c + 16)
     - after the last input of a group: hold chain, bias read, bias register,
       bias term, sum, shift, saturation and the buffer write of the first
       output

Layer 3 has one more stage (``READ_STAGE``). Its input buffer is an EBR,
and Yosys moves the first activation register into it, so the EBR output
(4.1 ns in nextpnr's timing model) would otherwise run straight to the row
group copies next to the DSP cells. A kept register after it can be placed
next to the EBR. The weight memory address is registered once as well, so
weights and activations still meet at the DSP, and every later step of the
layer moves one cycle on.

Output ``j = r + R k`` of a layer with ``R`` rows and ``G`` inputs per group is
thus written ``G (k + 1) + r + L`` cycles after the layer starts its frame,
with a write latency ``L`` of 14 cycles (18 in layer 2 and 15 in layer 3). The eight lanes of
a layer 2 row sit in DSP cells that can lie far apart, so each product is
registered next to its own DSP before the adder tree, which costs layer 2
one cycle of write latency and no cycle of event latency. Each row also
takes its own registered copy of the group start that clears its
accumulator.

The DSP cell takes each operand at the top of its 18-bit input, the
16-bit activation shifted left by 2 and the 9-bit weight by 9, and the
product is shifted right by 11 again, which is exact. The low input bits
are then constant zero, which the cell selects inside the DSP tile, so a
lane routes 25 operand pins instead of 36 copies of sign-extended operands.
The clock, enable and reset pins that no register of the cell selects
(``CLK1`` to ``CLK3``, ``CE1`` to ``CE3``, ``RST1`` to ``RST3``) are left
unconnected, because each constant input takes a route from the packer's
constant net. Over the 130 multipliers of the design this leaves 4,160
routed input pins against 6,654, in the rows where router1 spent its
longest searches (floorplan document, section "Where the tail lies now").
The behavioural branch of ``nn_multiply`` reads the same low operand bits,
and ``tb/unit/dsp_multiply`` checks the DSP branch against the product on
every pair of the network widths.

Activations pass between the layers in ping-pong buffers. A layer writes the
half of its own frame parity and reads the other half.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Entries per half
     - Reads per cycle
     - Storage
   * - input of layer 1
     - 16
     - 1, to 10 lanes through the register tree
     - 256 flip-flops loaded at the frame start
   * - layer 1 to 2
     - 128 in 8 banks of 16
     - 8, one per column, each to 5 lanes through the register tree
     - LUT RAM
   * - layer 2 to 3
     - 64
     - 1, to 11 lanes through the register tree
     - one EBR (Yosys moves the read register into it)
   * - layer 3 to 4
     - 32
     - 1
     - one EBR (Yosys moves the read register into it)


Frame schedule
--------------

A frame starts when the previous one has run its 208 cycles, some layer has
an event for it, and the output has room for the event that will enter layer
4. The start is decided one cycle ahead and registered, because it loads the
256 input bits. At a frame start the waiting event enters layer 1 and takes
``active_set``, and every other event moves one layer on. Layer 1 starts on
the frame start and layers 2 to 4 start SKEW = 24 cycles later. Each event
carries its valid bit, its set and its side word (``SIDE_BITS``) from layer to
layer. A layer runs its frame even without an event, so that the buffer halves
stay in step, but writes nothing then.

Layer 2 reads each input 13 times, at ``c = m + 16 k`` for input ``16 q + m``,
and layer 1 writes its last outputs (120 to 127) up to 229 cycles after its
frame start, which is 21 cycles into the next frame. The skew is chosen so
that every entry of a buffer is written no later than its first read in the
next frame, and is rewritten two frames later only after its last read.

With ``P = 208``, entry ``j`` of a buffer, read by a layer that starts ``S``
cycles after the frame start, is first read at ``P + S + (j mod G_r)`` and
last read ``G_r (K_r - 1)`` cycles later, where ``G_r`` and ``K_r`` are the
reader's inputs per group and groups. A gap between frames only moves the
reader later against the writer, and the writer's next frame later against
the reader, so back-to-back frames are the worst case.

.. list-table:: Worst margins at SKEW = 24, in cycles
   :header-rows: 1

   * - Buffer
     - Written before the first read
     - Rewritten after the last read
   * - layer 1 to 2
     - 18
     - 21
   * - layer 2 to 3
     - 42
     - 113
   * - layer 3 to 4
     - 23
     - 190

The array recomputes these margins when it is elaborated and stops the build
for any skew outside 7 to 45 cycles, or for a write latency that does not
match the layer pipeline. A margin of zero counts as a failure, so no entry
is ever read in the cycle in which it is written. The buffers rely on this:
their memories carry the ``no_rw_check`` attribute, and Yosys then builds no
bypass for a read that meets a write. For the EBR of the layer 2 to 3
buffer that removes a multiplexer on every output bit, which sat between the
EBR output and the activation registers, and 38 flip-flops.


Event interval and latency
--------------------------

The input stage holds one event. It is free again at the frame start that
takes its event into layer 1, so while events are waiting the array takes one
every 208 cycles (1.664 us at 125 MHz).

The queue and the array are far apart on the die, so the transfer into the
input stage is pipelined and paced by a credit. ``in_ready`` is high while
the sender holds the credit, and a transfer spends it. The event passes
``INPUT_STAGES`` = 2 plain registers before it is written into the input
stage, and the frame start that takes it into layer 1 sends the credit back
through ``CREDIT_STAGES`` = 2 registers. After proc_rst the credit is back
on the second cycle, so ``in_ready`` is low during the reset and in its
first cycle after it. The long nets of the handshake run between registers
with at most one LUT at each end, and the 256 input bits are written into
the input stage only from a register next to it.

.. list-table:: Transfer into the input stage, proc_clk cycles
   :header-rows: 1

   * - Step
     - Cycles
   * - transfer (``in_valid`` and ``in_ready``) to ``staged_valid``
     - 3
   * - transfer to the frame start, if the array is idle
     - 3
   * - frame start to ``in_ready`` high again
     - 3

A waiting event therefore reaches the input stage 6 cycles after the frame
start that freed it, well inside the 208 cycles of a frame, and the event
interval stays 208. An event that arrives at an idle array has its frame
start 3 cycles after its transfer, 2 more than before the input was
pipelined.

From the frame start to ``out_valid`` an event needs::

    3 x 208 + 24 + 32 x 4 + 14 + 1 = 791 cycles      (6.33 us)

which is within the 4 x D = 832 cycles (6.66 us) of the latency budget in the
design document (section "Latency budget"), also with the 3 cycles from the
transfer to the frame start added. Up to one more interval in the input stage
belongs to the queue wait. The extra stage of layer 3 adds nothing here,
because layer 4 starts at a fixed skew. Layer 4 runs 4 x 32 = 128 cycles and
writes its last output 142 cycles after its start, so the result leaves
before the event's token moves on at the next frame. The parameter
``OUTPUTS`` takes 3 or 4. The design uses 4 (``NET_OUTPUTS``), and the array
smoke bench also builds the array with 3, where an event needs 759 cycles.

The output FIFO holds two results. A frame that moves an event into layer 4
starts only while the FIFO entries plus the events already bound for it are
fewer than two, so a stalled ``out_ready`` stops the frames and loses
nothing. A result taken by ``out_valid`` and ``out_ready`` is removed from
the FIFO and from that count one cycle later, from a register, and
``out_valid`` is low in that cycle. ``out_ready`` therefore drives only that
register, and results leave at most every second cycle.


Weight sets
-----------

An event takes its set from ``active_set`` when it enters layer 1 and keeps it
through all four layers. ``active_set`` passes ``ACTIVE_STAGES`` = 2
registers in the array first (a constant of the package, because the
register file's in-use guard counts them), so an event takes a new set from
the third cycle after ``active_set`` changes. ``set_in_use[s]`` shows whether
any event carries set ``s``. It is raised when an event enters layer 1 and
lowered when its result enters the output FIFO, so it covers every weight,
bias and shift read of the event. It is a register output that changes in
the cycle after the event entered. An event that waits in the input stage
has no set yet. You may write a set only while its bit is clear. The
register file checks this. In simulation the array stops with an error when
a weight or bias write lands on a set in use, and when an event takes a set
while a write to that set is still in the write pipeline. The shifts of a
set must also stay unchanged while the set is in use, because the
requantizer reads ``layer_shifts`` at the time of each output. The register
file therefore judges a SHIFTS_SET0 or SHIFTS_SET1 write by the same rule
as a weight write to that set.


Memory writes
-------------

Writes arrive on the link_clk port and pass a fixed pipeline of four
registers: the port register, the address decode, one copy per layer and one
copy per memory, which nextpnr can place next to its EBR or LUT RAM. A write
offered in link_clk cycle ``n`` is therefore in the memory from cycle
``n + 5``, for weights and biases alike. No write net drives more than the
memories of one layer. The register file starts a commit no earlier than
cycle ``n + 5`` of its last weight or bias write (link document, section
"Weight sets"), so every write of a set has landed before any event can take
it. The weight and bias memories are written in link_clk, so writes land
while proc_clk is in reset as well.

.. list-table::
   :header-rows: 1

   * - Offset
     - Memory
   * - ``set * 0x2000 + mem * 0x100 + word``, mem 0 to 16
     - weight memory ``mem``, entry ``{set, word}``
   * - ``0x4000 + set * 0x100 + index``, index 0 to 127
     - layer 1 bias ``index``
   * - index 128 to 191
     - layer 2 bias ``index - 128``
   * - index 192 to 223
     - layer 3 bias ``index - 192``
   * - index 224 to 227
     - layer 4 bias ``index - 224``, the score's at 227

Writes to any other offset are ignored.

The output layer has four rows in both sets. The score row is written by the
block write like the other rows (memory 16, words 96 to 127, and bias 227),
and its words pass the same decode. The weight and bias memories have no
reset and no initial load other than the zeros of configuration, so every
word keeps its last write through every reset. A set whose score row was not
written in its latest load therefore computes the score with the row of an
earlier load. A host that loads a three-output network must write zeros to
the score row and its bias, and its records then carry a score of 0. The
model follows the same rule: ``regmap.WeightMemory`` applies the writes that
the module executed and returns each set's network from the memory
contents (model document, section "Weight loads and the memory image").


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - proc_rst
     - Events in the array and in the output FIFO are lost, and the block
       counts them as reset drops. ``in_ready`` and ``out_valid`` are low
       during the reset, and ``set_in_use`` is zero from the first cycle after
       it. The memories keep their contents.
   * - link_rst
     - Writes offered during the reset are ignored, and a write in the first
       cycle after it lands. Only the port register and the decode are
       reset, so a write that has reached the layer copies still lands.
       Events keep running.


Energy and record stage
-----------------------

The energy stage takes one event at a time and offers its record, or counts
a fine drop, 11 cycles after it accepts the event. At most one event arrives
per 208 cycles, so one event at a time is enough. The position, side and
integral hold registers follow the offered event on every idle cycle, so
they are enabled by the busy flag and not by the handshake.

.. list-table::
   :header-rows: 1

   * - Cycle after acceptance
     - Step
   * - 1
     - cell from the position, ``max(E, 0)``
   * - 2
     - map lookup
   * - 3 to 8
     - ``max(E, 0) x MAP`` as two 11 x 16 products through one DSP, then their sum
   * - 9
     - ``Ec`` and the fine window test registered, offset, flag and calibration mode taken
   * - 10
     - record and merge key built
   * - 11
     - record offered, or fine drop counted

``max(E, 0)`` is below 2**22 and the map value below 2**16, so the product is
below 2**38 and ``Ec`` below 2**24, and the clamp of the formula never acts.

The stage also holds the integrals FIFO of calibration mode and takes an
event only once the event's integrals have been fetched from it, which the
modes document describes. Its record output is the 513-bit record word.

Map writes cross from link_clk through a 64-entry FIFO of their own and are
applied in proc_clk, one per cycle, in every cycle without a lookup. A lookup
therefore never meets a write, and a lookup sees every write applied before
its cycle. The FIFO pointers start at zero on configuration and are never
reset. A taken write passes one link_clk register before it enters the FIFO,
so the write port from the register file ends on a register. A write is
refused only during link_rst or when the FIFO has fewer than two free
entries (the room flag is registered and keeps one entry for the write in
that register), so a write in the first link cycle after a reset lands, and
a proc_clk reset loses no write. Like the weights, the map is configuration, and writes are applied
while proc_clk is in reset. ``map_ready`` shows when a write is taken. At one
write per link cycle the FIFO fills only if link_clk runs more than 6 % faster
than proc_clk for a whole map, and in simulation the stage stops with an
error on a refused write.


Smoke tests
-----------

``tb/unit/nn_array/run.sh`` and ``tb/unit/energy/run.sh`` are short Verilator
benches that compare every result with the model. The independent unit tests
of both units are described in the unit test document.

The array bench loads both weight sets through the link port, with the
trained network in set 0 when the weight file has as many outputs as the
build, and a random full-range int8 network otherwise, and a random network in
set 1. It runs 24 events: ten back to back with both sets mixed, four with gaps, two
while set 1 is rewritten and link_rst is pulsed with writes offered into set
1, four under repeated 300-cycle output stalls, two lost to a proc_rst and two
offered in the first cycle after it. It checks every position, set and side
word against ``fixed_forward`` of the model, the 208-cycle interval, the
latency from layer 1, and ``set_in_use``. It runs once with three outputs
and once with four. A third run writes into a set in use and must stop on the
assertion.

The energy bench loads the map at one write per link cycle and runs 40
events with positions on every cell edge and clamp, energies of both signs and
both extremes, scores over the whole 16-bit range, and offsets below and
above the tag. It stalls
``record_ready``, rewrites map cells during lookups, writes a wrong value,
offers writes to another cell during link_rst and repairs the first cell in
the first link cycle after it. It checks every record and merge key against
the model's record encoding, and the counts. A second run writes faster than
the crossing takes and must stop on the assertion.

Neither bench exercises a hidden activation of exactly -1 in a way that
changes an output, so a ReLU that passed -1 was not caught by the array
bench.


Timing
------

The array of one block was synthesized with ``synth_ecp5 -nowidelut`` and
placed and routed out of context with nextpnr-ecp5 (``--85k --package
CABGA756 --speed 8 --placer static``) at 167 MHz on proc_clk and link_clk,
which is a third above the 125 MHz of both clocks in the design. The runs
used ``--timing-allow-fail`` so that a failing run still writes its report,
and every run below passed. The figures are those of nextpnr.

.. list-table:: One block's array at 167 MHz (period 5.99 ns)
   :header-rows: 1

   * - Seed
     - proc_clk Fmax
     - link_clk Fmax
     - Worst proc_clk path
   * - 1
     - 185.8 MHz
     - 243.9 MHz
     - layer 2 to 3 buffer EBR to activation register, 5.38 ns
   * - 2
     - 178.7 MHz
     - 246.7 MHz
     - weight EBR to the register next to it, 5.60 ns
   * - 3
     - 184.4 MHz
     - 248.1 MHz
     - layer 2 to 3 buffer EBR to activation register, 5.42 ns
   * - 4
     - 182.9 MHz
     - 218.3 MHz
     - layer 1 bias EBR to bias register, 5.47 ns

.. list-table:: Resources of one block's array
   :header-rows: 1

   * - LUT4 and carry cells
     - Flip-flops
     - LUT RAM cells
     - EBR
     - MULT18X18D
   * - 6,635 (7.9 %)
     - 7,188
     - 134
     - 20 (17 weight, 2 bias, 1 buffer)
     - 62

Every seed meets 167 MHz, and the worst path of each is an EBR output into
its first fabric register. The EBR output takes 4.1 to 4.3 ns in nextpnr's
timing model, so every EBR is followed by a fabric register that nextpnr can
place next to it, and the weights pass a second register on their way to the
DSP. The output register of the EBR cell would shorten these paths, but the
flow reads the cell library without parameters, so the memories are inferred.
The products leave the DSP through its own output register.

The figures above are those of the array before its input, write ports and
activations were pipelined. In the netlist of the pipelined array all 20
EBRs still have REGMODE NOREG on both ports. The pipelined array (``make ooc UNIT=nn_array
FREQ=167``) reaches these figures, recorded in ``runs/ooc-units.md``:

.. list-table:: Pipelined array at 167 MHz
   :header-rows: 1

   * - Seed
     - proc_clk Fmax
     - link_clk Fmax
     - Worst proc_clk path
   * - 1
     - 182.5 MHz
     - 276.1 MHz
     - weight EBR to the register next to it, 5.48 ns
   * - 2
     - 174.3 MHz
     - 294.0 MHz
     - layer 2 bias EBR to its register 17 rows away, 5.74 ns

It uses 11,085 flip-flops (7,188 before), 3,264 LUT4 and 1,103 CCU2C, and
the same memories and multipliers.

The array changed after that (bfbf46c, 3a31252, cad155a) and missed
167 MHz alone in the release runs, 161.7 MHz on seed 1, on a path from the
layer 2 to 3 buffer EBR (4.26 ns clock to output) over 1.92 ns of routing
into a layer 3 row group register 23 rows away. With four outputs seed 2
showed the same path, and the layer 3 read stage was added for it.
With four outputs and the read stage, ``make ooc UNIT=name FREQ=167`` gives
the figures below (``runs/scatter-ooc.md``, commit 33741cc). Seeds 3 and 4
were not run.

.. list-table:: Four outputs at 167 MHz (period 5.99 ns)
   :header-rows: 1

   * - Unit
     - Seed
     - proc_clk Fmax
     - link_clk Fmax
     - Worst proc_clk path
   * - nn_array
     - 1
     - 186.4 MHz
     - 318.1 MHz
     - layer 2 weight EBR to the register next to it, 5.37 ns
   * - nn_array
     - 2
     - 182.4 MHz
     - 285.6 MHz
     - layer 2 weight EBR to the register next to it, 5.48 ns
   * - energy_record
     - 1
     - 191.5 MHz
     - 204.2 MHz
     - integrals FIFO EBR to its read register, 5.22 ns
   * - energy_record
     - 2
     - 194.2 MHz
     - 202.3 MHz
     - map EBR to its register, 5.15 ns

The array uses 3,220 LUT4, 1,102 CCU2C, 11,120 flip-flops, 122 LUT RAM
cells, 21 EBR and 62 MULT18X18D, and the energy stage 426 LUT4, 158 CCU2C,
1,868 flip-flops, 28 LUT RAM cells, 3 EBR and 1 MULT18X18D. The energy
stage's two gray-pointer crossings route in 0.94 to 1.27 ns, well below the
5.99 ns period.
