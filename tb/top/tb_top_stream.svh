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
  // edge after ref_rst comes at local time 2, and the clock is high while
  // local time is even, so it is sampled half a tick after each reference
  // edge.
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

  // Conversions lie on local times of this parity. It changes only where a
  // case sets it, after a RESYNC that moves the conversions to even
  // timestamps, and sample clock edges around such a RESYNC are not judged.
  bit      conversion_parity = 0;
  bit      clock_slip        = 0;
  realtime slip_until        = 0.0;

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
        judge_sample_clock(adc_a_sample_clk, adc_b_sample_clk, local_time - image_offset);
      end
    end
    if (local_time == zero_tick)
      zero_time = tick_start;

    // Present the analog value for the conversion on the next edge
    if (local_time >= 0 && local_time[0] != conversion_parity) begin
      analog[0] = sample_at(0, local_time + 1);
      analog[1] = sample_at(1, local_time + 1);
    end
  end

  // Both sample clocks are high exactly while local time has the parity of
  // the conversions
  function automatic void judge_sample_clock(input logic pin_a, input logic pin_b,
                                             input longint image_time);
    logic high;
    if (clock_slip || $realtime < slip_until)
      return;
    high = image_time[0] == conversion_parity;
    clock_checks++;
    if (pin_a !== high || pin_b !== high) begin
      clock_errors++;
      if (clock_errors <= show_limit)
        $display("tb: FAIL sample_clock at %0.3f us: pins %b %b at local time %0d", now_us(),
                 pin_a, pin_b, image_time);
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
