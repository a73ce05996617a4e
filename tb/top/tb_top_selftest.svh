// Checker self-test on crafted frames and counters

  // Build a record frame around the given records, with a fresh FCS
  function automatic byte_queue_t record_frame_of(input logic [191:0] records [$],
                                                  input longint unsigned running,
                                                  input int count_field);
    byte_queue_t frame;
    int          payload;
    for (int index = 5; index >= 0; index--)
      frame.push_back(DEST_MAC[8*index +: 8]);
    for (int index = 5; index >= 0; index--)
      frame.push_back(MODULE_MAC[8*index +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    frame.push_back(8'h01);
    frame.push_back(8'h01);
    frame.push_back(8'h00);
    frame.push_back(8'h01);
    for (int index = 3; index >= 0; index--)
      frame.push_back(8'(running >> (8 * index)));
    frame.push_back(8'(count_field >> 8));
    frame.push_back(8'(count_field));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (records[record])
      for (int position = 0; position < 24; position++)
        frame.push_back(records[record][191 - 8 * position -: 8]);
    payload = frame.size() - HEADER;
    for (int index = payload; index < 46; index++)
      frame.push_back(8'h00);
    repeat (4)
      frame.push_back(8'h00);
    refresh_fcs(frame);
    return frame;
  endfunction

  function automatic void put_word(ref byte_queue_t data, input int first,
                                   input longint unsigned value);
    for (int index = 0; index < 4; index++)
      data[first + index] = 8'(value >> (24 - 8 * index));
  endfunction

  // Checks that compare a response with a pattern
  localparam string PATTERN_CHECKS [6] = '{"first_access", "setup_response", "sequence_reject",
                                           "replay_needs_tag", "reset_hello",
                                           "first_access_after_reset"};

  // Drive symbols into the spare decoder, TX_CTL on the rising and the
  // falling edge of TXC
  task automatic probe_symbols(input int count, input logic rise, input logic fall);
    repeat (count) begin
      probe_txd = 4'h5;
      probe_ctl = rise;
      #(2000);
      probe_txc = 1'b1;
      #(2000);
      probe_ctl = fall;
      #(2000);
      probe_txc = 1'b0;
      #(2000);
    end
  endtask

  // Each step below must make one check fail
  task automatic self_test();
    byte_queue_t  frame;
    byte_queue_t  data;
    byte_queue_t  mask;
    byte_queue_t  response;
    string        why;
    bit           same;
    realtime      finish;
    logic [191:0] wrong;

    $display("tb: checker self-test on crafted frames and counters");
    if (expected.size() < 10)
      $fatal(1, "tb: the self-test needs at least 10 expected records");
    zero_time = $realtime;

    // A good frame, then the same with a bad preamble
    finish = birth_time(expected[1]) + 10.0 * US;
    check_frame(record_frame_of('{expected[0]}, 0, 1), finish, finish, 0);
    check_frame(record_frame_of('{expected[1]}, 1, 1), finish, finish, 1);

    // Bad FCS, a short frame and a foreign EtherType
    frame = record_frame_of('{expected[2]}, 2, 1);
    frame[frame.size() - 1] = ~frame[frame.size() - 1];
    check_frame(frame, finish, finish, 0);
    frame = record_frame_of('{expected[2]}, 2, 1);
    frame = frame[0:55];
    repeat (4)
      frame.push_back(8'h00);
    refresh_fcs(frame);
    check_frame(frame, finish, finish, 0);
    frame = record_frame_of('{expected[2]}, 2, 1);
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    refresh_fcs(frame);
    check_frame(frame, finish, finish, 0);

    // Wrong source address, wrong running count, padding not zero
    frame = record_frame_of('{expected[2]}, 2, 1);
    frame[11] = 8'h02;
    refresh_fcs(frame);
    check_frame(frame, finish, finish, 0);
    check_frame(record_frame_of('{expected[3]}, 99, 1), finish, finish, 0);
    frame = record_frame_of('{expected[4]}, 100, 1);
    frame[frame.size() - 6] = 8'hFF;
    refresh_fcs(frame);
    check_frame(frame, finish, finish, 0);

    // Records out of order, a record unknown to the model, a record with
    // one score bit off, a late record
    check_frame(record_frame_of('{expected[6], expected[5]}, 101, 2), finish, finish, 0);
    wrong = expected[7];
    wrong[100] = !wrong[100];
    check_frame(record_frame_of('{wrong}, 103, 1), finish, finish, 0);
    wrong = expected[7];
    wrong[SCORE_LSB + 15] = !wrong[SCORE_LSB + 15];
    check_frame(record_frame_of('{wrong}, 104, 1), finish, finish, 0);
    finish = birth_time(expected[8]) + 150.0 * US;
    check_frame(record_frame_of('{expected[8]}, 105, 1), finish, finish, 0);

    // A frame inside a pause, and a count beyond 61
    quiet_from = finish - US;
    quiet_to   = finish + US;
    check_frame(record_frame_of('{expected[9]}, 106, 1), finish, finish, 0);
    quiet_from = -1.0;
    check_frame(record_frame_of('{expected[9]}, 107, 62), finish, finish, 0);

    // Two frames cut off at a link reset, then a frame that does not start
    // the running count again
    cut_from = finish - US;
    cut_to   = finish + US;
    frame = record_frame_of('{expected[9]}, 108, 1);
    frame[frame.size() - 1] = ~frame[frame.size() - 1];
    check_frame(frame, finish, finish, 0);
    check_frame(frame, finish, finish, 0);
    cut_from = -1.0;
    running_restart = 1;
    check_frame(record_frame_of('{expected[9]}, 5, 1), finish, finish, 0);

    // Symbols with TX_ER and a short gap into the spare decoder, and sample
    // clocks off their phase
    probe_symbols(20, 1'b0, 1'b0);
    probe_symbols(64, 1'b1, 1'b1);
    probe_symbols(5, 1'b0, 1'b0);
    probe_symbols(30, 1'b1, 1'b1);
    probe_symbols(1, 1'b1, 1'b0);
    probe_symbols(30, 1'b1, 1'b1);
    probe_symbols(20, 1'b0, 1'b0);
    sample_clock_self_test();

    // A response that differs in one byte, for every check that compares one
    hex_pattern(expect_text["hello"], data, mask);
    patch_pattern(data, 0, host_tag, 1);
    response = data;
    response[RESPONSE_STATUS] = 8'd2;
    same = response_matches(response, data, mask, why);
    check("response", same, why);
    foreach (PATTERN_CHECKS[index])
      judge_response(PATTERN_CHECKS[index], "hello", response, "hello", 0, host_tag, 1);

    // Run checks on values that break them
    judge_power_up(64'h7);
    judge_phy_reset((PHY_RESET_CYCLES / 2) * OSC_PERIOD, PHY_RESET_CYCLES);
    judge_response_time(31.0 * US);
    judge_pause_resume(20.0 * US, 0.0);
    judge_pause_drops(0);
    judge_outage(1'b0);
    judge_realign(64'h3);
    judge_replay(1'b1, response, data);
    judge_request_count(10, 15);
    judge_operation_status("active_set_write", response, 2);
    judge_operation_status("reset_refused", response, 3);
    judge_unanswered("bad_fcs_ignored", 1'b1);
    judge_reset_reject(1'b1, data);
    judge_synchronized(64'h1F);

    // Counters that break the identity and disagree with everything else
    response.delete();
    repeat (RESPONSE_RESULTS + 96)
      response.push_back(8'h00);
    put_word(response, RESPONSE_RESULTS + 4, model_counter[0][0] + 1);
    put_word(response, RESPONSE_RESULTS + 8, received[0] + 50);
    put_word(response, RESPONSE_RESULTS + 12, model_counter[0][0] + 1);
    put_word(response, RESPONSE_RESULTS + 32, missing[0] + 7);
    put_word(response, RESPONSE_RESULTS + 76, record_frames + 99);
    put_word(response, RESPONSE_RESULTS + 84, bad_frames_sent + 5);
    put_word(response, RESPONSE_RESULTS + 88, pauses_sent + 5);
    check_counters(response);

    // Counters that changed over a link reset, and a counter response too short
    data = response;
    data[RESPONSE_RESULTS + 4] = ~data[RESPONSE_RESULTS + 4];
    judge_counters_kept(data, response);
    response.delete();
    repeat (RESPONSE_RESULTS + 10)
      response.push_back(8'h00);
    check_counters(response);
    check_complete();
    finish_run();
  endtask
