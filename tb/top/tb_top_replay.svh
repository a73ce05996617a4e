// Replay of the outbound path cases

  localparam realtime LINK_CYCLE    = 8000.0;
  localparam realtime REPLAY_WAIT   = 2000.0 * US;
  localparam int      FLUSH_REPLAY  = 10;

  logic [191:0] pulse_stream [$];
  logic [191:0] pulse_record;
  longint       pulse_counter [8];
  logic [191:0] pulse_records [$];
  bit           replay_paused  = 0;
  bit           replay_aligned = 1;
  bit           lose_next      = 0;
  int           case_tags [$];

  // Frames in arrival order: 1 record frame, 2 response to a case request
  int           log_kind [$];
  longint       log_running [$];
  logic [191:0] log_first [$];
  int           log_tag [$];
  int           log_taken = 0;

  // Counts at the start of the present iteration
  int              base_pulse    = 0;
  int              base_received = 0;
  int              base_lost     = 0;
  longint unsigned base_running  = 0;
  longint unsigned base_triggers = 0;
  longint unsigned base_drops    = 0;

  task automatic replay_setup();
    pulse_load();
    sync_flag_case = 1;
    setting("FLUSH_TIME", 'h0008, FLUSH_REPLAY);
    setting("SYNC_PERIOD", SYNC_PERIOD_ADDRESS, marker_period);
    $display("tb: replay pulse of %0d samples, record %048x", pulse_stream.size(), pulse_record);
  endtask

  // The pulse of block A, its record and its counts in the model
  task automatic pulse_load();
    string lines [$];
    string words [$];
    read_lines("pulse.txt", lines);
    foreach (lines[index]) begin
      logic [191:0] word;
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 16; channel++)
        word[12*channel +: 12] = 12'(hex_value(lines[index], 13 + 4 * channel, 3));
      pulse_stream.push_back(word);
    end
    read_lines("pulse_record.txt", lines);
    if (lines.size() != 1)
      $fatal(1, "tb: pulse_record.txt must hold one record");
    pulse_record = hex_value(lines[0], 0, 48);
    read_lines("pulse_counters.txt", lines);
    foreach (lines[index]) begin
      split(lines[index], words);
      /*verilator unroll_disable*/
      for (int counter = 0; counter < 8; counter++)
        if (words[0] == "0" && words[1] == counter_names[counter])
          pulse_counter[counter] = longint'(hex_value(words[2], 0, 8));
    end
  endtask

  // Log every good frame, and drop one record frame as a loss on the wire.
  // Its records leave the expected stream, because the running count
  // accounts for them.
  function automatic bit replay_frame_seen(input byte_queue_t frame);
    int           count;
    logic [191:0] first;
    if (run_case != "replay" || frame.size() < HEADER + 16 || !fcs_good(frame))
      return 1;
    if (frame[HEADER] == 8'h01) begin
      count = int'(field(frame, HEADER + 8, 2));
      /*verilator unroll_disable*/
      for (int position = 0; position < 24; position++)
        first[191 - 8 * position -: 8] = frame[HEADER + 12 + position];
      if (lose_next) begin
        lose_next = 0;
        lost_records += count;
        wire_lost[0] += count;
        record_frames++;
        running_count = (field(frame, HEADER + 4, 4) + count) % 64'h1_0000_0000;
        /*verilator unroll_disable*/
        for (int index = 0; index < count; index++) begin
          logic [191:0] record;
          /*verilator unroll_disable*/
          for (int position = 0; position < 24; position++)
            record[191 - 8 * position -: 8] = frame[HEADER + 12 + 24 * index + position];
          for (int search = expected_next; search < expected.size(); search++)
            if (record_equal(expected[search], record)) begin
              expected.delete(search);
              break;
            end
        end
        $display("tb: record frame with running count %0d discarded as lost on the wire",
                 field(frame, HEADER + 4, 4));
        return 0;
      end
      log_kind.push_back(1);
      log_running.push_back(longint'(field(frame, HEADER + 4, 4)));
      log_first.push_back(first);
      log_tag.push_back(-1);
    end else if (frame[HEADER] == 8'h10 && int'(field(frame, HEADER + 6, 2)) != host_tag) begin
      log_kind.push_back(2);
      log_running.push_back(-1);
      log_first.push_back('0);
      log_tag.push_back(int'(field(frame, HEADER + 6, 2)));
      return 0;
    end
    return 1;
  endfunction

  // Play one pulse into block A and expect its record, timed in global time
  task automatic replay_pulse();
    longint       tick;
    longint       start_global;
    logic [191:0] record;
    wait (local_time >= 0 && !awaiting_restart);
    if (!replay_aligned && !replay_paused)
      replay_rejoin();

    // Take local and global time in the same tick, after the tracker has
    // counted it
    @(negedge ref_clk_p);
    #1;
    tick = conversion_tick(local_time + 20);
    start_global = global_now() + (tick - local_time);
    stream[0]   = pulse_stream;
    stream_tag  = tick;
    stream_last = tick + 2 * (pulse_stream.size() - 1);
    record = pulse_record;
    record[191:128] = record[191:128] + (start_global - model_start_tag) * 1024;
    expected.push_back(record);
    pulse_records.push_back(record);
    /*verilator unroll_disable*/
    for (int counter = 0; counter < 8; counter++)
      model_counter[0][counter] += pulse_counter[counter];
    #(2.0 * real'(pulse_stream.size() + 20) * TICK);
  endtask

  // After a reference loss wait for the lanes, then rejoin through RESYNC,
  // so that later records carry valid timestamps again
  task automatic replay_rejoin();
    longint unsigned value;
    int              status;
    wait_status(64'h4F, 10.0 * US, value);
    check("replay_realign", (value & 64'h4F) == 64'h4F, $sformatf("STATUS %08x", value));
    wait_marker();
    marker_reading("replay");
    resync_write(reading_number, reading_losses, reading_global, status);
    check("replay_resync", status == 0, $sformatf("RESYNC status %0d", status));
    wait_resync_aligned("replay", "replay_realign");
    replay_aligned = 1;
    unsync_clear_low  = $realtime;
    unsync_clear_high = $realtime;
  endtask

  task automatic replay_iteration();
    longint unsigned value [2][8];
    bit              ok;
    #(50.0 * US);
    read_block_counters(value, ok);
    base_triggers = value[0][0];
    base_drops    = value[0][7];
    base_pulse    = pulse_records.size();
    base_received = received[0];
    base_lost     = lost_records;
    base_running  = running_count;
    log_taken     = log_kind.size();
    $display("tb: replay iteration from %0.3f us: %0d triggers, %0d output drops", now_us(),
             base_triggers, base_drops);
  endtask

  task automatic replay_expect_frame(input int record_index, input longint count);
    realtime deadline;
    bit      ok;
    deadline = $realtime + REPLAY_WAIT;
    while (log_taken >= log_kind.size() && $realtime < deadline)
      #(1.0 * US);
    if (log_taken >= log_kind.size()) begin
      check("replay_frame", 0, $sformatf("no frame with record %0d", record_index));
      return;
    end
    ok = log_kind[log_taken] == 1 && base_pulse + record_index < pulse_records.size()
         && record_equal(pulse_records[base_pulse + record_index], log_first[log_taken])
         && log_running[log_taken] == (base_running + count) % 64'h1_0000_0000;
    check("replay_frame", ok,
          log_kind[log_taken] != 1 ? $sformatf("a response came where record %0d was expected",
                                               record_index)
          : $sformatf("record frame with running count %0d and %048x, expected record %0d and count %0d",
                      log_running[log_taken] - base_running, log_first[log_taken], record_index,
                      count));
    log_taken++;
  endtask

  task automatic replay_expect_response();
    realtime deadline;
    deadline = $realtime + REPLAY_WAIT;
    while (log_taken >= log_kind.size() && $realtime < deadline)
      #(1.0 * US);
    if (log_taken >= log_kind.size()) begin
      check("replay_response", 0, "no response");
      return;
    end
    // One record frame may go first, when the frame before the pause was a
    // response of the bench's own
    while (log_kind[log_taken] == 1 && log_taken + 1 >= log_kind.size() && $realtime < deadline)
      #(1.0 * US);
    if (log_kind[log_taken] == 1 && log_taken + 1 < log_kind.size() && log_kind[log_taken + 1] == 2) begin
      log_kind[log_taken + 1]    = 1;
      log_running[log_taken + 1] = log_running[log_taken];
      log_first[log_taken + 1]   = log_first[log_taken];
      log_kind[log_taken]        = 2;
    end
    check("replay_response", log_kind[log_taken] == 2,
          $sformatf("two record frames came where the response was expected"));
    log_taken++;
  endtask

  // Judge the counts of one iteration once every frame has arrived
  function automatic void replay_judge_balance(input bit ok, input longint unsigned triggers,
                                               input int pulses, input int records,
                                               input int lost, input longint unsigned drops);
    check("replay_triggers", ok && triggers == pulses,
          $sformatf("%0d triggers for %0d pulses", triggers, pulses));
    check("replay_balance", ok && triggers == records + lost + drops,
          $sformatf("%0d triggers, %0d records received, %0d lost on the wire, %0d output drops",
                    triggers, records, lost, drops));
  endfunction

  function automatic void replay_judge_drops(input int status, input longint unsigned grown,
                                             input int wanted);
    check("replay_drops", status == 0 && grown == wanted,
          $sformatf("DROPS_OUTPUT of block A grew by %0d, %0d expected", grown, wanted));
  endfunction

  // RING_FRAMES counts the ring and its FIFOs, so it must read 0 once every
  // frame has arrived, and also after a reference loss emptied the ring
  function automatic void replay_judge_ring(input int status, input longint unsigned frames);
    check("replay_ring_empty", status == 0 && frames == 0,
          $sformatf("RING_FRAMES %0d, status %0d, after every frame arrived", frames, status));
  endfunction

  task automatic replay_expect_balance();
    longint unsigned value [2][8];
    longint unsigned frames;
    bit              ok;
    int              status;
    #(100.0 * US);
    read_block_counters(value, ok);
    replay_judge_balance(ok, value[0][0] - base_triggers, pulse_records.size() - base_pulse,
                         received[0] - base_received, lost_records - base_lost,
                         value[0][7] - base_drops);
    read_register(RING_FRAMES_ADDRESS, frames, status);
    replay_judge_ring(status, frames);
  endtask

  // Run the steps written by run.py from the case file
  task automatic replay_case();
    string           steps_file;
    string           lines [$];
    string           words [$];
    int              handle;
    string           line;
    longint unsigned value;
    int              status;

    if (!$value$plusargs("steps=%s", steps_file))
      $fatal(1, "tb: the replay needs +steps=<file>");
    handle = $fopen(steps_file, "r");
    if (handle == 0)
      $fatal(1, "tb: cannot open %s", steps_file);
    while ($fgets(line, handle) > 0)
      if (line[0] != "#" && line.len() > 1)
        lines.push_back(line);
    $fclose(handle);
    wait (local_time >= stream_last);

    // One pulse on an idle link first, so that every case has a record
    // whose latency is judged
    replay_pulse();
    #(10.0 * US);

    foreach (lines[index]) begin
      split(lines[index], words);
      $display("tb: replay step %0d at %0.3f us: %s", index, now_us(), lines[index].substr(0,
               lines[index].len() - 2));
      case (words[0])
        "iteration":
          replay_iteration();
        "pause": begin
          send_pause(PAUSE_QUANTA_MAX);
          replay_paused = 1;
          exempt_from   = $realtime - LATENCY_LIMIT;
          exempt_to     = 1.0e18;
        end
        "resume": begin
          send_pause(0);
          replay_paused = 0;
          exempt_to     = $realtime;
        end
        "trigger": begin
          for (int count = 0; count < words[1].atoi(); count++)
            replay_pulse();
          #(10.0 * US);
        end
        "reference_lost": begin
          reference_lost();
          stream_tag = -1;
          replay_aligned = 0;
          if (unsync_set_low < 0.0) begin
            unsync_set_low  = $realtime;
            unsync_set_high = 1.0e18;
          end
        end
        "reference_returns": begin
          reference_returns();
          if (replay_paused)
            #(1500.0 * US);
          else
            replay_rejoin();
        end
        "send": begin
          byte_queue_t frame;
          string       name;
          operations_clear();
          frame = request_of_operations();
          name  = $sformatf("unit%0d", unit_requests_sent++);
          request_text[name] = bytes_hex(frame, 0, frame.size());
          case_tags.push_back(words[1].atoi());
          send_request(name, next_sequence, 0, words[1].atoi());
          next_sequence = (next_sequence + 1) % 65536;

          // Let the module take the request, since its response cannot be
          // seen during a pause
          if (replay_paused)
            #(20.0 * US);
        end
        "lose_frame":
          lose_next = 1;
        "expect_frame":
          replay_expect_frame(words[1].atoi(), longint'(words[2].atoi()));
        "expect_response":
          replay_expect_response();
        "expect_drops": begin
          read_register(block_address(0, TRIGGERS_OFFSET + 7), value, status);
          replay_judge_drops(status, value - base_drops, words[1].atoi());
        end
        "expect_balance":
          replay_expect_balance();
        "delay":
          #(real'(words[1].atoi()) * LINK_CYCLE);
        default:
          $fatal(1, "tb: unknown replay step %s", words[0]);
      endcase
    end
    stream_last = -10;
  endtask
