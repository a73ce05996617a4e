// Clock monitors
module clock_monitor #(
  parameter int LOST_CYCLES    = 64,
  parameter int PRESENT_CYCLES = 4096,
  parameter int WINDOW_CYCLES  = 16384
) (
  input  logic             osc_clk,
  input  logic             osc_rst,

  // Watched clocks: reference pin, proc_clk, link_clk, rx_clk, ADC A and B bit clock pins
  input  logic [5:0]       watched,
  input  logic             main_locked,

  output logic [5:0]       present,
  output logic [5:0][15:0] edge_count,
  output logic [31:0]      losses,

  // Holds of the domains behind a lost clock
  output logic             hold_ref,
  output logic             hold_proc,
  output logic             hold_link,
  output logic             hold_rx,
  output logic [1:0]       capture_hold,

  output logic             reference_present,
  output logic             reference_lost,
  output logic [15:0]      reference_losses_gray
);

  localparam int REFERENCE = 0;
  localparam int PROC      = 1;
  localparam int LINK      = 2;
  localparam int RX        = 3;
  localparam int ADC_A     = 4;
  localparam int ADC_B     = 5;

  localparam int QUIET_BITS  = $clog2(LOST_CYCLES + 1);
  localparam int RUN_BITS    = $clog2(PRESENT_CYCLES + 1);
  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES);

  logic [5:0] toggle;
  logic [5:0] toggle_seen;
  logic [5:0] toggle_previous = '0;
  logic [5:0] toggled;
  logic [5:0] lost_now;
  logic [5:0] held;

  // Divide each clock by 8 in its own domain. The dividers have no reset,
  // because a domain reset must not stop the clock that ends it.
  for (genvar c = 0; c < 6; c++) begin : divider
    logic [3:0] count = '0;

    always_ff @(posedge watched[c])
      count <= count + 1'b1;

    assign toggle[c] = count[3];
  end

  sync_bit #(.WIDTH(6)) toggle_sync (.clk(osc_clk), .in(toggle), .out(toggle_seen));

  always_ff @(posedge osc_clk)
    toggle_previous <= toggle_seen;

  assign toggled = toggle_seen ^ toggle_previous;

  // Lost after LOST_CYCLES without a toggle, present after PRESENT_CYCLES of toggling
  for (genvar c = 0; c < 6; c++) begin : watch
    logic [QUIET_BITS-1:0] quiet;
    logic [RUN_BITS-1:0]   run;

    assign lost_now[c] = present[c] && !toggled[c] && quiet == QUIET_BITS'(LOST_CYCLES - 1);

    always_ff @(posedge osc_clk)
      if (osc_rst) begin
        quiet      <= QUIET_BITS'(LOST_CYCLES);
        run        <= '0;
        present[c] <= 1'b0;
        held[c]    <= 1'b0;
      end else begin
        if (toggled[c])
          quiet <= '0;
        else if (quiet != QUIET_BITS'(LOST_CYCLES))
          quiet <= quiet + 1'b1;

        if (quiet == QUIET_BITS'(LOST_CYCLES) && !toggled[c])
          run <= '0;
        else if (run != RUN_BITS'(PRESENT_CYCLES))
          run <= run + 1'b1;

        // Hold the domain from a loss until the clock is present again
        if (lost_now[c]) begin
          present[c] <= 1'b0;
          held[c]    <= 1'b1;
        end else if (run == RUN_BITS'(PRESENT_CYCLES - 1)) begin
          present[c] <= 1'b1;
          held[c]    <= 1'b0;
        end
      end
  end

  // Count toggles over fixed windows
  logic [WINDOW_BITS-1:0] window;
  logic [5:0][15:0]       counting;

  always_ff @(posedge osc_clk)
    if (osc_rst) begin
      window     <= '0;
      counting   <= '0;
      edge_count <= '0;
    end else begin
      window <= window + 1'b1;
      for (int c = 0; c < 6; c++)
        if (window == '1) begin
          edge_count[c] <= counting[c] + 16'(toggled[c] && counting[c] != '1);
          counting[c]   <= '0;
        end else if (toggled[c] && counting[c] != '1) begin
          counting[c] <= counting[c] + 1'b1;
        end
    end

  // Count losses of every clock
  always_ff @(posedge osc_clk)
    if (osc_rst)
      losses <= '0;
    else
      losses <= losses + 32'($countones(lost_now));

  always_ff @(posedge osc_clk)
    if (osc_rst) begin
      hold_ref     <= 1'b0;
      hold_proc    <= 1'b0;
      hold_link    <= 1'b0;
      hold_rx      <= 1'b0;
      capture_hold <= '0;
    end else begin
      hold_ref     <= held[REFERENCE];
      hold_proc    <= held[REFERENCE] || held[PROC];
      hold_link    <= held[LINK];
      hold_rx      <= held[RX];
      capture_hold <= {held[ADC_B], held[ADC_A]};
    end

  assign reference_present = present[REFERENCE];
  assign reference_lost    = held[REFERENCE];

  // Count every restart of local time after power-up in gray code, so that
  // link_clk can copy it bit by bit. The main PLL is unlocked at power-up,
  // so the first restart is the first loss.
  logic        restart;
  logic        restart_previous = 1'b1;
  logic [15:0] restarts = '0;

  initial reference_losses_gray = '0;

  assign restart = held[REFERENCE] || !main_locked;

  always_ff @(posedge osc_clk) begin
    restart_previous <= restart;
    if (restart && !restart_previous)
      restarts <= restarts + 1'b1;
    reference_losses_gray <= restarts ^ (restarts >> 1);
  end

endmodule
