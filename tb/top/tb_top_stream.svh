// Model stimulus, local time and the zeroing pulse

  // Streams and expected results from model.stimulus
  logic [191:0] stream [2][$];
  logic [191:0] lead_in [2];
  logic [191:0] expected [$];
  logic [319:0] expected_integrals [$];
  longint       model_start_tag;
  longint       model_counter [2][8];
  string        counter_names [8] = '{"TRIGGERS", "RECORDS", "PILEUPS", "DROPS_COARSE",
                                      "DROPS_QUEUE", "DROPS_FINE", "DROPS_RESET", "DROPS_OUTPUT"};

  function automatic int open_input(input string name);
    int handle;
    handle = $fopen({stimulus_dir, "/", name}, "r");
    if (handle == 0)
      $fatal(1, "tb: cannot open %s/%s", stimulus_dir, name);
    return handle;
  endfunction

  task automatic load_samples(input int block);
    int     handle;
    string  line;
    longint tag;
    handle = open_input(block ? "samples_b.txt" : "samples_a.txt");
    while ($fgets(line, handle) > 0) begin
      logic [191:0] word;
      if (line[0] == "#")
        continue;
      if (line.len() < 13 + 4 * 16 - 1)
        $fatal(1, "tb: short sample line: %s", line);
      tag = longint'(hex_value(line, 0, 12));
      if (tag != model_start_tag + 2 * stream[block].size())
        $fatal(1, "tb: sample tag %0d where %0d was expected", tag,
               model_start_tag + 2 * stream[block].size());
      for (int channel = 0; channel < 16; channel++)
        word[12*channel +: 12] = 12'(hex_value(line, 13 + 4 * channel, 3));
      stream[block].push_back(word);
    end
    $fclose(handle);
    if (stream[block].size() == 0)
      $fatal(1, "tb: no samples for block %0d", block);

    // Repeat the first sample of each channel before the stream starts
    lead_in[block] = stream[block][0];
  endtask

  task automatic load_stimulus();
    int    handle;
    string line;
    string words [$];

    handle = open_input("config.txt");
    model_start_tag = -1;
    while ($fgets(line, handle) > 0) begin
      if (line[0] == "#")
        continue;
      split(line, words);
      if (words.size() == 2 && words[0] == "START_TAG")
        model_start_tag = longint'(hex_value(words[1], 0, words[1].len()));
      if (words.size() == 2 && words[0] == "OFFSET" && hex_value(words[1], 0, words[1].len()) != 0)
        $fatal(1, "tb: the stimulus must be written with offset 0");
    end
    $fclose(handle);
    if (model_start_tag < 0 || model_start_tag % 2 != 0)
      $fatal(1, "tb: config.txt has no even START_TAG");

    load_samples(0);
    load_samples(1);
    analog[0] = lead_in[0];
    analog[1] = lead_in[1];

    handle = open_input("records.txt");
    while ($fgets(line, handle) > 0) begin
      if (line[0] == "#")
        continue;
      split(line, words);
      if (words.size() != 3 || (words[2].len() != 48 && words[2].len() != 128))
        $fatal(1, "tb: bad record line: %s", line);
      expected.push_back(hex_value(words[2], 0, 48));
      expected_integrals.push_back(words[2].len() == 48 ? '0
                                   : {hex_value(words[2], 48, 48), 128'(hex_value(words[2], 96, 32))});
    end
    $fclose(handle);

    // Corrupt the integrals of the second record on request
    if ($test$plusargs("inject_integral") && expected_integrals.size() > 1)
      expected_integrals[1][0] = !expected_integrals[1][0];

    for (int block = 0; block < 2; block++)
      for (int index = 0; index < 8; index++)
        model_counter[block][index] = -1;
    handle = open_input("counters.txt");
    while ($fgets(line, handle) > 0) begin
      if (line[0] == "#")
        continue;
      split(line, words);
      if (words.size() != 3)
        $fatal(1, "tb: bad counter line: %s", line);
      for (int index = 0; index < 8; index++)
        if (words[1] == counter_names[index])
          model_counter[words[0].atoi()][index] = longint'(hex_value(words[2], 0, 8));
    end
    $fclose(handle);
    for (int block = 0; block < 2; block++)
      for (int index = 0; index < 8; index++)
        if (model_counter[block][index] < 0)
          $fatal(1, "tb: counters.txt lacks %s of block %0d", counter_names[index], block);

    $display("tb: stimulus %s: %0d samples per block from tag %0d, %0d records", stimulus_dir,
             stream[0].size(), model_start_tag, expected.size());
  endtask

  // Local time, followed from the forwarded sample clock. The first rising
  // edge after ref_rst comes at local time 2, and the clock is sampled half
  // a tick after each reference edge.
  longint  local_time    = -1;
  realtime tick_start    = 0.0;
  realtime last_ref_rise = 0.0;
  longint  stream_tag    = -1;
  longint  stream_last   = -1;
  longint  zero_tick     = -1;
  realtime zero_time     = 0.0;
  int      clock_errors  = 0;
  longint  clock_checks  = 0;
  longint  image_offset  = 0;
  bit      image_restart = 0;
  bit      image_stopped = 0;
  bit      image_confirm = 0;

  // Sample clock phase in bench ticks. The pins are high on the ticks an
  // even distance from phase_anchor. A zeroing pulse or a RESYNC proposes
  // phase_next, which may take effect from phase_from and must by phase_due.
  localparam longint PHASE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint  phase_anchor  = 0;
  bit      phase_pending = 0;
  longint  phase_next    = 0;
  longint  phase_from    = 0;
  longint  phase_due     = PHASE_NEVER;
  bit      phase_slipped = 0;
  string   phase_source  = "";

  always @(posedge ref_clk_p)
    last_ref_rise = $realtime;

  // Watch the image's ref_clk reset, which only the reset hooks cause after
  // power-up, to know when its local time restarts
  always @(posedge dut.ref_rst)
    if (local_time >= 0) begin
      image_restart = 1;
      image_stopped = 0;
    end

  always @(negedge ref_clk_p) begin
    if (local_time < 0) begin
      if (adc_a_sample_clk && !awaiting_restart) begin
        local_time = 2;
        tick_start = last_ref_rise;
        $display("tb: sample clocks started at %0.3f us", now_us());
      end
    end else begin
      local_time++;
      tick_start = last_ref_rise;

      // After a ref_clk reset the image's local time starts again at 2 on
      // the first rising edge, and the bench keeps its own count
      if (image_restart) begin
        if (!adc_a_sample_clk)
          image_stopped = 1;
        else if (image_stopped) begin
          image_offset  = local_time - 2;
          image_restart = 0;
          image_confirm = 1;
          sample_phase_restart(image_offset);
          $display("tb: sample clocks restarted at %0.3f us", now_us());
        end
      end else if (image_confirm && local_time - image_offset == 4
                   && !(adc_a_sample_clk && adc_b_sample_clk)) begin
        // A lone pulse was taken for local time 2, so wait for the next one
        judge_sample_quiet(1, tick_start - 20000.0, tick_start);
        image_restart = 1;
        image_stopped = 1;
        image_confirm = 0;
      end else begin
        if (image_confirm && local_time - image_offset == 4) begin
          judge_sample_quiet(0, -1.0, tick_start - 20000.0);
          image_confirm = 0;
        end
        judge_sample_clock(adc_a_sample_clk, adc_b_sample_clk, local_time);
      end
    end
    if (local_time == zero_tick)
      zero_time = tick_start;

    // Present each ADC the analog value for its next conversion once its
    // clock has risen. The value is held until the next rise, which comes
    // two ticks later, or three across a phase slip.
    if (local_time >= 0 && adc_a_sample_clk === 1'b1)
      analog[0] = sample_at(0, local_time + 2);
    if (local_time >= 0 && adc_b_sample_clk === 1'b1)
      analog[1] = sample_at(1, local_time + 2);
  end

  // Start again on the phase of local time after a ref_clk reset
  function automatic void sample_phase_restart(input longint anchor);
    phase_anchor  = anchor;
    phase_pending = 0;
    phase_due     = PHASE_NEVER;
  endfunction

  // Expect the phase that puts tick anchor on an even timestamp. The slip,
  // if the parity changes, may come from tick first and must come by due.
  function automatic void sample_phase_expect(input longint anchor, input longint first,
                                              input longint due, input string source);
    phase_pending = 1;
    phase_next    = anchor;
    phase_from    = first;
    phase_due     = due;
    phase_slipped = 0;
    phase_source  = source;
  endfunction

  // Settle a RESYNC once its response is in. An accepted one must have moved
  // the phase within a few ticks, and a refused one must not have moved it.
  function automatic void sample_phase_settle(input bit accepted);
    if (accepted && phase_pending)
      phase_due = local_time + 4;
    if (!accepted) begin
      if (phase_slipped) begin
        clock_checks++;
        clock_errors++;
        if (clock_errors <= show_limit)
          $display("tb: FAIL sample_clock at %0.3f us: the sample clocks slipped on a refused %s",
                   now_us(), phase_source);
      end
      phase_pending = 0;
      phase_due     = PHASE_NEVER;
    end
    phase_slipped = 0;
  endfunction

  // First tick at or after tick on which the ADCs convert
  function automatic longint conversion_tick(input longint tick);
    longint anchor;
    anchor = phase_pending ? phase_next : phase_anchor;
    return tick + ((tick - anchor) & 1);
  endfunction

  // Both sample clocks are high for one tick on every tick an even distance
  // from the anchor. Across a change of phase parity the pins stay low for
  // exactly one extra tick, on a tick where the old phase would rise.
  function automatic void judge_sample_clock(input logic pin_a, input logic pin_b,
                                             input longint tick);
    bit    high;
    bit    ok;
    string why;
    clock_checks++;
    high = ((tick - phase_anchor) & 1) == 0;
    ok   = pin_a === high && pin_b === high;
    why  = "";

    // Take a change that keeps the parity at once
    if (phase_pending && ((phase_next - phase_anchor) & 1) == 0) begin
      phase_anchor  = phase_next;
      phase_pending = 0;
    end

    // Take the stretched low time of a parity change
    if (phase_pending && high && pin_a === 1'b0 && pin_b === 1'b0 && tick >= phase_from
        && tick <= phase_due) begin
      $display("tb: sample clocks slipped one tick after the %s at local time %0d, %0d ticks after it could first take effect",
               phase_source, tick - image_offset, tick - phase_from);
      phase_anchor  = phase_next;
      phase_pending = 0;
      phase_slipped = 1;
      phase_due     = PHASE_NEVER;
      ok            = 1;
    end

    // Give up on a slip that did not come, and judge on the new phase
    if (phase_pending && tick >= phase_due) begin
      ok            = 0;
      why           = $sformatf(", no slip after the %s", phase_source);
      phase_anchor  = phase_next;
      phase_pending = 0;
      phase_due     = PHASE_NEVER;
    end

    if (!ok) begin
      clock_errors++;
      if (clock_errors <= show_limit)
        $display("tb: FAIL sample_clock at %0.3f us: pins %b %b at local time %0d, expected %b%s",
                 now_us(), pin_a, pin_b, tick - image_offset, high, why);
    end
  endfunction

  // Crafted pins, each of which must fail the sample clock check, and one
  // correct slip that must pass. A fault that goes unseen clears the error
  // count, so that the self-test case fails on sample_clock.
  function automatic void sample_clock_self_test();
    int     caught;
    int     errors;
    bit     slip_passed;
    logic   pins [$];

    caught = 0;

    // High on an odd tick
    errors = clock_errors;
    sample_phase_restart(0);
    judge_sample_clock(1'b1, 1'b1, 3);
    caught += int'(clock_errors > errors);

    // A stretched low time with no change of phase
    errors = clock_errors;
    sample_phase_restart(0);
    pins = '{1'b1, 1'b0, 1'b0, 1'b1};
    foreach (pins[index])
      judge_sample_clock(pins[index], pins[index], 10 + index);
    caught += int'(clock_errors > errors);

    // A change of parity after which the pins keep the old phase
    errors = clock_errors;
    sample_phase_restart(0);
    sample_phase_expect(101, 100, 106, "crafted zeroing pulse");
    for (longint tick = 98; tick < 112; tick++)
      judge_sample_clock(!tick[0], !tick[0], tick);
    caught += int'(clock_errors > errors);

    // A change of parity with a high time of two ticks
    errors = clock_errors;
    sample_phase_restart(0);
    sample_phase_expect(101, 100, 106, "crafted zeroing pulse");
    pins = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
    foreach (pins[index])
      judge_sample_clock(pins[index], pins[index], 98 + index);
    caught += int'(clock_errors > errors);

    // A stretched low time before the offset can have changed
    errors = clock_errors;
    sample_phase_restart(0);
    sample_phase_expect(101, 104, 110, "crafted zeroing pulse");
    pins = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    foreach (pins[index])
      judge_sample_clock(pins[index], pins[index], 98 + index);
    caught += int'(clock_errors > errors);

    // One pin slips and the other does not
    errors = clock_errors;
    sample_phase_restart(0);
    sample_phase_expect(101, 98, 106, "crafted zeroing pulse");
    pins = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    foreach (pins[index])
      judge_sample_clock(pins[index], (98 + index) % 2 == 0, 98 + index);
    caught += int'(clock_errors > errors);

    // A slip on a refused RESYNC
    errors = clock_errors;
    sample_phase_restart(0);
    sample_phase_expect(101, 98, PHASE_NEVER, "crafted RESYNC");
    pins = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    foreach (pins[index])
      judge_sample_clock(pins[index], pins[index], 98 + index);
    sample_phase_settle(0);
    caught += int'(clock_errors > errors);

    // A correct slip
    errors = clock_errors;
    sample_phase_restart(0);
    sample_phase_expect(101, 98, 106, "crafted zeroing pulse");
    pins = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    foreach (pins[index])
      judge_sample_clock(pins[index], pins[index], 98 + index);
    slip_passed = clock_errors == errors;

    sample_phase_restart(0);
    $display("tb: sample clock self-test: %0d of 7 crafted faults caught, a correct slip %s",
             caught, slip_passed ? "passed" : "failed");
    if (caught != 7 || !slip_passed) begin
      $display("tb: FAIL sample clock self-test");
      clock_errors = 0;
    end
  endfunction

  function automatic logic [191:0] sample_at(input int block, input longint tag);
    longint index;
    if (stream_tag < 0 || tag < stream_tag)
      return lead_in[block];
    index = (tag - stream_tag) / 2;
    if (index >= stream[block].size())
      return stream[block][stream[block].size() - 1];
    return stream[block][index];
  endfunction

  // Watch the sync pin for zeroing pulses (12 to 20 ticks), which set the
  // offset to the tick of their first high sample. Every pulse rises on a
  // falling reference edge. The time base latches the offset two ticks
  // after the pulse ends, and the pins follow within a few ticks.
  always @(posedge sync_p) begin
    longint first;
    longint width;
    bit     counted;
    #1;
    counted = local_time >= 0 && ref_running;
    first   = local_time + 1;
    @(negedge sync_p);
    #1;
    width = local_time - first + 1;
    if (counted && local_time >= 0 && ref_running && width >= 12 && width <= 20)
      sample_phase_expect(first, first + width + 2, first + width + 8, "zeroing pulse");
  end

  // Zeroing pulse, 16 ticks wide, first taken on the edge that makes local
  // time equal to tick. Its edges sit half a tick away from the reference edge.
  task automatic zero_pulse(input longint tick);
    zero_tick = tick;
    wait (local_time == tick - 1);
    sync_p         = 1'b1;
    zero_backplane = backplane_tick;
    repeat (16)
      @(negedge ref_clk_p);
    sync_p = 1'b0;
  endtask

  // Sync markers, 4 ticks wide, every marker_period ticks of backplane time
  // after the last zeroing pulse (+marker_period=N, 0 for none). A marker
  // leaves on the falling reference edge before its first tick, as the
  // zeroing pulse does. marker_shift moves every marker and markers_on stops
  // them.
  longint marker_period  = 0;
  longint marker_shift   = 0;
  bit     markers_on     = 1'b1;
  longint zero_backplane = -1;
  int     marker_left    = 0;

  initial
    if (!$value$plusargs("marker_period=%d", marker_period))
      marker_period = 0;

  function automatic void marker_step();
    if (marker_left > 0) begin
      marker_left--;
      if (marker_left == 0)
        sync_p = 1'b0;
    end else if (markers_on && marker_period > 0 && zero_backplane >= 0 &&
                 backplane_tick > zero_backplane + 20 &&
                 (backplane_tick - zero_backplane - marker_shift) % marker_period == 0) begin
      sync_p      = 1'b1;
      marker_left = 4;
    end
  endfunction

  // Stop the reference pin for a while. Local time restarts in the image,
  // so the bench follows it again from the sample clock.
  task automatic stop_reference(input realtime length);
    ref_running = 1'b0;
    #(length);
    local_time  = -1;
    ref_running = 1'b1;
    $display("tb: reference stopped for %0.1f us, restarted at %0.3f us", length / US, now_us());
  endtask

  // Birth of a record in simulation time, from its timestamp
  function automatic realtime birth_time(input logic [191:0] record);
    longint timestamp;
    timestamp = longint'(record[191:128]);
    return zero_time + real'(timestamp) * 10000.0 / 1024.0;
  endfunction
