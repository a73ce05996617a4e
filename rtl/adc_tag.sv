// Tag base measurement
module adc_tag (
  input  logic        proc_clk,
  input  logic [15:0] latency_ticks,

  input  logic        ref_clk,
  input  logic        rst,

  input  logic [47:0] local_time,
  input  logic        sample_phase,
  input  logic        mark_toggle,

  output logic [47:0] tag_base,
  output logic        tag_valid
);

  logic        mark_seen;
  logic        mark_last = 1'b0;
  logic        arrived;
  logic [47:0] arrival;
  logic [47:0] conversion;

  // Hand the latency setting to ref_clk. proc_clk holds a value and flips the
  // request, ref_clk takes the value once the request has passed its
  // synchronizer and returns the request as the acknowledge. The held value
  // changes only after the acknowledge, so ref_clk never reads it moving.
  // Neither side is reset, so a reset of either clock cannot leave the two
  // out of step.
  logic [15:0] latency_held     = '0;
  logic        latency_request  = 1'b0;
  logic        acknowledge_seen;
  logic        handover_idle;
  logic        request_seen;
  logic        latency_taken    = 1'b0;
  logic [15:0] latency          = '0;

  assign handover_idle = acknowledge_seen == latency_request;

  always_ff @(posedge proc_clk)
    if (handover_idle && latency_ticks != latency_held) begin
      latency_held    <= latency_ticks;
      latency_request <= ~latency_request;
    end

  sync_bit request_sync (.clk(ref_clk), .in(latency_request), .out(request_seen));

  always_ff @(posedge ref_clk)
    if (request_seen != latency_taken) begin
      latency       <= latency_held;
      latency_taken <= request_seen;
    end

  sync_bit acknowledge_sync (.clk(proc_clk), .in(latency_taken), .out(acknowledge_seen));

`ifndef SYNTHESIS
  // The held value must stay put from its request until the acknowledge
  logic [15:0] latency_requested = '0;

  always @(posedge proc_clk) begin
    if (handover_idle && latency_ticks != latency_held)
      latency_requested <= latency_ticks;
    if (!handover_idle && latency_held != latency_requested)
      $error("adc_tag: latency setting changed before ref_clk took it");
  end
`endif

  sync_bit mark_sync (.clk(ref_clk), .in(mark_toggle), .out(mark_seen));

  // Round down to the tick of the conversion, the latest one at or before
  // t_a - K whose bit 0 is the sample phase. Adding the phase to K first
  // keeps the base one subtraction. Both registers change in one cycle, so
  // every base comes from one latency and one phase.
  logic [16:0] latency_phase;
  logic        phase_used;

  always_ff @(posedge ref_clk) begin
    latency_phase <= 17'(latency) + 17'(sample_phase);
    phase_used    <= sample_phase;
  end

  assign conversion = ((arrival - {31'd0, latency_phase}) & ~48'd1) | {47'd0, phase_used};

  // The marker level runs through reset, so a toggle that was cleared while
  // this side was held is never taken for an arrival.
  always_ff @(posedge ref_clk) begin
    mark_last <= mark_seen;
    if (rst) begin
      arrived   <= 1'b0;
      arrival   <= '0;
      tag_base  <= '0;
      tag_valid <= 1'b0;
    end else begin
      if (mark_seen != mark_last && !arrived) begin
        arrived <= 1'b1;
        arrival <= local_time;
      end
      if (arrived && !tag_valid) begin
        tag_base  <= conversion;
        tag_valid <= 1'b1;
      end
    end
  end

endmodule
