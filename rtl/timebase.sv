// Local time and sync receiver
module timebase #(
  parameter int MARKER_MIN = 2,
  parameter int MARKER_MAX = 7,
  parameter int ZERO_MIN   = 12,
  parameter int ZERO_MAX   = 20
) (
  input  logic        ref_clk,
  input  logic        ref_rst,

  // Rising-edge output (Q0) of the IDDRX1F on the sync pair
  input  logic        sync_level,

  // Bit 0 of local time on the ticks at which the ADC clocks rise
  input  logic        sample_phase,
  output logic [1:0]  adc_clock,

  output logic [47:0] local_time,
  output logic        zero_pulse,
  output logic        marker_pulse,
  output logic        invalid_pulse,
  output logic [47:0] pulse_time,

  // Pulse being measured and its start, known two cycles after it
  output logic        pulse_open,
  output logic [47:0] open_start
);

  // The IDDRX1F presents its sample one cycle after taking it, so a pulse
  // start is dated one tick before the cycle in which it is seen.
  localparam logic [47:0] CAPTURE_LATENCY = 48'd1;

  logic        sync_previous;
  logic        measuring;
  logic [4:0]  width;
  logic [47:0] pulse_start;

  // Count ticks
  always_ff @(posedge ref_clk)
    if (ref_rst)
      local_time <= '0;
    else
      local_time <= local_time + 1'b1;

  // Toggle one copy of the ADC clock for each ADC, so that each copy can sit
  // beside its own output cell at its edge of the die. Each copy keeps its
  // own copy of bit 0 of local time, so that only the phase comes from afar.
  // Both copies leave reset together, so they are equal on every tick.
  // The reset is asynchronous because ref_clk stops with the reference. A
  // toggle left at 1 would otherwise reach the output cell on the first edge
  // after the reference returns and send the ADC a lone pulse.
  (* keep *) logic [1:0] adc_toggle;
  (* keep *) logic [1:0] tick_parity;

  // Raise the toggle only on the tick whose parity matches the phase. When
  // the phase changes, the toggle stays low for one extra tick, so the ADC
  // sees one period of 30 ns and never a short pulse.
  always_ff @(posedge ref_clk or posedge ref_rst)
    if (ref_rst) begin
      adc_toggle  <= '0;
      tick_parity <= '0;
    end else begin
      tick_parity <= ~tick_parity;
      adc_toggle  <= ~adc_toggle & ~(tick_parity ^ {2{sample_phase}});
    end

  assign adc_clock = adc_toggle;

  // Measure pulse widths. The previous level starts high, so a pulse that is
  // already running when reset ends is ignored.
  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      sync_previous <= 1'b1;
      measuring     <= 1'b0;
      width         <= '0;
      pulse_start   <= '0;
    end else begin
      sync_previous <= sync_level;
      if (sync_level && !sync_previous) begin
        measuring   <= 1'b1;
        width       <= 5'd1;
        pulse_start <= local_time - CAPTURE_LATENCY;
      end else if (sync_level && width != '1) begin
        width <= width + 1'b1;
      end
      if (!sync_level && sync_previous)
        measuring <= 1'b0;
    end

  assign pulse_open = measuring;
  assign open_start = pulse_start;

  // Classify each pulse at its falling edge
  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      zero_pulse     <= 1'b0;
      marker_pulse   <= 1'b0;
      invalid_pulse  <= 1'b0;
      pulse_time     <= '0;
    end else begin
      zero_pulse    <= 1'b0;
      marker_pulse  <= 1'b0;
      invalid_pulse <= 1'b0;
      if (!sync_level && sync_previous && measuring) begin
        pulse_time <= pulse_start;
        if (width >= 5'(ZERO_MIN) && width <= 5'(ZERO_MAX)) begin
          zero_pulse <= 1'b1;
        end else if (width >= 5'(MARKER_MIN) && width <= 5'(MARKER_MAX)) begin
          marker_pulse <= 1'b1;
        end else begin
          invalid_pulse <= 1'b1;
        end
      end
    end

endmodule
