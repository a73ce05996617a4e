// Acquire bit and pile-up

  logic [191:0] burst_stream [$];
  longint       burst_counter [2][8];
  int           burst_first   = 0;
  int           burst_pulses  = 0;
  int           burst_spacing = 0;

  task automatic acquire_setup();
    string lines [$];
    string words [$];
    pulse_load();
    read_lines("burst.txt", lines);
    foreach (lines[index]) begin
      logic [191:0] word;
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 16; channel++)
        word[12*channel +: 12] = 12'(hex_value(lines[index], 13 + 4 * channel, 3));
      burst_stream.push_back(word);
    end
    read_lines("burst_counters.txt", lines);
    foreach (lines[index]) begin
      split(lines[index], words);
      /*verilator unroll_disable*/
      for (int counter = 0; counter < 8; counter++)
        if (words[1] == counter_names[counter])
          burst_counter[words[0].atoi()][counter] = longint'(hex_value(words[2], 0, 8));
    end
    read_lines("burst_layout.txt", lines);
    foreach (lines[index]) begin
      split(lines[index], words);
      case (words[0])
        "FIRST":   burst_first   = words[1].atoi();
        "PULSES":  burst_pulses  = words[1].atoi();
        "SPACING": burst_spacing = words[1].atoi();
        default:   $fatal(1, "tb: bad burst layout line: %s", lines[index]);
      endcase
    end
    if (burst_stream.size() == 0 || burst_pulses < 2)
      $fatal(1, "tb: the burst stimulus is missing");
    $display("tb: burst of %0d pulses %0d samples apart, %0d + %0d triggers in the model",
             burst_pulses, burst_spacing, burst_counter[0][0], burst_counter[1][0]);
  endtask

  // Play samples into block A from the next conversion 20 ticks on, and
  // return the time at which its sample of a given index is converted
  task automatic play_block_a(input logic [191:0] samples [$], input int index,
                              output realtime converted);
    longint tick;
    wait (local_time >= 0);
    @(negedge ref_clk_p);
    #1;
    tick = conversion_tick(local_time + 20);
    converted   = tick_start + real'(tick + 2 * index - local_time) * TICK;
    stream[0]   = samples;
    stream_tag  = tick;
    stream_last = tick + 2 * (samples.size() - 1);
  endtask

  function automatic void judge_burst(input longint unsigned grown [2][8], input bit timed,
                                      input realtime write_end, input realtime answer,
                                      input realtime first, input realtime last);
    bit same;
    same = 1;
    for (int block = 0; block < 2; block++)
      for (int counter = 0; counter < 8; counter++)
        if (grown[block][counter] != burst_counter[block][counter])
          same = 0;
    check("acquire_busy", timed && same,
          !timed ? $sformatf("CONTROL written from %0.3f to %0.3f us, outside the burst from %0.3f to %0.3f us",
                             write_end / US, answer / US, first / US, last / US)
          : $sformatf("over the burst block A counted %0d triggers and %0d pile-ups, %0d records, where the model has %0d and %0d, %0d",
                      grown[0][0], grown[0][2], grown[0][1], burst_counter[0][0],
                      burst_counter[0][2], burst_counter[0][1]));
  endfunction

  function automatic void judge_idle_pulse(input longint unsigned grown [2][8]);
    bit none;
    none = 1;
    for (int block = 0; block < 2; block++)
      for (int counter = 0; counter < 8; counter++)
        if (grown[block][counter] != 0)
          none = 0;
    check("acquire_busy", none,
          $sformatf("a pulse with CONTROL bit 0 clear and no event busy counted %0d triggers and %0d pile-ups",
                    grown[0][0], grown[0][2]));
  endfunction

  task automatic counters_grown(input longint unsigned earlier [2][8],
                                output longint unsigned grown [2][8],
                                output longint unsigned now [2][8]);
    bit ok;
    read_block_counters(now, ok);
    check("unit_response", ok, "the counters could not be read");
    for (int block = 0; block < 2; block++)
      for (int counter = 0; counter < 8; counter++)
        grown[block][counter] = (now[block][counter] - earlier[block][counter]) & 64'hFFFF_FFFF;
  endtask

  // A pulse with acquisition on, a burst that piles up into one busy
  // period with CONTROL bit 0 cleared a third of the way into it, a pulse
  // while the bit is clear, and a pulse after it is set again
  task automatic acquire_case();
    longint unsigned earlier [2][8];
    longint unsigned now [2][8];
    longint unsigned grown [2][8];
    realtime         first;
    realtime         last;
    realtime         write_end;
    realtime         answer;
    byte_queue_t     response;
    bit              ok;

    wait (local_time >= stream_last);
    #(10.0 * US);
    replay_pulse();
    #(10.0 * US);
    read_block_counters(earlier, ok);

    play_block_a(burst_stream, burst_first, first);
    last = first + real'(2 * burst_spacing * (burst_pulses - 1)) * TICK;
    #(first + (last - first) / 3.0 - $realtime);
    operations_clear();
    operation_write(CONTROL_ADDRESS, 'h0);
    transact("CONTROL bit 0 cleared in the burst", response, ok);
    write_end = host_tx.last_frame_end;
    answer    = response_start;
    check("acquire_busy", ok && result_status(response, 0) == 0,
          $sformatf("CONTROL write: status %0d", result_status(response, 0)));
    $display("tb: CONTROL cleared by a request that ended %0.3f us into the burst and was answered %0.3f us before its last pulse",
             (write_end - first) / US, (last - answer) / US);
    wait (local_time >= stream_last);
    #(10.0 * US);
    for (int block = 0; block < 2; block++)
      for (int counter = 0; counter < 8; counter++)
        model_counter[block][counter] += burst_counter[block][counter];

    // The front end sees a sample about 0.5 us after it is converted, and
    // takes a setting about ten link cycles after the write
    counters_grown(earlier, grown, now);
    judge_burst(grown, write_end > first + 2.0 * US && answer + 1.0 * US < last, write_end,
                answer, first, last);
    $display("tb: burst: block A counted %0d triggers, %0d pile-ups and %0d records",
             grown[0][0], grown[0][2], grown[0][1]);

    play_block_a(pulse_stream, 0, first);
    wait (local_time >= stream_last);
    #(10.0 * US);
    earlier = now;
    counters_grown(earlier, grown, now);
    judge_idle_pulse(grown);

    setting("CONTROL", CONTROL_ADDRESS, 'h1);
    replay_pulse();
    stream_last = -10;
  endtask
