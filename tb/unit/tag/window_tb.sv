// Tag window testbench
`timescale 1ps / 1ps
module window_tb;

  localparam realtime PROC_PERIOD = 8000.0;
  localparam realtime REF_PERIOD  = 10000.0;
  localparam realtime LATENCY_PS  = 16 * 20000.0;

  // Terms of the tag budget that no model here produces, in ps: the arrival
  // beyond L clocks without the delay cell, at the early end for 20 ps taps
  // and at the late end for 30 ps taps, the late end with the cell's 0.10 ns
  // of insertion. They come from the external interface timing document,
  // section "ADC sample clocks".
  localparam realtime EARLY_REST_PS = 69796.0;
  localparam realtime LATE_REST_PS  = 84602.0;

  // Tag window of K beyond L clocks, K - 2 < W - T0 <= K ticks
  realtime window_low_ps;
  realtime window_high_ps;

  logic        proc_clk = 1'b0;
  logic        ref_clk  = 1'b0;
  logic        ref_rst  = 1'b1;
  logic        rst      = 1'b1;
  logic [15:0] latency_ticks;
  logic [47:0] local_time;
  logic [1:0]  adc_clock;
  logic        sample_pin;
  logic        mark_toggle = 1'b0;
  logic [47:0] tag_base;
  logic        tag_valid;

  int passed = 0;
  int failed = 0;

  timebase time_base (
    .ref_clk       (ref_clk),
    .ref_rst       (ref_rst),
    .sync_level    (1'b0),
    .sample_phase  (1'b0),
    .adc_clock     (adc_clock),
    .local_time    (local_time),
    .zero_pulse    (),
    .marker_pulse  (),
    .invalid_pulse (),
    .pulse_time    (),
    .pulse_open    (),
    .open_start    ()
  );

  sample_clock_cell sample_cell (
    .ref_clk (ref_clk),
    .toggle  (adc_clock[0]),
    .pin     (sample_pin)
  );

  adc_tag tag (
    .proc_clk      (proc_clk),
    .latency_ticks (latency_ticks),
    .ref_clk       (ref_clk),
    .rst           (rst),
    .local_time    (local_time),
    .sample_phase  (1'b0),
    .mark_toggle   (mark_toggle),
    .tag_base      (tag_base),
    .tag_valid     (tag_valid)
  );

  always #(PROC_PERIOD / 2) proc_clk = ~proc_clk;

  // Run ref_clk from a given phase, or hold it low
  bit      ref_running = 1'b0;
  realtime ref_origin;

  initial
    forever begin
      wait (ref_running);
      #(ref_origin - $realtime);
      while (ref_running) begin
        ref_clk = 1'b1;
        #(REF_PERIOD / 2);
        ref_clk = 1'b0;
        #(REF_PERIOD / 2);
      end
    end

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s (t=%0.3f ns)", what, $realtime / 1000.0);
    end
  endtask

  // Delay of every rising sample clock edge after the ref_clk edge that
  // made local time even
  realtime last_ref_edge = -1.0;
  realtime first_delay   = -1.0;
  int      rising_edges  = 0;
  int      odd_edges     = 0;
  int      moved_edges   = 0;
  logic [47:0] edge_time;
  realtime     edge_at;

  always @(posedge ref_clk)
    last_ref_edge = $realtime;

  // Read the tick and the ref_clk edge a picosecond after the sample clock
  // edge, so that a cell without delay does not race the time base
  always @(posedge sample_pin) begin
    realtime at;
    realtime delay;
    at = $realtime;
    #1;
    delay = at - last_ref_edge;
    rising_edges++;
    if (local_time[0] != 1'b0)
      odd_edges++;
    if (first_delay < 0.0)
      first_delay = delay;
    else if (delay != first_delay)
      moved_edges++;
    edge_time = local_time;
    edge_at   = at;
  end

  // Start ref_clk, release the time base and wait for its first sample clock
  // edge, which must come at local time 2
  task automatic start_reference(input realtime phase, input string what);
    ref_origin  = $realtime + phase;
    ref_running = 1'b1;
    repeat (4) @(posedge ref_clk);
    #3000 ref_rst = 1'b0;
    @(posedge sample_pin);
    #2;
    check(edge_time == 48'd2, $sformatf("%s: first sample clock edge at local time 2, got %0d", what, edge_time));
  endtask

  // One alignment: the marker of the conversion on the next rising sample
  // clock edge reaches the first ref_clk flip-flop W after the ref_clk edge
  // of that conversion, and the tag base must follow the window
  task automatic align(input realtime rest_ps, input realtime offset_ps, input string what,
                       output logic [47:0] conversion);
    logic [47:0] expected;
    realtime     arrival_ps;
    realtime     ref_edge;
    @(posedge ref_clk);
    #100 rst = 1'b1;
    repeat (3) @(posedge ref_clk);
    #100 rst = 1'b0;
    repeat ($urandom_range(1, 6)) @(posedge ref_clk);
    @(posedge sample_pin);
    #2;
    conversion = edge_time;
    ref_edge   = edge_at - first_delay;
    arrival_ps = (edge_at - ref_edge) + rest_ps + offset_ps;
    #(edge_at - $realtime + LATENCY_PS + rest_ps + offset_ps) mark_toggle = ~mark_toggle;
    wait (tag_valid);
    if (arrival_ps <= window_low_ps)
      expected = conversion - 2;
    else if (arrival_ps <= window_high_ps)
      expected = conversion;
    else
      expected = conversion + 2;
    check(tag_base == expected,
          $sformatf("%s: arrival %0.3f ns beyond L clocks, base %0d, expected %0d (conversion %0d)",
                    what, arrival_ps / 1000.0, tag_base, expected, conversion));
    $display("window: %s, arrival %0.3f ns, conversion %0d, base %0d", what, arrival_ps / 1000.0,
             conversion, tag_base);
  endtask

  // Both ends of the arrival range, just outside it, and either side of the
  // window edge beyond it
  task automatic corner(input bit late, input string when);
    realtime rest_ps;
    realtime end_ps;
    realtime margin_ps;
    realtime sign;
    string   name;
    logic [47:0] conversion;
    rest_ps   = late ? LATE_REST_PS : EARLY_REST_PS;
    end_ps    = first_delay + rest_ps;
    margin_ps = late ? window_high_ps - end_ps : end_ps - window_low_ps;
    sign      = late ? 1.0 : -1.0;
    name      = late ? "late" : "early";
    $display("window: %s end %0.3f ns with a sample clock delay of %0.3f ns, %0.3f ns from the window edge",
             name, end_ps / 1000.0, first_delay / 1000.0, margin_ps / 1000.0);
    check(margin_ps >= 2000.0, $sformatf("%s %s end at least 2 ns inside the window, %0.3f ns", when, name,
                                         margin_ps / 1000.0));
    align(rest_ps, 0.0, $sformatf("%s, %s end of the arrival range", when, name), conversion);
    check(tag_base == conversion, $sformatf("%s %s end tagged with its conversion tick", when, name));
    align(rest_ps, sign * 100.0, $sformatf("%s, 0.1 ns beyond the %s end", when, name), conversion);
    check(tag_base == conversion, $sformatf("%s 0.1 ns beyond the %s end tagged with its conversion tick",
                                            when, name));
    align(rest_ps, sign * (margin_ps - 50.0), $sformatf("%s, 0.05 ns inside the window edge", when),
          conversion);
    check(tag_base == conversion, $sformatf("%s 0.05 ns inside the %s window edge tagged with its conversion tick",
                                            when, name));
    align(rest_ps, sign * (margin_ps + 50.0), $sformatf("%s, 0.05 ns outside the window edge", when),
          conversion);
    check(tag_base == conversion + (late ? 48'd2 : -48'd2),
          $sformatf("%s beyond the %s window edge tagged one conversion off", when, name));
  endtask

  string   end_name;
  bit      late;
  realtime delay_before;

  initial begin
    if (!$value$plusargs("latency=%d", latency_ticks))
      $fatal(1, "window: give +latency=K, the CAPTURE_LATENCY default");
    if (!$value$plusargs("end=%s", end_name) || !(end_name == "early" || end_name == "late"))
      $fatal(1, "window: give +end=early or +end=late");
    late = end_name == "late";
    window_low_ps  = (latency_ticks - 2) * REF_PERIOD - LATENCY_PS;
    window_high_ps = latency_ticks * REF_PERIOD - LATENCY_PS;
    $display("window: %s end, K = %0d, %0d taps", end_name, latency_ticks, sample_cell.DELAY_TAPS);

    start_reference(1234.0, "power-up");
    repeat (20) @(posedge proc_clk);
    corner(late, "first lock");
    delay_before = first_delay;

    // Relock: the reference stops, the time base is reset while it is
    // stopped, and the reference returns with another phase
    ref_running = 1'b0;
    #5000000;
    ref_rst = 1'b1;
    #5000000;
    start_reference(3337.0, "relock");
    check(moved_edges == 0 && first_delay == delay_before,
          $sformatf("sample clock %0.3f ns after its ref_clk edge before and after the relock, %0d edges moved",
                    delay_before / 1000.0, moved_edges));
    corner(late, "relock");

    check(odd_edges == 0, $sformatf("%0d of %0d rising edges on an odd tick", odd_edges, rising_edges));
    check(moved_edges == 0, $sformatf("%0d of %0d rising edges at another delay", moved_edges, rising_edges));
    $display("window: %0d rising sample clock edges, each %0.3f ns after its ref_clk edge", rising_edges,
             first_delay / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
