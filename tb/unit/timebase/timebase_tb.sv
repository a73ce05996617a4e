// Time base testbench
`timescale 1ps / 1ps
module timebase_tb;

  localparam realtime PERIOD = 10000.0;

  logic        ref_clk = 1'b0;
  logic        ref_rst = 1'b1;
  logic        sync_in = 1'b0;
  logic        sample_clock_a;
  logic        sample_clock_b;
  logic [47:0] local_time;
  logic [47:0] offset;
  logic        unsynchronized;
  logic        zero_pulse;
  logic        marker_pulse;
  logic        invalid_pulse;
  logic [47:0] pulse_time;
  logic        pulse_open;
  logic [47:0] open_start;

  int passed = 0;
  int failed = 0;

  // Classifications seen since the last clear
  int zero_count    = 0;
  int marker_count  = 0;
  int invalid_count = 0;

  logic        sync_level;
  logic        sample_phase;
  logic [1:0]  adc_clock;

  // The ADC clocks follow bit 0 of the offset, as in the top level
  assign sample_phase = offset[0];

  // Same I/O cells around the time base as in the top level, without the
  // output delay of the sample clocks, which the tag window bench covers
  IDDRX1F sync_cell (
    .D    (sync_in),
    .SCLK (ref_clk),
    .RST  (1'b0),
    .Q0   (sync_level),
    .Q1   ()
  );

  ODDRX1F sample_clock_a_cell (.SCLK(ref_clk), .RST(1'b0), .D0(adc_clock[0]), .D1(adc_clock[0]), .Q(sample_clock_a));
  ODDRX1F sample_clock_b_cell (.SCLK(ref_clk), .RST(1'b0), .D0(adc_clock[1]), .D1(adc_clock[1]), .Q(sample_clock_b));

  timebase dut (.*);

  // Offset and flag come from the marker check
  sync_check marker_check (
    .ref_clk             (ref_clk),
    .ref_rst             (ref_rst),
    .local_time          (local_time),
    .zero_pulse          (zero_pulse),
    .marker_pulse        (marker_pulse),
    .invalid_pulse       (invalid_pulse),
    .pulse_time          (pulse_time),
    .pulse_open          (pulse_open),
    .open_start          (open_start),
    .command_valid       (1'b0),
    .command_ready       (),
    .command_resync      (1'b0),
    .command_period      (24'd0),
    .command_offset      (48'd0),
    .command_marker_time (48'd0),
    .offset              (offset),
    .unsynchronized      (unsynchronized),
    .marker_number       (),
    .marker_time         (),
    .sync_status         (),
    .sync_errors         (),
    .resync_toggle       ()
  );

  // The reference can be stopped, as on a loss of the backplane clock
  bit ref_running = 1'b1;

  always #(PERIOD / 2) if (ref_running) ref_clk = ~ref_clk;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  always @(posedge ref_clk) begin
    zero_count    <= zero_count + zero_pulse;
    marker_count  <= marker_count + marker_pulse;
    invalid_count <= invalid_count + invalid_pulse;
  end

  task automatic clear_counts;
    @(negedge ref_clk);
    zero_count    = 0;
    marker_count  = 0;
    invalid_count = 0;
  endtask

  // Count ticks independently of the DUT
  logic [47:0] ticks = '0;

  always @(posedge ref_clk)
    ticks <= ref_rst ? 48'd0 : ticks + 1'b1;

  // Drive a pulse of the given width in ticks, changing the input 3 ns after
  // a clock edge. Returns the local time taken on the first edge that sees
  // the high level.
  task automatic pulse(input int width, output logic [47:0] capture_time);
    @(posedge ref_clk);
    #3000 sync_in = 1'b1;
    @(posedge ref_clk);
    #1 capture_time = ticks;
    repeat (width - 1) @(posedge ref_clk);
    #3000 sync_in = 1'b0;
    repeat (40) @(posedge ref_clk);
  endtask

  // Sample clock edges fall on even timestamps, apart from the edges within
  // four ticks after the offset changes bit 0
  int      clock_edges     = 0;
  int      odd_clock_edges = 0;
  int      clock_mismatch  = 0;
  int      phase_changes   = 0;
  int      long_lows       = 0;
  realtime phase_change    = -1.0e9;
  realtime clock_fall      = -1.0;
  logic    phase_previous  = 1'b0;

  always @(posedge ref_clk) begin
    #1;
    if (!ref_rst && offset[0] !== phase_previous) begin
      phase_changes++;
      phase_change = $realtime;
    end
    phase_previous = offset[0];
  end

  always @(posedge sample_clock_a) begin
    #1;
    clock_edges++;
    if ($realtime - phase_change > 4.0 * PERIOD && local_time[0] != offset[0])
      odd_clock_edges++;
    if (clock_fall >= 0.0 && $realtime - clock_fall > 1.5 * PERIOD
        && $realtime - clock_fall < 2.5 * PERIOD)
      long_lows++;
  end

  always @(negedge sample_clock_a)
    clock_fall = $realtime;

  always @(sample_clock_a or sample_clock_b)
    #1 if (sample_clock_a !== sample_clock_b) clock_mismatch++;

  // Count high or low times under 9 ns on the pin. An unknown level before
  // the first reset starts the count again.
  realtime last_change  = -1.0;
  int      short_phases = 0;

  always @(sample_clock_a)
    if ($isunknown(sample_clock_a)) begin
      last_change = -1.0;
    end else begin
      if (last_change >= 0.0 && $realtime - last_change < 9000.0)
        short_phases++;
      last_change = $realtime;
    end

  // Watch both pins from the next ref_clk edge on. They must stay low until
  // they rise on the edge that makes local time 2.
  task automatic expect_quiet_start(input string what);
    bit early = 1'b0;
    bit started = 1'b0;
    int edges = 0;
    while (!started && edges < 40) begin
      @(posedge ref_clk);
      #1 edges++;
      if (sample_clock_a !== 1'b0 || sample_clock_b !== 1'b0) begin
        if (!ref_rst && local_time == 48'd2)
          started = 1'b1;
        else
          early = 1'b1;
      end
    end
    check(started && !early, what);
  endtask

  logic [47:0] capture_time;
  logic [47:0] late_capture_time;
  logic [47:0] timestamp;

  initial begin
    $display("timebase: reset");
    repeat (10) @(posedge ref_clk);
    #3000 ref_rst = 1'b0;
    repeat (5) @(posedge ref_clk);
    check(unsynchronized === 1'b1, "unsynchronized after reset");
    check(offset === 48'd0, "offset zero after reset");

    $display("timebase: pulse widths 1 to 24");
    for (int width = 1; width <= 24; width++) begin
      clear_counts();
      pulse(width, capture_time);
      if (width >= 12 && width <= 20) begin
        check(zero_count == 1 && marker_count == 0 && invalid_count == 0,
              $sformatf("width %0d is a zeroing pulse", width));
        check(offset == capture_time, $sformatf("offset of width %0d", width));
        check(unsynchronized === 1'b0, $sformatf("synchronized after width %0d", width));
      end else if (width >= 2 && width <= 7) begin
        check(marker_count == 1 && zero_count == 0 && invalid_count == 0,
              $sformatf("width %0d is a marker", width));
      end else begin
        check(invalid_count == 1 && zero_count == 0 && marker_count == 0,
              $sformatf("width %0d is invalid", width));
      end
      check(pulse_time == capture_time, $sformatf("pulse time of width %0d", width));
      if (width == 11)
        check(unsynchronized === 1'b1, "still unsynchronized before any zeroing pulse");
    end

    $display("timebase: zeroing at a late local time");
    repeat (5000) @(posedge ref_clk);
    pulse(16, late_capture_time);
    check(offset == late_capture_time, "offset of the late zeroing pulse");
    @(posedge ref_clk);
    #1 timestamp = local_time - offset;
    check(late_capture_time > 48'd5000, "late zeroing tick");
    check(timestamp == ticks - late_capture_time, "timestamp counts from 0 on the zeroing tick");

    $display("timebase: markers keep the offset");
    pulse(4, capture_time);
    check(offset == late_capture_time, "marker leaves the offset");
    check(unsynchronized === 1'b1, "marker off the period sets the flag");

    $display("timebase: reset sets unsynchronized again");
    @(posedge ref_clk);
    #3000 ref_rst = 1'b1;
    repeat (3) @(posedge ref_clk);
    #3000 ref_rst = 1'b0;
    @(posedge ref_clk);
    #1 check(unsynchronized === 1'b1 && local_time == 48'd1, "reset restarts local time unsynchronized");

    $display("timebase: pulse running when reset ends is ignored");
    @(posedge ref_clk);
    #3000 begin
      ref_rst = 1'b1;
      sync_in = 1'b1;
    end
    repeat (3) @(posedge ref_clk);
    clear_counts();
    #3000 ref_rst = 1'b0;
    repeat (14) @(posedge ref_clk);
    #3000 sync_in = 1'b0;
    repeat (40) @(posedge ref_clk);
    check(zero_count == 0 && marker_count == 0 && invalid_count == 0, "partial pulse ignored");
    check(unsynchronized === 1'b1, "partial pulse leaves unsynchronized");

    $display("timebase: reset while the sample clock toggle is 1");
    @(negedge ref_clk);
    if (adc_clock != 2'b11)
      @(negedge ref_clk);
    ref_rst = 1'b1;
    fork
      expect_quiet_start("sample clocks low from the first edge in reset until local time 2");
      begin
        repeat (3) @(posedge ref_clk);
        #3000 ref_rst = 1'b0;
      end
    join

    $display("timebase: reference stopped with the toggle at 1, reset while stopped");
    repeat (20) @(posedge ref_clk);
    @(negedge ref_clk);
    if (adc_clock != 2'b11)
      @(negedge ref_clk);
    ref_running = 1'b0;
    #(1000.0 * PERIOD) ref_rst = 1'b1;
    #(1000.0 * PERIOD) ref_running = 1'b1;
    fork
      expect_quiet_start("sample clocks low from the first edge after the reference returns");
      begin
        repeat (3) @(posedge ref_clk);
        #3000 ref_rst = 1'b0;
      end
    join
    repeat (40) @(posedge ref_clk);

    check(short_phases == 0, "no sample clock high or low time under 9 ns");
    check(clock_edges > 1000, "sample clock runs");
    check(odd_clock_edges == 0, "sample clock rises on even timestamps only");
    check(phase_changes > 2 && long_lows == phase_changes,
          $sformatf("one low time of 20 ns for each of %0d phase changes, %0d seen", phase_changes,
                    long_lows));
    check(clock_mismatch == 0, "both sample clocks equal");

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
