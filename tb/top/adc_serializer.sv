// Serial LVDS ADC model
`timescale 1ps / 1ps
module adc_serializer #(
  parameter int LATENCY = 16,
  parameter int BLOCK   = 0
) (
  input  logic         sample_clk,
  input  logic [191:0] analog,
  input  logic         output_enable,
  input  logic         clock_enable,

  output logic         bit_clk,
  output logic         frame,
  output logic [15:0]  data,

  input  logic         spi_cs_n,
  input  logic         spi_sclk,
  input  logic         spi_mosi,
  output logic         spi_miso
);

  localparam real UI_PS      = 20000.0 / 12.0;
  localparam real TWO_PI     = 6.283185307179586;
  localparam int  QUEUE_SIZE = 64;
  localparam int  LANES      = 17;

  // Output timing in ps, from plusargs
  real clock_delay_ps;
  real output_delay_ps;
  real drift_ps;
  real drift_period_ps;
  real skew_limit_ps;
  real skew_step_ps;
  real clock_phase;
  int  jitter_ps;
  real skew_ps [LANES];

  // Words on their way out, one slot per sample clock
  real          slot_start [QUEUE_SIZE];
  logic [191:0] slot_word  [QUEUE_SIZE];
  logic [1:0]   slot_mode  [QUEUE_SIZE];
  int           slots_queued = 0;

  // Pipeline from conversion to output
  logic [191:0] pipeline [$];
  real          drift_low   = 1.0e9;
  real          drift_high  = -1.0e9;

  // Test pattern from the SPI register
  logic [1:0]   pattern_mode = 2'd0;

  // Lanes that share a skew switch together, from one process, so that
  // the simulator sees few distinct edge times
  real         group_skew [LANES];
  logic [16:0] group_mask [LANES];
  int          groups = 0;

  initial begin
    int    seed;
    string text;
    if (!$value$plusargs("adc_clock_delay_ps=%f", clock_delay_ps))
      clock_delay_ps = 4000.0;
    if (!$value$plusargs("adc_output_delay_ps=%f", output_delay_ps))
      output_delay_ps = 4000.0;
    if (!$value$plusargs("adc_drift_ps=%f", drift_ps))
      drift_ps = 300.0;
    if (!$value$plusargs("adc_drift_period_us=%f", drift_period_ps))
      drift_period_ps = 400.0;
    drift_period_ps = drift_period_ps * 1.0e6;
    if (!$value$plusargs("adc_skew_ps=%f", skew_limit_ps))
      skew_limit_ps = 100.0;
    if (!$value$plusargs("adc_skew_step_ps=%f", skew_step_ps))
      skew_step_ps = 100.0;
    if (!$value$plusargs("adc_clock_phase=%f", clock_phase))
      clock_phase = 0.5;
    if (!$value$plusargs("adc_jitter_ps=%d", jitter_ps))
      jitter_ps = 120;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Draw a fixed skew per lane, the frame lane last. Skews are whole
    // steps, so that lanes share edge times and the simulation stays fast.
    seed = seed * 7919 + BLOCK * 104729;
    for (int lane = 0; lane < LANES; lane++) begin
      int steps;
      int draw;
      steps = skew_step_ps > 0.0 ? int'($floor(skew_limit_ps / skew_step_ps)) : 0;
      draw  = $urandom(seed + lane) % (2 * steps + 1);
      skew_ps[lane] = real'(draw - steps) * skew_step_ps;
    end

    // Group the lanes by skew
    for (int lane = 0; lane < LANES; lane++) begin
      int slot;
      slot = groups;
      for (int group = 0; group < groups; group++)
        if (group_skew[group] == skew_ps[lane])
          slot = group;
      if (slot == groups) begin
        group_skew[groups] = skew_ps[lane];
        group_mask[groups] = '0;
        groups++;
      end
      group_mask[slot][lane] = 1'b1;
    end

    if (output_delay_ps < skew_limit_ps + jitter_ps + 1000.0
        || skew_limit_ps + jitter_ps >= UI_PS / 2.0)
      $fatal(1, "adc %s: skew and jitter must stay below half a bit and 1 ns under the output delay",
             BLOCK ? "B" : "A");
    $display("adc %s: latency %0d clocks, clock delay %0.0f ps, output delay %0.0f ps, drift %0.0f ps over %0.0f us, jitter %0d ps",
             BLOCK ? "B" : "A", LATENCY, clock_delay_ps, output_delay_ps, drift_ps,
             drift_period_ps / 1.0e6, jitter_ps);
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0.0f", skew_ps[lane])};
    $display("adc %s: lane skew in ps, frame last:%s", BLOCK ? "B" : "A", text);
  end

  initial begin
    data    = '0;
    frame   = 1'b0;
    bit_clk = 1'b0;
  end

  function automatic real drift_at(input real now);
    return drift_ps * $sin(TWO_PI * now / drift_period_ps);
  endfunction

  function automatic logic [11:0] lane_word(input logic [191:0] word, input logic [1:0] mode,
                                            input int lane);
    if (lane == 16)
      return 12'hFC0;
    case (mode)
      2'd1:    return 12'hAAA;
      2'd2:    return 12'hFC0;
      default: return word[12*lane +: 12];
    endcase
  endfunction

  // Convert on the rising edge of the forwarded clock, which reaches the ADC
  // clock_delay_ps after the pin. The word leaves in the frame that starts
  // LATENCY clocks later, so a stopped clock stalls it.
  always @(posedge sample_clk) begin
    real          start;
    real          drift;
    logic [191:0] word;
    pipeline.push_back(analog);
    if (pipeline.size() > LATENCY) begin
      word = pipeline.pop_front();
      drift = drift_at($realtime);
      if (drift < drift_low)
        drift_low = drift;
      if (drift > drift_high)
        drift_high = drift;
      start = $realtime + clock_delay_ps + output_delay_ps + drift;
      if (output_enable) begin
        slot_start[slots_queued % QUEUE_SIZE] = start;
        slot_word[slots_queued % QUEUE_SIZE]  = word;
        slot_mode[slots_queued % QUEUE_SIZE]  = pattern_mode;
        slots_queued++;
      end
    end
  end

  // Serialize one frame at a time. Each skew group gets a fresh data-to-clock
  // jitter per frame, which the lane training needs to see the eye edges.
  initial begin
    int          taken = 0;
    logic [16:0] level = '0;
    real         offset [LANES];
    forever begin
      real          start;
      logic [191:0] word;
      logic [1:0]   mode;
      logic [16:0]  bits;
      wait (slots_queued > taken);
      start = slot_start[taken % QUEUE_SIZE];
      word  = slot_word[taken % QUEUE_SIZE];
      mode  = slot_mode[taken % QUEUE_SIZE];
      taken++;
      for (int group = 0; group < groups; group++)
        offset[group] = group_skew[group]
                        + real'(int'($urandom_range(2 * jitter_ps)) - jitter_ps);

      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        real edge_time [LANES + 1];
        int  kind [LANES + 1];
        int  count;

        // Collect the changing groups and the clock edge in time order
        for (int lane = 0; lane < LANES; lane++)
          bits[lane] = lane_word(word, mode, lane)[11 - bit_index];
        count = 0;
        for (int group = 0; group <= groups; group++) begin
          real when;
          if (group < groups && ((bits ^ level) & group_mask[group]) == 0)
            continue;
          when = group < groups ? start + offset[group] + bit_index * UI_PS
                                : start + (bit_index + clock_phase) * UI_PS;
          kind[count]      = group;
          edge_time[count] = when;
          for (int position = count; position > 0 && edge_time[position - 1] > when; position--) begin
            kind[position]          = kind[position - 1];
            edge_time[position]     = edge_time[position - 1];
            kind[position - 1]      = group;
            edge_time[position - 1] = when;
          end
          count++;
        end

        // Write the pins once per time slot and then wait 1 ps. Verilator
        // sometimes left a pin change unseen by the delay cell models until
        // the next event in the design, which showed as bit errors in the
        // capture. The extra slot makes it look again.
        for (int index = 0; index < count; index++) begin
          if (edge_time[index] > $realtime)
            #(edge_time[index] - $realtime);
          if (kind[index] == groups) begin
            if (clock_enable)
              bit_clk = bit_index % 2 == 0;
          end
          else
            level = (level & ~group_mask[kind[index]]) | (bits & group_mask[kind[index]]);
          if (index + 1 == count || edge_time[index + 1] > $realtime + 0.5) begin
            data  = level[15:0];
            frame = level[16];
            #1;
          end
        end
      end
    end
  end

  // SPI registers
  logic [23:0] spi_shift = '0;
  int          spi_bits  = 0;

  initial spi_miso = 1'b0;

  always @(negedge spi_cs_n)
    spi_bits = 0;

  always @(posedge spi_sclk)
    if (!spi_cs_n) begin
      spi_shift = {spi_shift[22:0], spi_mosi};
      spi_bits++;
    end

  // Take the write when CS rises. Only the test-mode register is modelled.
  always @(posedge spi_cs_n)
    if (spi_bits > 0) begin
      $display("adc %s: SPI write of %0d bits, %06x, at %0.3f us", BLOCK ? "B" : "A", spi_bits,
               spi_shift, $realtime / 1.0e6);
      if (spi_bits != 24 || spi_shift[23:16] != 8'h0D || spi_shift[15:0] > 16'd2)
        $display("adc %s: SPI write not in the assumed register map, ignored", BLOCK ? "B" : "A");
      else
        pattern_mode = spi_shift[1:0];
    end

endmodule
