// Capture clock and reset sequencer
module adc_sequencer #(
  parameter int HOLD_CYCLES    = 64,
  parameter int STEP_CYCLES    = 8,
  parameter int WINDOW_CYCLES  = 64,
  parameter int MIN_EDGES      = 8,
  parameter int PROBE_WINDOWS  = 8
) (
  input  logic       osc_clk,
  input  logic       osc_rst,

  input  logic       ref_rst,
  input  logic       proc_rst,
  input  logic       clock_lost,
  input  logic       fault,
  input  logic [1:0] fault_cause,
  input  logic       train_toggle,
  input  logic       probe,

  output logic       eclk_stop,
  output logic       gearing_rst,
  output logic       capture_hold,
  output logic       clock_present,
  output logic [3:0] fault_count_gray,
  output logic [3:0] loss_count_gray,
  output logic [1:0] last_cause
);

  typedef enum logic [2:0] {
    HOLD,
    STOP_CLOCK,
    RELEASE_GEARING,
    START_CLOCK,
    PROBE,
    RUN
  } state_t;

  state_t      state;
  logic [7:0]  timer;
  logic        ref_held;
  logic        proc_held;
  logic        fault_seen;
  logic [1:0]  cause_seen;
  logic        train_seen;
  logic        train_last = 1'b0;
  logic        train_edge;
  logic        probe_seen;
  logic        probe_last = 1'b0;
  logic [$clog2(WINDOW_CYCLES)-1:0] window;
  logic [$clog2(WINDOW_CYCLES+1)-1:0] edges;
  logic        window_end;
  logic        window_good;
  logic [3:0]  windows_left;
  logic        blocked;

  // Bring in the other domains
  reset_sync ref_hold_sync  (.clk(osc_clk), .request(ref_rst),  .rst(ref_held));
  reset_sync proc_hold_sync (.clk(osc_clk), .request(proc_rst), .rst(proc_held));

  sync_bit #(.WIDTH(5)) request_sync (
    .clk (osc_clk),
    .in  ({fault, fault_cause, train_toggle, probe}),
    .out ({fault_seen, cause_seen, train_seen, probe_seen})
  );

  always_ff @(posedge osc_clk) begin
    train_last <= train_seen;
    probe_last <= probe_seen;
  end

  assign train_edge = train_seen != train_last;
  assign blocked    = ref_held || proc_held;

  // Count probe edges in fixed windows
  always_ff @(posedge osc_clk)
    if (osc_rst) begin
      window        <= '0;
      edges         <= '0;
      clock_present <= 1'b0;
    end else begin
      window <= window + 1'b1;
      if (window_end) begin
        edges         <= '0;
        clock_present <= window_good;
      end else if (probe_seen != probe_last && edges != '1) begin
        edges <= edges + 1'b1;
      end
    end

  assign window_end  = window == '1;
  assign window_good = edges >= $bits(edges)'(MIN_EDGES);

  // Step through the gearing start-up
  always_ff @(posedge osc_clk)
    if (osc_rst) begin
      state        <= HOLD;
      timer        <= 8'(HOLD_CYCLES);
      windows_left <= '0;
      eclk_stop    <= 1'b0;
      gearing_rst  <= 1'b1;
      capture_hold <= 1'b1;
    end else if (state != HOLD && (blocked || (state == RUN && (fault_seen || train_edge || (window_end && !window_good))))) begin
      state        <= HOLD;
      timer        <= 8'(HOLD_CYCLES);
      eclk_stop    <= 1'b0;
      gearing_rst  <= 1'b1;
      capture_hold <= 1'b1;
    end else begin
      if (timer != '0)
        timer <= timer - 1'b1;

      case (state)
        HOLD:
          if (blocked)
            timer <= 8'(HOLD_CYCLES);
          else if (timer == '0) begin
            state     <= STOP_CLOCK;
            timer     <= 8'(STEP_CYCLES);
            eclk_stop <= 1'b1;
          end

        STOP_CLOCK:
          if (timer == '0) begin
            state       <= RELEASE_GEARING;
            timer       <= 8'(STEP_CYCLES);
            gearing_rst <= 1'b0;
          end

        RELEASE_GEARING:
          if (timer == '0) begin
            state     <= START_CLOCK;
            timer     <= 8'(STEP_CYCLES);
            eclk_stop <= 1'b0;
          end

        START_CLOCK:
          if (timer == '0) begin
            state        <= PROBE;
            windows_left <= 4'(PROBE_WINDOWS);
          end

        // Release capture only after one full window with a running sclk
        PROBE:
          if (window_end) begin
            if (window_good) begin
              state        <= RUN;
              capture_hold <= 1'b0;
            end else if (windows_left == '0) begin
              state <= HOLD;
              timer <= 8'(HOLD_CYCLES);
            end else begin
              windows_left <= windows_left - 1'b1;
            end
          end

        default: ;
      endcase
    end

  // Count faults and clock losses in gray code, so that status can copy them bit by bit
  function automatic logic [3:0] gray_step(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    if (binary == 4'hF)
      return gray;
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // Count a loss of the probe window or of the clock monitor's hold,
  // whichever comes first. The hold can end RUN before the window does, and
  // the other sign of the same loss is not counted again until a good window
  // in RUN shows the clock back.
  logic lost_last    = 1'b0;
  logic loss_counted = 1'b0;
  logic window_loss;
  logic hold_loss;

  assign window_loss = state == RUN && window_end && !window_good && !loss_counted;
  assign hold_loss   = clock_lost && !lost_last && !loss_counted;

  always_ff @(posedge osc_clk) begin
    lost_last <= clock_lost;
    if (osc_rst)
      loss_counted <= 1'b0;
    else if (window_loss || hold_loss)
      loss_counted <= 1'b1;
    else if (state == RUN && window_end && window_good)
      loss_counted <= 1'b0;
  end

  always_ff @(posedge osc_clk)
    if (osc_rst) begin
      fault_count_gray <= '0;
      loss_count_gray  <= '0;
      last_cause       <= '0;
    end else begin
      if (state == RUN && fault_seen) begin
        fault_count_gray <= gray_step(fault_count_gray);
        last_cause       <= cause_seen;
      end
      if (window_loss || hold_loss)
        loss_count_gray <= gray_step(loss_count_gray);
    end

endmodule
