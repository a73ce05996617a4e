// Channel front end
module fe_channel
  import courante_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Stage A, one sample
  input  logic                         a_valid,
  input  logic [SAMPLE_BITS-1:0]       a_sample,
  input  logic                         a_clear,
  input  logic signed [13:0]           threshold,
  input  logic signed [13:0]           rearm,
  input  logic [2:0]                   shift,

  // Stage B, the same sample one cycle later
  input  logic                         b_armable,
  input  logic                         b_fire_enable,
  input  logic                         b_init,
  input  logic                         b_load,
  input  logic                         b_load_quiet,
  input  logic                         any_ready,

  // Stage C, window sum of the same sample
  input  logic                         c_start,
  input  logic                         c_add,

  output logic                         ready_to_fire,
  output logic signed [12:0]           difference,
  output logic signed [INTEGRAL_BITS-1:0] integral
);

  localparam int ACC_BITS = 26;

  logic [SAMPLE_BITS-1:0] delay_line [PRE_SAMPLES];
  logic [19:0]            baseline;
  logic                   armed;
  logic                   below;
  logic signed [20:0]     term;
  logic signed [20:0]     step;
  logic signed [ACC_BITS-1:0] accumulator;

  // Keep a copy of the settings in every channel. The keep attribute stops
  // Yosys from merging the sixteen copies back into one.
  logic signed [13:0] threshold_local;
  logic signed [13:0] rearm_local;
  logic [2:0]         shift_local;

  (* keep *) always_ff @(posedge clk) begin
    threshold_local <= threshold;
    rearm_local     <= rearm;
    shift_local     <= shift;
  end

  // Compare against the baseline left by the previous sample
  logic signed [12:0] level;

  assign level = $signed({1'b0, a_sample}) - $signed({1'b0, baseline[19:8]});

  // Stage A: delay line, trigger and baseline difference. The shift is
  // applied here, off the baseline adder, and the difference itself is
  // kept for initialization and the window sum.
  logic signed [20:0] difference_now;

  assign difference_now = $signed({1'b0, delay_line[PRE_SAMPLES-1], 8'd0}) - $signed({1'b0, baseline});

  always_ff @(posedge clk) begin
    if (a_valid) begin
      delay_line[0] <= a_sample;
      for (int i = 1; i < PRE_SAMPLES; i++)
        delay_line[i] <= delay_line[i-1];
      term       <= difference_now;
      step       <= (difference_now >>> 3) >>> shift_local;
      difference <= level;
      below      <= 14'(level) < rearm_local;
    end
  end

  // Combine the threshold with the armed state here, which halves the OR in
  // stage B. The armed state only changes in stage B, so it is already the
  // value that stage B would see.
  always_ff @(posedge clk) begin
    if (a_valid)
      ready_to_fire <= 14'(level) >= threshold_local && armed;
  end

  // Stage B: trigger with hysteresis
  always_ff @(posedge clk) begin
    if (rst || a_clear)
      armed <= 1'b0;
    else if (b_armable)
      armed <= (armed || below) && !(b_fire_enable && ready_to_fire);
  end

  // Stage B: baseline update, skipped when any channel fires
  always_ff @(posedge clk) begin
    if (rst)
      baseline <= '0;
    else if (b_load || (b_load_quiet && !any_ready))
      baseline <= 20'(21'($signed({1'b0, baseline})) + (b_init ? term : step));
  end

  // Stage C: start at 255 so that the final shift rounds up, which gives
  // sum(xd) - floor(W * B / 256) without a multiplier. The term register
  // still holds this sample, because the next one reaches stage A at the
  // earliest in this cycle.
  always_ff @(posedge clk) begin
    if (c_start)
      accumulator <= ACC_BITS'(255) + ACC_BITS'(term);
    else if (c_add)
      accumulator <= accumulator + ACC_BITS'(term);
  end

  assign integral = accumulator[ACC_BITS-1:8];

endmodule
