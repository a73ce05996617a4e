// Model stimulus, local time and the zeroing pulse

  // Streams and expected results from model.stimulus
  logic [191:0] stream [2][$];
  logic [191:0] lead_in [2];
  logic [191:0] expected [$];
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
      if (words.size() != 3 || words[2].len() != 48)
        $fatal(1, "tb: bad record line: %s", line);
      expected.push_back(hex_value(words[2], 0, 48));
    end
    $fclose(handle);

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

  always @(posedge ref_clk_p)
    last_ref_rise = $realtime;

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
      clock_checks++;
      if (adc_a_sample_clk != !local_time[0] || adc_b_sample_clk != !local_time[0]) begin
        clock_errors++;
        if (clock_errors <= show_limit)
          $display("tb: FAIL sample_clock at %0.3f us: pins %b %b at local time %0d",
                   now_us(), adc_a_sample_clk, adc_b_sample_clk, local_time);
      end
    end
    if (local_time == zero_tick)
      zero_time = tick_start;

    // Present the analog value for the conversion on the next edge
    if (local_time >= 0 && local_time[0]) begin
      analog[0] = sample_at(0, local_time + 1);
      analog[1] = sample_at(1, local_time + 1);
    end
  end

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
    sync_p = 1'b1;
    repeat (16)
      @(negedge ref_clk_p);
    sync_p = 1'b0;
  endtask

  // Birth of a record in simulation time, from its timestamp
  function automatic realtime birth_time(input logic [191:0] record);
    longint timestamp;
    timestamp = longint'(record[191:128]);
    return zero_time + real'(timestamp) * 10000.0 / 1024.0;
  endfunction
