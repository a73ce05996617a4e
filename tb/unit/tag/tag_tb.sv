// Tag base and latency handover testbench
`timescale 1ps / 1ps
module tag_tb;

  localparam realtime PROC_PERIOD = 8000.0;
  localparam realtime REF_PERIOD  = 10000.0;
  localparam int      ALIGNMENTS  = 400;

  logic        proc_clk      = 1'b0;
  logic        ref_clk       = 1'b0;
  logic        rst           = 1'b1;
  logic [15:0] latency_ticks = 16'd41;
  logic [47:0] local_time    = 48'd1000;
  logic        sample_phase  = 1'b0;
  logic        mark_toggle   = 1'b0;
  logic [47:0] tag_base;
  logic        tag_valid;

  int passed = 0;
  int failed = 0;

  adc_tag dut (.*);

  // Unrelated clocks, ref_clk slightly slow
  always #(PROC_PERIOD / 2) proc_clk = ~proc_clk;
  initial begin
    #1234;
    forever #(REF_PERIOD / 2 + 7) ref_clk = ~ref_clk;
  end

  always @(posedge ref_clk)
    local_time <= local_time + 1'b1;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // Every value the setting held, in proc_clk, with the time it was set
  logic [15:0] history_value [$];
  realtime     history_time  [$];

  always @(latency_ticks) begin
    history_value.push_back(latency_ticks);
    history_time.push_back($realtime);
  end

  // Values held at any time since the given time
  function automatic bit held_since(input realtime since, input logic [15:0] value);
    for (int i = history_value.size() - 1; i >= 0; i--) begin
      if (history_value[i] == value)
        return 1'b1;
      if (history_time[i] <= since)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  // Rewrite the setting at random proc_clk edges, sometimes on every edge
  bit writing = 1'b0;

  always @(posedge proc_clk)
    if (writing && ($urandom_range(0, 3) == 0 || $urandom_range(0, 15) == 0))
      latency_ticks <= 16'(37 + $urandom_range(0, 12));

  logic [47:0] arrival;
  realtime     start_time;
  int          burst_alignments  = 0;
  int          stable_alignments = 0;
  int          changed_values    = 0;

  initial begin
    $display("tag: %0d alignments", ALIGNMENTS);
    repeat (20) @(posedge ref_clk);

    for (int n = 0; n < ALIGNMENTS; n++) begin
      bit burst;
      logic [47:0] expected;
      burst = n % 2 == 1;

      // Start an alignment on either sample phase, and write the setting
      // during it or not at all
      @(posedge ref_clk);
      #100 rst = 1'b1;
      sample_phase = n % 4 >= 2;
      repeat (3) @(posedge ref_clk);
      #100 rst = 1'b0;
      writing    = burst;
      start_time = $realtime;
      repeat ($urandom_range(0, 40)) @(posedge proc_clk);

      // The marker arrives from the gearing clock at a random time
      #($urandom_range(0, 9999)) mark_toggle = ~mark_toggle;
      wait (dut.arrived);
      arrival = dut.arrival;
      wait (tag_valid);
      repeat ($urandom_range(0, 20)) @(posedge proc_clk);
      writing = 1'b0;

      // The base lies on the sample phase and comes from one value held
      // since the start
      check(tag_base[0] == sample_phase, "tag base on the sample phase");
      if (burst) begin
        burst_alignments++;
        check(held_since(start_time - 100.0 * PROC_PERIOD, 16'(arrival - tag_base))
              || held_since(start_time - 100.0 * PROC_PERIOD, 16'(arrival - tag_base - 1)),
              $sformatf("base %0d of arrival %0d from a value of the setting", tag_base, arrival));
      end else begin
        stable_alignments++;
        expected = ((arrival - 48'(latency_ticks) - 48'(sample_phase)) & ~48'd1)
                   | 48'(sample_phase);
        check(tag_base == expected,
              $sformatf("base %0d of arrival %0d with the setting %0d and phase %0d held",
                        tag_base, arrival, latency_ticks, sample_phase));
      end

      // Hold the last value for the next, quiet alignment
      repeat (40) @(posedge proc_clk);
    end

    changed_values = history_value.size();
    check(changed_values > 1000, "setting rewritten during alignments");
    $display("tag: %0d alignments with writes, %0d without, %0d writes", burst_alignments,
             stable_alignments, changed_values);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
