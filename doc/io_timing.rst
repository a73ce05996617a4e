External interface timing
=========================

Every fast signal of the image is launched or taken in the I/O logic at its
pin: the RGMII transmit pins by ODDRX1F cells, both ADC sample clocks by an
ODDRX1F and a DELAYG each, the RGMII receive pins by a DELAYG and an
IDDRX1F each, the backplane sync by an IDDRX1F, and the ADC lanes by a
DELAYF and an IDDRX2F each. A cell of this kind has one site at its pin, so
its timing at the pin does not depend on placement. The slow
outputs (ADC SPI, MDC and the PHY reset) leave fabric registers. The SDRAM
has its own budget in the SDRAM document ("SDRAM controller and rings",
section "Interface timing budget"), made in the same way.

Each budget adds the terms in its worst direction, without statistical
credit, and shows its arithmetic once. A figure marked *assumed* stands for
a data sheet figure of a part or of the board that is not fixed yet. Every
assumed figure must be replaced when the PHY, the ADC, the backplane and
the board are known, and the sums done again. ``tests/test_check_arithmetic.py``
recomputes every written-out sum of this document in CI
(``scripts/check_arithmetic.py``).


Where the figures come from
---------------------------

Three sources give the figures, and each budget table names the source of
every line.

.. list-table::
   :header-rows: 1

   * - Source
     - What it gives
     - What it does not give
   * - Trellis timing database, speed grade 8 (``make io-cells``)
     - delays of the I/O buffers and of the IDDRX1F, IDDRX2F and ODDRX1F
       cells, setup and hold of the input cells
     - the clock networks, the PLL phase error and jitter, pin-to-pin skew
   * - nextpnr-ecp5 0.11.1, the routed runs and the I/O probe
       (``make io-probe``)
     - paths between fabric registers and the I/O cells, inside each clock
     - any path between a pad and its I/O cell, and any clock network
       delay
   * - assumed
     - part, board and device figures that neither source has
     -

``scripts/io_cell_delays.py`` reads the figures below from
``/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json``. The
database gives three corners for each figure, and the table shows the
lowest and the highest. ``tests/test_io_cell_delays.py`` checks in CI that
the database still holds exactly these values.

.. list-table:: I/O cell figures, Trellis timing database, speed grade 8
   :header-rows: 1

   * - Cell and path
     - Figure (ns)
   * - IDDRX1F, setup and hold of DI against CLK
     - 0.305 and 0.197
   * - IDDRX1F, CLK to RXDATA
     - 0.281
   * - IDDRX2F, setup and hold of DI against ECLK
     - 0.284 and 0.098
   * - IDDRX2F, CLK to RXDATA
     - 0.353
   * - ODDRX1F, CLK to the output buffer (IOLDO)
     - 0.739 to 0.743
   * - LVCMOS25 output buffer, PADDO to PAD
     - 1.736 to 1.766
   * - LVCMOS25 input buffer, PAD to PADDI
     - 0.826 to 0.876
   * - LVDS output buffer, PADDO to PAD
     - 0.957 to 0.959
   * - LVDS input buffer, PAD to PADDI
     - 0.437

The database has one delay for every pin of a standard, so it says nothing
about the skew between two pins of one bank. It has no entry for DELAYF,
DELAYG, ECLKSYNCB, CLKDIVF, the PLL or the global clock network.

Delay cells
~~~~~~~~~~~

DELAYF and DELAYG have 128 taps (0 to 127). The device data sheet's tap
size, and its figures for a generic DDR receive interface with a centred
clock, were not at hand, so every budget assumes a tap of 25 ps that varies
from 20 to 30 ps over process, voltage and temperature (assumed, device
data sheet). Each budget takes either end of that range in its worst
direction, independently of every other term. The simulation models use
25 ps, and ``+delayg_tap_ps`` and ``+delayf_tap_ps`` change it.

For a DELAYG with DEL_MODE SCLK_ZEROHOLD, nextpnr-ecp5 writes 59 taps, the
delay that it uses to cancel the insertion delay of a primary clock input,
so that an input register has zero hold at its pin. ``make io-probe``
routes such a cell on ``rgmii_rxd[0]`` and reads the word
``IOLOGICB.DELAY.DEL_VALUE 0111011`` (59, most significant bit first) back
from the configuration. The image writes its own tap counts with DEL_MODE
USER_DEFINED, and ``scripts/check_io_delays.py`` reads them back from a
routed configuration at every delayed pin:

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell
     - Taps
     - Budget
   * - ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - DELAYG in front of the IDDRX1F (``rgmii_rx_cell``)
     - 49
     - section "RGMII receive"
   * - ``adc_a_sample_clk_p``, ``adc_b_sample_clk_p``
     - DELAYG behind the ODDRX1F, output delay enabled (``sample_clock_cell``)
     - 112
     - section "ADC sample clocks"

The check takes the tap counts from the ``DELAY_TAPS`` defaults of the two
wrappers, finds the tile of each pin's I/O logic from the LPF and the
Trellis database, and fails when a value or the direction of a delay
differs, or when it cannot read the configuration. Its tests
(``tests/test_check_io_delays.py``, in CI) pass a configuration with all
seven delays and fail on one with a delay missing, a wrong tap count, an
output delay without OUTDEL, an unreadable line, another device, a pin with
no tile rule and a wrapper without its default.

What nextpnr reports
~~~~~~~~~~~~~~~~~~~~

nextpnr does not time a path between a pad and its I/O logic. The pad ports
of the I/O logic (PADDI, IOLDO) are outside its timing graph, so no pin of
an ODDRX1F, IDDRX1F or IDDRX2F appears in a report, and no ``<async>`` line
names an RGMII, ADC or sync pin. For the fabric side of the I/O logic
nextpnr uses a figure of its own, 0.50 ns from the clock to RXDATA in the
probe's reports, not the database's 0.281 ns (IDDRX1F) or 0.353 ns
(IDDRX2F). A global clock net has no delay in its timing. In the I/O probe,
every sink of ref_clk, link_clk, link_txc, rx_clk and the gearing clock
reports a route delay of 0.000 ns
(``scripts/clock_route_delays.py``, run by ``make io-probe`` on the commit
that adds this sentence, seed 1). The probe
(``tests/cases/timing/io_probe.sv``) places the RGMII receive and sample
clock cells of the image (``rgmii_rx_cell`` and ``sample_clock_cell``, read
from ``rtl/``), RGMII transmit and sync cells like those of
``courante_top`` and two lanes of ADC A with their ECLKSYNCB and CLKDIVF on
their pins of the pin plan, with the PLL settings of ref_clk, link_clk and
link_txc. It reports paths for link_clk, ref_clk, rx_clk and the gearing
clock between fabric registers and I/O logic,
``Clock '$glbnet$link_txc' has no interior paths``, nothing for the edge
clock, and ``<async>`` paths only to the two pins that fabric registers
drive (MDC and an SPI clock). The DELAYG cells add no line to its reports,
with or without their delays.

The clock insertion delays and the skew between two clock nets therefore
have to be assumed in every budget below.

The fabric side of each I/O cell is timed inside its clock. The release
run (runs/release-1.0.md, netlist of the RTL of commit c15d39a) met every
clock on its committed seed 1 with no hold violation line, so these paths
meet their clock there with nextpnr's I/O logic figures. nextpnr names no
I/O path among its critical paths, so the table below gives the routed
delay of every net between a fabric cell and an I/O cell, read from the
detailed net timing of that seed's report by ``scripts/io_paths.py``. Each
row is one pin group, the net into the I/O cell (TXDATA of an ODDRX1F, the
delay controls of a DELAYF, the I input of an output buffer) or out of it
(RXDATA of an IDDRX1F or IDDRX2F), and the smallest and largest of the
routed delays of its arcs. The delays are of the nets alone. The clock's
routed frequency covers the whole path, and the clock table of the run
record gives it (proc_clk 147.8, link_clk 144.0, ref_clk 118.4, rgmii_rxc
153.3, osc_clk 115.1 and the gearing clocks 201.6 and 202.3 MHz).

.. include:: io_paths_routed.inc

The RGMII receive nets (RXDATA into ``rx_pipe`` stage 0, 1.498 to 3.716
ns) and the sync net (3.257 ns) are the longest of the input cells, and
each meets its clock with the rest of its path. None of these figures
covers the pad side of a cell, and the budgets below do not use them.


RGMII transmit
--------------

TXD[3:0] and TX_CTL leave ODDRX1F cells on link_clk, and TXC an ODDRX1F on
link_txc with its data inputs tied to 1 and 0. The link PLL makes both
clocks from one VCO at 500 MHz with output dividers of 4. link_clk has
CPHASE 3 and link_txc CPHASE 4, so link_txc is one VCO period, 2.0 ns or 90
degrees, later (clocks document, section "PLL settings"). The FPGA
therefore delays TXC, and the PHY must add no delay of its own on the
transmit side (assumed strap setting, since MDC is held low and the PHY
runs on its straps). If the PHY delayed TXC as well, the clock would reach
it about 4 ns after the data, on the next data edge, and no frame would be
received. Setting link_txc to CPHASE 3 would then restore the timing.

Data changes at the pins on both edges of link_clk, the low nibble and
TX_EN after the rising edge and the high nibble and TX_EN xor TX_ER after
the falling edge. Each edge of TXC comes nominally 2.0 ns after a data change
and 2.0 ns before the next. Both kinds of pin have the same ODDRX1F and the
same LVCMOS25 output buffer, so their delays cancel, and only the skew terms
below remain.

.. list-table:: Skew between TXC and the data at the PHY pins
   :header-rows: 1

   * - Term
     - Figure (ns)
     - Source
   * - Static phase error between CLKOS and CLKOP of the link PLL
     - 0.10
     - assumed, device data sheet
   * - Jitter between the two PLL outputs, not common to both
     - 0.10
     - assumed, device data sheet
   * - Skew between the link_clk and link_txc clock networks at the bank 1
       cells (x 87 to 92)
     - 0.20
     - assumed, nextpnr gives 0
   * - ODDRX1F clock to output, TXC cell against a data cell
     - below 0.01
     - Trellis database, 0.739 to 0.743 for both
   * - Output skew between two LVCMOS25 pins of bank 1, fast slew
     - 0.15
     - assumed, device data sheet
   * - Duty-cycle distortion of TXC and of the data at the pins
     - 0.10
     - assumed, device data sheet
   * - Trace mismatch between TXC and TXD or TX_CTL
     - 0.10
     - assumed, board
   * - Total
     - 0.10 + 0.10 + 0.20 + 0.15 + 0.10 + 0.10 = 0.75
     -

The PHY is assumed to need 1.0 ns of setup and 1.0 ns of hold at its pins
without its own transmit delay (assumed, PHY data sheet).

.. list-table:: Budget at the PHY pins
   :header-rows: 1

   * - Edge
     - Setup margin (ns)
     - Hold margin (ns)
   * - TXC rising and falling
     - 2.0 - 0.75 - 1.0 = 0.25
     - 2.0 - 0.75 - 1.0 = 0.25

The budget closes only on the assumed figures, with 0.25 ns on each side.
Because the eye is symmetric, moving the phase does not help. A skew larger
than 1.0 ns needs a PHY with smaller setup and hold, or the PHY's own
transmit delay with link_txc at CPHASE 3. FPHASE of link_txc can trim the
phase in steps of 250 ps if a measurement on the board shows an offset.


RGMII receive
-------------

The PHY delays RXC inside itself (RGMII internal receive delay, pin and bank
plan, section "PHY straps"), so RXD and RX_CTL are centred on both edges of
RXC at the PHY pins. The PHY is assumed to hold the data valid for at least
1.2 ns before and after every RXC edge, at any duty cycle of RXC from 45 to
55 % (assumed, PHY data sheet).

``rgmii_rxc`` enters on pin A18 (PCLKT1_0), passes its LVCMOS25 input buffer
and drives the primary clock network as rx_clk, without a PLL. The network
carries it to the IDDRX1F cells of RXD[3:0] and RX_CTL on pins A19 to E19
(x 76 to 80 of bank 1) and to the fabric registers of the receive side.
Each data pin passes its own LVCMOS25 input buffer and a DELAYG of 49 taps
before its IDDRX1F (``rtl/rgmii_rx_cell.sv``). The delay stands in for the
insertion delay t of the clock network, so that data and clock keep at the
cells about the relation that they have at the pins. Both IDDRX1F edges are
edges of RXC itself, so the falling edge follows RXC's own falling edge
whatever its duty cycle.

The Trellis database does not give t, and nextpnr counts it as 0. The
budget takes it from the zero-hold compensation of a primary clock input,
59 taps (section "Delay cells"). That delay gives zero hold at the pin, so
at nominal conditions t = 59 x 25 ps - 0.197 ns = 1.278 ns. Over process,
voltage and temperature t is assumed to move by 20 % either way, as the
taps do, but independently of them, from 0.8 x 1.278 = 1.022 ns to
1.2 x 1.278 = 1.534 ns (assumed). The 49 taps give d = 49 x 20 ps = 0.98 ns
to 49 x 30 ps = 1.47 ns. The clock therefore reaches the cells s = t - d
after the data, with s from 1.022 - 1.47 = -0.448 ns to
1.534 - 0.98 = 0.554 ns.

.. list-table:: Budget at the IDDRX1F cells
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Data valid before and after the edge at the PHY pins
     - 1.2
     - 1.2
     - assumed, PHY data sheet
   * - Clock later than the data by s, setup at the lowest s and hold at the
       highest
     - -0.448
     - -0.554
     - t assumed, taps assumed, see above
   * - Input buffer mismatch between the clock and a data pin
     - -0.05
     - -0.05
     - Trellis database, the spread of 0.826 to 0.876 over its corners
   * - Trace mismatch between RXC and RXD or RX_CTL
     - -0.10
     - -0.10
     - assumed, board
   * - IDDRX1F setup and hold
     - -0.305
     - -0.197
     - Trellis database
   * - Margin on the rising edge (RXD[3:0], RX_DV)
     - 1.2 - 0.448 - 0.05 - 0.10 - 0.305 = 0.297
     - 1.2 - 0.554 - 0.05 - 0.10 - 0.197 = 0.299
     -
   * - Duty-cycle distortion of the rx_clk path, falling edge only
     - -0.10
     - -0.10
     - assumed, device data sheet
   * - Margin on the falling edge (RXD[7:4], RX_ER xor RX_DV)
     - 0.297 - 0.10 = 0.197
     - 0.299 - 0.10 = 0.199
     -

The duty cycle of RXC enters only through the PHY's figures, which hold at
every edge. At 45 % duty the half period that follows a rising edge is
3.6 ns, and at 55 % the one that follows a falling edge. The PHY's window of
1.2 + 1.2 = 2.4 ns fits in 3.6 ns with 3.6 - 2.4 = 1.2 ns left for the data
to change. The IDDRX1F edges move with RXC's edges, so the margins are the
same at both extremes.

.. list-table:: Margins at both duty extremes of RXC
   :header-rows: 1

   * - RXC duty
     - Rising edge, setup and hold (ns)
     - Falling edge, setup and hold (ns)
   * - 45 %
     - 0.297 and 0.299
     - 0.197 and 0.199
   * - 55 %
     - 0.297 and 0.299
     - 0.197 and 0.199

The tap count was moved from the zero-hold value to the middle of the
window. On the falling edge the clock may reach the cells at most
1.2 - 0.05 - 0.10 - 0.305 - 0.10 = 0.645 ns before the data (s down to
-0.645 ns) and at most 1.2 - 0.05 - 0.10 - 0.197 - 0.10 = 0.753 ns after
them. With 59 taps s would reach 1.022 - 1.77 = -0.748 ns and miss setup
on the falling edge by 0.103 ns. Any count from 40 to 55 taps keeps s inside
the window, and 49 taps leave about 0.2 ns at each end. With 49 taps the budget closes for any t from -0.645 + 1.47 = 0.825 ns
to 0.753 + 0.98 = 1.733 ns. The release 1.0 budget took t as 1.5 to
3.0 ns, a range that rested on no device figure (design review, C4). If
the device data sheet or a board measurement puts t outside 0.825 to
1.733 ns, choose the tap count again from these sums and change the
default of ``DELAY_TAPS`` in ``rgmii_rx_cell``.

nextpnr times neither the pad paths nor the clock network, so no timing
report checks this budget. ``scripts/check_io_delays.py`` checks that the
delay of 49 taps is in the I/O logic of all five pins of a routed
configuration. ``make io-probe`` runs it on the routed probe, and
``flow/pnr.sh`` after every full-size place and route. The top-level
testbench cannot show this timing. Its models have no clock network delay,
so the DELAYG model moves the data 49 x 25 ps = 1.225 ns later against RXC,
and the data that the bench sends centred on RXC, at 50 % duty, reach the
IDDRX1F model 2 + 1.225 = 3.225 ns after one edge and 0.775 ns before the
next. The bench shows the nibble order and nothing of the margins above.

The two register stages behind the cells (``rx_pipe``) are timed by
nextpnr inside rx_clk.


ADC lanes
---------

Each ADC sends 16 data lanes and a frame lane at 600 Mb/s, DDR on its 300
MHz bit clock, so the unit interval is 1 / 600 MHz = 1.667 ns. The bit clock
enters on a PCLK pin and drives the bank's edge clock through ECLKSYNCB.
Each lane passes a DELAYF and is sampled by an IDDRX2F on both edges of the
edge clock. Training sets each lane's delay to the centre of its first eye
that is bounded on both sides and at least MIN_EYE_TAPS (16) taps wide
(capture document, "ADC lane capture", section "Training"). The frame lane is
trained like a data lane.

Static offsets between the lanes and the bit clock (ADC output skew, board
skew, the spread of the edge clock along the bank, the insertion of the bit
clock) are removed by training. They only have to fit the delay range and
the slip search, which allows a data lane 6 bits late to 5 bits early
against the frame lane. Only the terms that change from one bit to the next
eat into the eye.

.. list-table:: Static offsets removed by training
   :header-rows: 1

   * - Term
     - Figure (ns)
     - Source
   * - ADC output skew between a lane and the bit clock, and between lanes
     - ±0.2
     - assumed, ADC data sheet
   * - Board skew between pairs, length-matched
     - ±0.1
     - assumed, board
   * - Edge clock skew along bank 7 or bank 2 (rows 20 to 44)
     - not known
     - nextpnr gives 0, the Trellis database has no entry

.. list-table:: Eye at the IDDRX2F
   :header-rows: 1

   * - Term
     - Figure (ns)
     - Source
   * - Unit interval
     - 1.667
     - 600 Mb/s
   * - ADC data jitter and bit clock duty-cycle distortion, peak to peak
     - - 0.30
     - assumed, ADC data sheet
   * - Intersymbol interference and crosstalk on the board
     - - 0.10
     - assumed, board
   * - Jitter added by ECLKSYNCB and the edge clock
     - - 0.05
     - assumed, device data sheet
   * - IDDRX2F setup and hold, 0.284 + 0.098 = 0.382
     - - 0.382
     - Trellis database
   * - Eye
     - 1.667 - 0.30 - 0.10 - 0.05 - 0.382 = 0.835
     -

The DELAYF has 128 taps. Its step is assumed to be 25 ps (device data sheet,
the value of the simulation models), so the line spans 127 x 25 ps = 3.175 ns.
The eye is 0.835 / 0.025 = 33 taps wide. Training needs 16 taps, or
16 x 25 ps = 0.40 ns, which leaves 0.835 - 0.40 = 0.435 ns. To find a window
bounded on both sides from any starting phase, the line must span one unit
interval and one eye, 1.667 + 0.835 = 2.50 ns or 2.50 / 0.025 = 100 taps. A
step of 20 ps gives 127 x 20 ps = 2.54 ns, just enough, and a step of 30 ps
gives 3.81 ns. With a shorter line the widest window is used and status
bit 5 is set. Training checks 64 words of 12 bits
at each tap, so it sees the centre of the jitter and not its tails, and the
window it finds is wider than the eye of the table.

Drift
~~~~~

The alignment does not track drift. After training, every delay and every
slip is held until the next capture reset. Drift of the bit clock against
the FPGA clocks is followed without limit, because the edge clock comes from
the bit clock, the vector FIFO absorbs the phase towards proc_clk, and tags
are counted and do not move (capture document, section "Tags"). The data
lanes and the bit clock leave the same ADC and drift together, which does
not move the sampling point either.

What moves a lane out of its eye is drift between that lane and the bit
clock at the IDDRX2F, such as a change of the ADC's lane-to-clock skew with
temperature, or of the difference between the delay line and the clock path
inside the FPGA. The
centre is within one tap of the middle of the eye, so a lane keeps its
samples for a drift of up to 0.835 / 2 - 0.025 = 0.39 ns either way. The
capture document finds about 0.6 ns in its simulation models. Beyond that,
a data lane takes bit errors without a fault, because only the frame lane is
checked in operation. A frame lane that
drifts out gives a wrong frame word, a capture fault and a new training by
itself. Write CAPTURE_TRAIN to train again after a large change of
temperature. Training takes about 3.2 ms, during which the block sends no
records.

nextpnr times the IDDRX2F outputs into the gearboxes in the gearing clock
(table above). It times neither the lane pins into the DELAYF and IDDRX2F
nor anything in the edge clock. The 759.3 MHz or more that the release run
reports for the bit clock pins against 300 MHz are the 4-bit counters of the clock
monitor, which run on the pin nets (clocks document, section "Clock
monitors"), and say nothing about the capture.


ADC sample clocks
-----------------

Each ADC's 50 MHz sample clock leaves an ODDRX1F on ref_clk and passes a
DELAYG of 112 taps in the output path before the LVDS buffer of the A/B
pair of row 14 of its bank, D4 and D29 (``rtl/sample_clock_cell.sv``). Both
data inputs of the ODDRX1F take the toggle of the time base, so the pin
rises a fixed delay after the ref_clk edge at which the timestamp becomes
even. Until a zeroing pulse or RESYNC sets the offset after a ref_clk reset,
the offset is 0 and that edge is the one at which local time becomes even
(clocks document, section "ADC sample clock"). The delay moves the
conversion into the middle of the capture's tag window. It needs no clock of
its own, so no crossing is added and no fabric timing path changes.

The main PLL has CLKI_DIV and CLKFB_DIV of 1 and takes its feedback from
ref_clk on the clock network, so ref_clk locks with one fixed phase to the
reference at the PLL input, and CLKOP has no phase shift. After every
relock it returns to the same phase, and the sample clock again rises on
even timestamps once a zeroing pulse or RESYNC has set the offset. The phase
against ref_clk depends only on the I/O cell, its delay, the clock network
and the board, none of which changes with a relock or a new placement.

.. list-table:: ref_clk edge at the time base to the edge at the ADC clock pin
   :header-rows: 1

   * - Term
     - Min (ns)
     - Max (ns)
     - Source
   * - Clock network skew between the ODDRX1F and the time base registers
     - -0.3
     - 0.3
     - assumed, nextpnr gives 0
   * - ODDRX1F clock to output
     - 0.739
     - 0.743
     - Trellis database
   * - DELAYG, 112 taps of 20 to 30 ps
     - 2.240
     - 3.360
     - assumed, section "Delay cells"
   * - DELAYG insertion at 0 taps
     - 0
     - 0.10
     - assumed, the Trellis database has no entry
   * - LVDS output buffer
     - 0.957
     - 0.959
     - Trellis database
   * - Flight time to the ADC
     - 0.5
     - 1.0
     - assumed, board
   * - Total
     - -0.3 + 0.739 + 2.240 + 0 + 0.957 + 0.5 = 4.136
     - 0.3 + 0.743 + 3.360 + 0.10 + 0.959 + 1.0 = 6.462
     -

The capture document adds the ADC, board, capture and device terms of its
arrival window (section "Arrival window"). The arrival W - T0 beyond L
clocks then lies between 4.136 + 2.0 + 0.5 + 64.9 + 0.5 = 72.036 ns and
6.462 + 6.0 + 1.0 + 71.5 + 3.0 = 87.962 ns. For L = 16 that is
(320 + 72.036) / 10 = 39.2036 to (320 + 87.962) / 10 = 40.7962 ticks, and
the window K - 2 < W - T0 <= K holds the whole range only for K = 41. The
default of CAPTURE_LATENCY is therefore 41. The range keeps
72.036 - 70 = 2.036 ns from the early end of that window and
90 - 87.962 = 2.038 ns from its late end, so the capture tags every sample
correctly with every term at either extreme, and no measurement on the
board is needed. The capture term rests on the IDDRX2F latency of the
simulation models, which the capture document lists as unchecked against
the device. CAPTURE_LATENCY stays writable, so that a board can trim it.

Without the delay cell the same terms give
-0.3 + 0.739 + 0.957 + 0.5 + 67.9 = 69.796 ns to
0.3 + 0.743 + 0.959 + 1.0 + 81.5 = 84.502 ns, which misses the window's
early end by 70 - 69.796 = 0.204 ns (release 1.0 gave these as 69.8 and
84.5 ns). The delay must therefore add at least 0.204 ns and at most
90 - 84.502 - 0.10 = 5.398 ns. With taps of 20 to 30 ps, N taps leave
N x 20 ps less 0.204 ns at the early end and 5.398 ns less N x 30 ps at the
late end. The two are equal for N = (0.204 + 5.398) / 0.050 = 112.04 taps,
so the cell uses 112 of its 127 taps.

``make io-probe`` places this cell on D4 and D29 and shows the 112 taps with
the output delay enabled in the I/O logic of the routed probe, and ecppack
packs that configuration. The fallback of the plan, a launch on the falling
edge of ref_clk inside the ODDRX1F, is therefore not used.

The tag bench checks the window with the time base, this cell and
``adc_tag`` of the RTL, the DELAYG model at 20 ps taps for the early end and
30 ps for the late end, and the CAPTURE_LATENCY default read from the RTL.
Samples at both ends of the arrival range and 0.1 ns beyond them are tagged
with their conversion tick, a sample 0.05 ns inside either window edge too,
and one 0.05 ns outside is tagged one conversion off, before and after a
relock with another ref_clk phase. The sample clock rises the same time
after its ref_clk edge on every edge, before and after the relock
(2.240 ns with 20 ps taps and 3.360 ns with 30 ps taps), and first at local
time 2. The early end failed, tagged
one conversion early, on a copy of the cell without the delay (unit tests
document, tag bench).

A change of temperature or supply after the alignment moves the conversion
edge within the spread of the delay without moving any tag, because tags
are counted (capture document, section "Tags"). It moves the fine time of
both blocks together, and their difference by at most the mismatch below.

The two sample clocks come from one ref_clk, and their cells and buffers are
of the same kind, so only the clock network, the two delay cells and the
board set their skew.

.. list-table:: Skew between the sample clocks of ADC A and ADC B
   :header-rows: 1

   * - Term
     - Figure (ns)
     - Source
   * - Clock network skew between x 0 and x 126 of row 14
     - 0.3
     - assumed, nextpnr gives 0
   * - ODDRX1F and LVDS buffer, one cell against the other
     - below 0.01
     - Trellis database
   * - Tap mismatch between the two DELAYG cells, 2 ps a tap
     - 112 x 2 ps = 0.224 ns
     - assumed, both cells at one supply and temperature
   * - Flight time difference to the two ADCs
     - 0.2
     - assumed, board
   * - Total
     - 0.3 + 0.224 + 0.2 = 0.724
     -

The skew is fixed for a board and the same after every relock, so the two
blocks' fine times differ by a constant of up to 0.724 ns, or
0.724 / (10 / 1024) = 74 units of 1/1024 tick. It can be measured once and
removed in the coincidence processor. The 16 channels of one block share one
sample clock and do not see it.


Backplane sync
--------------

The sync pair (AB32, PIO A of row 92) is sampled by an IDDRX1F on ref_clk in
bank 3, beside the reference (AD32, PIO C of the same row), and the time
base uses the rising-edge sample. The clocks document assumes that the
sync edges reach the pin away from the rising edge of the reference
(section "External timing assumptions"). The budget makes this concrete:
the backplane changes the sync on the falling edge of the reference at its
source (assumed backplane convention), so that each sync edge reaches the
module 5.0 ns from the nearest rising edge of the reference, and the two
pairs arrive within 1.0 ns of each other at the module pins (assumed
backplane figure).

Both pairs pass the same LVDS input buffer (0.437 ns), which cancels. The
reference then reaches the PLL input, and the feedback aligns ref_clk on the
clock network with it. CLKOP has no phase shift (CPHASE 4 with DIV 5), so
ref_clk samples the sync on the rising edge of the reference, moved by the
terms below.

.. list-table:: ref_clk at the sync cell against the reference pin
   :header-rows: 1

   * - Term
     - Min (ns)
     - Max (ns)
     - Source
   * - Route from the LRC_GPLL0 input buffer to the PLL input
     - 0
     - 0.3
     - assumed, device data sheet
   * - Static phase error of the main PLL
     - -0.2
     - 0.2
     - assumed, device data sheet
   * - Clock network skew between the feedback point and the bank 3 cell
     - -0.3
     - 0.3
     - assumed, nextpnr gives 0
   * - Total
     - -0.5
     - 0.8
     -

.. list-table:: Budget at the sync IDDRX1F
   :header-rows: 1

   * - Path
     - Setup margin (ns)
     - Hold margin (ns)
   * - Sync, launched on the falling edge of the reference
     - 5.0 - 1.0 - 0.5 - 0.305 = 3.195
     - 5.0 - 1.0 - 0.8 - 0.197 = 3.003

The budget closes with 3.0 ns on either side, but only on the backplane
convention. A backplane that launches the sync on the rising edge of the
reference would leave the sync edge within the backplane skew of the
sampling edge, and modules could take a pulse one tick apart. The
falling-edge sample of the same IDDRX1F (Q1) would then be the one to use,
which is an RTL change. The same margins hold on every module of the
backplane only if the skew between each module's reference and sync pairs
stays within the assumed 1.0 ns.


Slow interfaces
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Rate and timing
     - Budget
   * - ADC SPI (CS_N, SCLK, MOSI)
     - SCLK is sclk / 16 = 150 / 16 = 9.375 MHz, half a period of 8 sclk
       cycles (8 / 150 MHz = 53.3 ns). CS_N falls and MOSI takes its first
       bit half a period before the first rising edge, MOSI changes with
       each falling edge, and CS_N rises half a period after the last
       falling edge. All three leave fabric registers in sclk.
     - The routes to the three pins differ by at most the worst sclk path
       to a pin, 1.46 ns (ADC A) and 1.51 ns (ADC B) in the release run,
       seed 1 (clocks document, section "Crossings reported by nextpnr").
       With 0.03 ns of buffer spread (Trellis database), 0.2 ns of board
       skew (assumed) and an ADC setup and hold of 10 ns (assumed, ADC data
       sheet), each side keeps 53.3 - 1.51 - 0.03 - 0.2 - 10 = 41.56 ns.
       MISO is not used.
   * - MDC and MDIO
     - MDC is held low and MDIO is an input with a pull-up that nothing
       reads, because the PHY runs on its straps.
     - Nothing to budget.
   * - PHY reset
     - Low for the first 2\ :sup:`20` osc_clk cycles, a static level from
       an osc_clk register.
     - 2\ :sup:`20` cycles, 1048576 / 62 MHz = 16.9 ms. With an
       oscillator tolerance of ±15 % (assumed, device data sheet) it lasts
       16.9 / 1.15 = 14.7 to 16.9 / 0.85 = 19.9 ms, against an assumed PHY
       minimum of 10 ms. The path to the pin (2.70 ns in the release run,
       seed 1) has no timing relation.


Results
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup margin (ns)
     - Hold margin (ns)
     - Closes
   * - RGMII transmit, at the PHY
     - 0.25
     - 0.25
     - only on the assumed skew and PHY figures
   * - RGMII receive, at the IDDRX1F, 45 and 55 % duty
     - 0.297 rising edge, 0.197 falling edge
     - 0.299 rising edge, 0.199 falling edge
     - on the assumed insertion delay, tap and PHY figures
   * - ADC lanes, eye against the training minimum
     - 0.435 ns of eye beyond 16 taps, 0.39 ns of drift either way
     -
     - on the assumed ADC and board figures
   * - ADC sample clocks into the tag window of K = 41
     - 2.036 at the early end
     - 2.038 at the late end
     - on the assumed tap, board and ADC figures
   * - ADC sample clock skew between the blocks
     - 0.724 ns, constant
     -
     - a calibration constant
   * - Backplane sync
     - 3.195
     - 3.003
     - only on the backplane convention
   * - ADC SPI
     - 41.56
     - 41.56
     - on the assumed ADC figures
   * - SDRAM, see the SDRAM document
     - 2.3 to 2.8, reads 0.825
     - 3.0 to 3.5, reads 0.924
     - on the assumed skew, clock-to-pad, board and part figures

Not checked
~~~~~~~~~~~

None of the figures marked assumed has been checked against a data sheet in
this project, and nothing was measured on a board. The device data sheet's
figures for the delay cell and for a centred generic DDR receive interface
were looked for and not found, so the tap size, its spread and the
insertion delay of rx_clk are assumed. The I/O probe was placed and routed
on seed 1 only, and the routed I/O net delays above are those of the
release 1.0 run's seed 1 alone, before the delay cells were added.
``check_io_delays.py`` has read the probe's routed configuration, one of
the whole netlist placed without routing (runs/io-delays-1.md), and the
routed configuration of every seed of the full-size runs since run 24,
which hold all seven delays. No simulation checks the eye and drift figures of the ADC
lanes against the sums above, and no simulation can show the RGMII receive
margins (section "RGMII receive"). The IDDRX1F figures of the Trellis
database are given against the rising clock edge only, and the falling
nibble is budgeted with the same figures. The duty-cycle distortion of the
rx_clk path and the tap mismatch between the two sample clock cells are
assumed figures with no source.
