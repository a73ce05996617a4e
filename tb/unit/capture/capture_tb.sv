// Capture unit testbench
`timescale 1ps / 1ps
module capture_tb #(
  parameter int TRAIN_WORDS  = 64,
  parameter int SETTLE_WORDS = 256
);

  // Local time wraps 1.2 ms after reset, inside the first checked traffic
  localparam logic [47:0] TIME_START = 48'hFFFF_FFFE_2B40;
  localparam int          LATENCY    = 16;
  localparam int          K_DEFAULT  = 41;

  logic         ref_clk  = 1'b0;
  logic         proc_clk = 1'b0;
  logic         osc_clk  = 1'b0;
  logic         osc_rst  = 1'b1;
  logic         ref_rst  = 1'b1;
  logic         proc_rst = 1'b1;
  logic [47:0]  local_time = TIME_START;
  logic [15:0]  latency_ticks;
  logic         train_request = 1'b0;

  logic         bit_clk;
  logic         frame;
  logic [15:0]  data;
  logic         spi_cs_n;
  logic         spi_sclk;
  logic         spi_mosi;
  logic         capture_rst_out;
  logic         sample_valid;
  logic [191:0] samples;
  logic [47:0]  sample_tag;
  logic         capture_ready;
  logic [31:0]  status;

  int passed = 0;
  int failed = 0;

  always #5000 ref_clk = ~ref_clk;
  always #8065 osc_clk = ~osc_clk;

  initial begin
    #1234;
    forever #4000 proc_clk = ~proc_clk;
  end

  always @(posedge ref_clk)
    local_time <= ref_rst ? TIME_START : local_time + 1'b1;

  adc_capture #(
    .BLOCK        (0),
    .TRAIN_WORDS  (TRAIN_WORDS),
    .SETTLE_WORDS (SETTLE_WORDS)
  ) dut (
    .bit_clk_pin     (bit_clk),
    .frame_pin       (frame),
    .data_pins       (data),
    .ref_clk         (ref_clk),
    .ref_rst         (ref_rst),
    .local_time      (local_time),
    .sample_phase    (1'b0),
    .proc_clk        (proc_clk),
    .proc_rst        (proc_rst),
    .osc_clk         (osc_clk),
    .osc_rst         (osc_rst),
    .clock_hold      (1'b0),
    .adc_spi_cs_n    (spi_cs_n),
    .adc_spi_sclk    (spi_sclk),
    .adc_spi_mosi    (spi_mosi),
    .adc_spi_miso    (1'b1),
    .capture_rst_out (capture_rst_out),
    .sample_valid    (sample_valid),
    .samples         (samples),
    .sample_tag      (sample_tag),
    .capture_ready   (capture_ready),
    .latency_ticks   (latency_ticks),
    .train_request   (train_request),
    .status          (status)
  );

  adc_model #(.LATENCY(LATENCY)) model (
    .ref_clk    (ref_clk),
    .ref_rst    (ref_rst),
    .local_time (local_time),
    .bit_clk    (bit_clk),
    .frame      (frame),
    .data       (data),
    .spi_cs_n   (spi_cs_n),
    .spi_sclk   (spi_sclk),
    .spi_mosi   (spi_mosi)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // Follow the alignment steps with +trace
  initial
    if ($test$plusargs("trace"))
      forever begin
        @(dut.align.state or dut.sequencer.state);
        if (!(dut.align.state.name() inside {"TAP_SETTLE", "TAP_CHECK", "MOVE_HIGH", "MOVE_LOW", "CENTRE_STEP"}))
          $display("trace %0.3f us: align %s, sequencer %s, lane %0d, tap %0d, best %0d+%0d",
                   $realtime / 1.0e6, dut.align.state.name(), dut.sequencer.state.name(),
                   dut.align.lane, dut.align.tap, dut.align.best_start, dut.align.best_length);
      end

  // Report the gearing clock rates once with +trace
  int eclk_edges = 0;
  int sclk_edges = 0;
  int bit_edges  = 0;
  always @(posedge dut.eclk) eclk_edges++;
  always @(posedge dut.sclk) sclk_edges++;
  always @(posedge bit_clk) bit_edges++;

  initial
    if ($test$plusargs("trace")) begin
      #20.0e6;
      eclk_edges = 0;
      sclk_edges = 0;
      bit_edges  = 0;
      #1.0e6;
      $display("trace: in 1 us, bit clock %0d, eclk %0d, sclk %0d rising edges", bit_edges, eclk_edges, sclk_edges);
    end

  // Time of every word-zero marker, for the arrival report
  realtime mark_time = 0.0;

  initial
    forever begin
      @(dut.mark_toggle);
      mark_time = $realtime;
    end

  // Find the tick whose conversion holds these words, near the claimed tag
  function automatic longint true_tick(input logic [47:0] tag, input logic [191:0] words);
    for (int step = -16; step <= 16; step++) begin
      logic [47:0] nearby;
      longint      candidate;
      nearby    = tag + 48'(2 * step);
      candidate = longint'(nearby);
      if (model.converted.exists(candidate) && model.converted[candidate] == words)
        return candidate;
    end
    return -1;
  endfunction

  // Check every vector against the conversion that the model made at its tag
  int          vectors       = 0;
  int          sample_errors = 0;
  int          stray         = 0;
  bit          have_last     = 1'b0;
  bit          first_after   = 1'b1;
  logic [47:0] last_tag;

  always @(posedge proc_clk) begin
    if (sample_valid) begin
      vectors++;
      if (!capture_ready)
        stray++;
      if (first_after) begin
        longint tick;
        tick        = true_tick(sample_tag, samples);
        first_after = 1'b0;
        if (tick < 0)
          $display("arrival: first vector matches no conversion near tag 0x%012h", sample_tag);
        else if ($realtime - mark_time < 2.0e6)
          $display("arrival: marker %0.3f ticks after conversion 0x%012h, window (%0d, %0d], tag error %0d ticks",
                   (mark_time - model.tick_time[tick]) / 10000.0, 48'(tick), latency_ticks - 2,
                   latency_ticks, longint'(sample_tag) - tick);
      end
      if (!model.converted.exists(longint'(sample_tag)) || model.converted[longint'(sample_tag)] != samples) begin
        sample_errors++;
        if (sample_errors <= 5) begin
          longint tick;
          tick = true_tick(sample_tag, samples);
          $display("mismatch: tag 0x%012h, data matches tag %s", sample_tag,
                   tick < 0 ? "none" : $sformatf("0x%012h", 48'(tick)));
          for (int c = 0; c < 16; c++)
            if (model.converted.exists(longint'(sample_tag))
                && model.converted[longint'(sample_tag)][12*c +: 12] != samples[12*c +: 12])
              $display("mismatch:   channel %0d got 0x%03h expected 0x%03h", c, samples[12*c +: 12],
                       model.converted[longint'(sample_tag)][12*c +: 12]);
        end
      end
      if (have_last && sample_tag != last_tag + 48'd2) begin
        sample_errors++;
        $display("mismatch: tag 0x%012h follows 0x%012h", sample_tag, last_tag);
      end
      last_tag  = sample_tag;
      have_last = 1'b1;
    end
    if (!capture_ready) begin
      have_last   = 1'b0;
      first_after = 1'b1;
    end
  end

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("ready %0d aligned %0d trained %0d reset %0d clock %0d truncated %0d narrow lane %0d width %0d trial %0d faults %0d losses %0d cause %0d",
                     value[0], value[1], value[2], value[3], value[4], value[5], value[10:6],
                     value[17:11], value[21:18], value[25:22], value[29:26], value[31:30]);
  endfunction

  task automatic wait_ready(input string phase);
    realtime start = $realtime;
    // Training takes about 1.1 ms with the bench's settings and 3.2 ms with
    // the defaults, almost all of it the delay scan of 3 * TRAIN_WORDS + 24
    // cycles per tap. A limit of about three times that fails a stuck
    // training quickly with margin.
    realtime limit = 3.0e9 * (3 * TRAIN_WORDS + 24) / 72.0;
    while (!capture_ready && $realtime - start < limit)
      @(posedge proc_clk);
    check(capture_ready == 1'b1, {phase, ": capture ready"});

    // End the run when capture never became ready, since every later step
    // waits on it again
    if (!capture_ready) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    $display("%s: ready after %0.3f ms, %s", phase, ($realtime - start) / 1.0e9, status_text(status));
  endtask

  task automatic wait_drop(input string phase);
    realtime start = $realtime;
    while (capture_ready && $realtime - start < 20.0e6)
      @(posedge proc_clk);
    check(capture_ready == 1'b0, {phase, ": capture_ready drops"});
  endtask

  task automatic traffic(input string phase, input realtime duration);
    int start_vectors = vectors;
    int start_errors  = sample_errors;
    int start_stray   = stray;
    int expected      = int'(duration / 20000.0) - 2;
    #(duration);
    $display("%s: %0d vectors checked", phase, vectors - start_vectors);
    check(vectors - start_vectors >= expected, $sformatf("%s: one vector per sample clock", phase));
    check(sample_errors == start_errors, $sformatf("%s: every word and tag exact", phase));
    check(stray == start_stray, $sformatf("%s: no vector without capture_ready", phase));
  endtask

  // Stop early with +stop_us, for timing the simulation
  initial begin
    int stop_us;
    if ($value$plusargs("stop_us=%d", stop_us)) begin
      #(stop_us * 1.0e6);
      $finish;
    end
  end

  initial begin
    int          k;
    bit          resets;
    bit          force_slip;
    logic [3:0]  slip_value;

    if (!$value$plusargs("latency_ticks=%d", k))
      k = K_DEFAULT;
    latency_ticks = 16'(k);
    resets     = $test$plusargs("resets");
    force_slip = $test$plusargs("force_slip");
    $display("capture: K = %0d ticks, ADC latency %0d sample clocks, %0d words per tap, %0d words to settle",
             k, LATENCY, TRAIN_WORDS, SETTLE_WORDS);

    // Power-up
    #1000000;
    osc_rst = 1'b0;
    @(posedge ref_clk) ref_rst <= 1'b0;
    @(posedge proc_clk) proc_rst <= 1'b0;
    $display("power-up: resets released, training");
    wait_ready("power-up");
    check(model.writes == 3 && model.written[0] == 16'h1 && model.written[1] == 16'h2
          && model.written[2] == 16'h0, "power-up: ADC set to deskew, sync, then normal data");
    traffic("power-up", 200.0e6);

    // Planted faults, each of which must fail its own check
    if ($test$plusargs("plant")) begin
      $display("planted: capture_ready held low for 1 us in traffic");
      fork
        traffic("planted stray", 3.0e6);
        begin
          #1.0e6;
          force dut.out.capture_ready = 1'b0;
          #1.0e6;
          release dut.out.capture_ready;
        end
      join

      $display("planted: sample_valid held low for 1 us in traffic");
      fork
        traffic("planted gap", 3.0e6);
        begin
          #1.0e6;
          force dut.out.sample_valid = 1'b0;
          #1.0e6;
          release dut.out.sample_valid;
        end
      join

      $display("planted: capture_ready held high through a retrain");
      force dut.out.capture_ready = 1'b1;
      @(posedge proc_clk) train_request <= 1'b1;
      @(posedge proc_clk) train_request <= 1'b0;
      wait_drop("planted retrain");
      release dut.out.capture_ready;
      repeat (2) @(posedge proc_clk);
      wait_ready("planted retrain");
      traffic("planted retrain", 20.0e6);
    end

    // Bit slip on one lane
    if (force_slip) begin
      slip_value = dut.align.lane_slip[5] + 4'd1;
      force dut.align.lane_slip[5] = slip_value;
      $display("forced: lane 5 slip %0d", slip_value);
      traffic("forced slip", 20.0e6);
      release dut.align.lane_slip[5];
    end

    if (resets) begin
      // Capture reset by request
      $display("retrain: requesting training in mid-traffic");
      @(posedge proc_clk) train_request <= 1'b1;
      @(posedge proc_clk) train_request <= 1'b0;
      wait_drop("retrain");
      wait_ready("retrain");
      traffic("retrain", 100.0e6);

      // Capture reset by a lost bit clock
      $display("dropout: ADC output stops for 5 us");
      model.dropout_start = $realtime + 100000.0;
      model.dropout_end   = model.dropout_start + 5.0e6;
      wait_drop("dropout");
      check(capture_rst_out == 1'b1 || dut.capture_hold == 1'b1, "dropout: capture held in reset");
      wait_ready("dropout");
      traffic("dropout", 100.0e6);

      // proc_clk reset alone
      $display("proc reset: 4 cycles in mid-traffic");
      @(posedge proc_clk) proc_rst <= 1'b1;
      repeat (4) @(posedge proc_clk);
      proc_rst <= 1'b0;
      @(posedge proc_clk);
      check(capture_ready == 1'b0 && sample_valid == 1'b0, "proc reset: nothing delivered in the first cycle after reset");
      wait_ready("proc reset");
      traffic("proc reset", 100.0e6);

      // ref_clk reset alone. Local time restarts and the ADC loses its clock.
      $display("ref reset: 4 cycles in mid-traffic");
      @(posedge ref_clk) ref_rst <= 1'b1;
      repeat (4) @(posedge ref_clk);
      ref_rst <= 1'b0;
      wait_drop("ref reset");
      wait_ready("ref reset");
      traffic("ref reset", 100.0e6);

      check(status[25:22] == 4'd0, "end: no training or alignment faults");
      check(status[29:26] == 4'd1, "end: one bit clock loss counted");
    end

    $display("end: %s", status_text(status));
    $display("end: drift of the ADC output delay %0.0f to %0.0f ps", model.drift_low, model.drift_high);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
