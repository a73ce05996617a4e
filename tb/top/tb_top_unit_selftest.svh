// Checker self-test of the unit cases

  function automatic void push_header(ref byte_queue_t frame, input int frame_type);
    push_word(frame, DEST_MAC, 6);
    push_word(frame, MODULE_MAC, 6);
    push_word(frame, 'h88B5, 2);
    frame.push_back(8'(frame_type));
    frame.push_back(8'h01);
    push_word(frame, 1, 2);
  endfunction

  function automatic void close_frame(ref byte_queue_t frame);
    while (frame.size() < HEADER + 46)
      frame.push_back(8'h00);
    repeat (4)
      frame.push_back(8'h00);
    refresh_fcs(frame);
  endfunction

  // Snapshot frame of the bench's own samples around a model tag
  function automatic byte_queue_t snapshot_frame_of(input int block, input longint timestamp,
                                                    input longint number, input int count,
                                                    input int wrong_sample = -1);
    byte_queue_t frame;
    push_header(frame, 'h03);
    push_word(frame, block, 2);
    push_word(frame, count, 2);
    push_word(frame, timestamp, 8);
    push_word(frame, 0, 4);
    push_word(frame, number, 4);
    /*verilator unroll_disable*/
    for (int position = 0; position < 16 * 32; position++) begin
      int code;
      code = sample_code(block, timestamp + 2 * (position % 32 - 8), position / 32);
      if (position == wrong_sample)
        code ^= 1;
      push_word(frame, code, 2);
    end
    close_frame(frame);
    return frame;
  endfunction

  // Each step below must make its own check fail
  task automatic unit_self_test();
    byte_queue_t     frame;
    realtime         finish;
    longint unsigned counts [6];
    longint unsigned histogram_bins [1024];
    string           why;
    bit              same;
    logic [191:0]    record;
    int              reads_status [$];
    longint          reads_value [$];
    byte_queue_t     reads;
    longint unsigned snapshot_taken [2];
    longint unsigned snapshot_dropped [2];
    longint          snapshot_numbers [2];
    int              loss_three [3];
    int              loss_four [4];
    longint unsigned loss_values [4];
    int              loss_two [2];
    longint unsigned loss_pair [2];
    longint unsigned loss_now [2][BLOCK_COUNTERS];
    longint unsigned loss_before [2][BLOCK_COUNTERS];

    $display("tb: unit checker self-test on crafted frames and values");
    snapshot_load();
    histogram_load();
    if (expected.size() < 10 || snapshot_chosen[0].size() < 3 || snapshot_chosen[1].size() < 1
        || snapshot_triggers[0].size() < 3 * snapshot_divider + 7)
      $fatal(1, "tb: the unit self-test needs at least 10 records and %0d triggers of block A",
             3 * snapshot_divider + 7);
    zero_time = $realtime + 1000.0 * US;
    finish    = birth_time(expected[3]) + 10.0 * US;

    // Snapshots: a good one, then samples, header, trigger, number, divider
    check_frame(snapshot_frame_of(0, snapshot_chosen[0][0], 0, 32), finish, finish, 0);
    check_frame(snapshot_frame_of(0, snapshot_chosen[0][1], 1, 32, 100), finish, finish, 0);
    check_frame(snapshot_frame_of(1, snapshot_chosen[1][0], 0, 31), finish, finish, 0);
    check_frame(snapshot_frame_of(0, snapshot_chosen[0][2] + 2, 2, 32), finish, finish, 0);
    check_frame(snapshot_frame_of(0, snapshot_triggers[0][2 * snapshot_divider + 4], 5, 32),
                finish, finish, 0);

    // Snapshots that may be discarded: a number skipped over one divider
    // of triggers, then a number repeated
    snapshot_gaps = 1;
    check_frame(snapshot_frame_of(0, snapshot_triggers[0][3 * snapshot_divider + 5], 7, 32),
                finish, finish, 0);
    check_frame(snapshot_frame_of(0, snapshot_triggers[0][3 * snapshot_divider + 6], 7, 32),
                finish, finish, 0);
    snapshot_gaps = 0;

    // A full snapshot ring that discarded nothing, and rings passed once
    snapshot_taken   = '{3, 2};
    snapshot_dropped = '{0, 0};
    snapshot_numbers = '{2, 1};
    judge_snapshot_drops(snapshot_taken, snapshot_dropped, snapshot_numbers);
    judge_ring_passes("ring_wrapped", 2, 1);
    judge_ring_passes("snapshot_ring_wrapped", 1, 2);

    // Unsynchronized flag: set where it must be clear, and late while set
    sync_flag_case   = 1;
    unsync_set_low   = birth_time(expected[expected.size() - 1]) + 2.0 * LATENCY_LIMIT;
    unsync_set_high  = unsync_set_low + 1.0 * US;
    record = expected[5];
    record[RECORD_FLAG_UNSYNC] = 1'b1;
    sync_record(expected[5], record, finish);
    unsync_set_low  = birth_time(expected[6]) - 50.0 * US;
    unsync_set_high = birth_time(expected[6]) - 40.0 * US;
    record = expected[6];
    record[RECORD_FLAG_UNSYNC] = 1'b1;
    sync_record(expected[6], record, birth_time(expected[6]) + 150.0 * US);
    sync_flag_case = 0;

    // Histograms: one bin off the model, and a cleared one not zero
    histogram_bins = histogram_model[0][0];
    histogram_bins[300] += 1;
    compare_histogram("histogram_first_part", 0, 0, 0, histogram_bins, 1);
    histogram_bins = histogram_model[1][1];
    histogram_bins[5] += 1;
    compare_histogram("histogram_first_part", 1, 1, 0, histogram_bins, 1);
    foreach (histogram_bins[index])
      histogram_bins[index] = 0;
    histogram_bins[1023] = 1;
    compare_histogram("histogram_clear", 0, 0, 1, histogram_bins, 1);

    // Clock counts with proc_clk 2 % slow
    foreach (counts[index])
      counts[index] = longint'(clock_mhz[index] * COUNT_WINDOW / OSC_MHZ_NOMINAL / 8.0 + 0.5);
    counts[1] = counts[1] * 98 / 100;
    same = clock_counts_plausible(counts, why);
    check("clock_count", same, {"crafted:", why});

    // A record born after the drain that waited 120 us, and a pause whose
    // records fit in the outbound buffer
    ring_window_open(birth_time(expected[7]) - 50.0 * US, birth_time(expected[7]) - 1.0 * US);
    ring_empty_at = birth_time(expected[7]) - 1.0 * US;
    ring_record(expected[7], birth_time(expected[7]) + 120.0 * US);
    check_drain_latency();
    judge_pause_backlog(1, 600, 4096);

    // Replay counts of the loss variants: a stored frame missing from the
    // drops, a frame both sent and dropped, a stored count left behind
    replay_judge_drops(0, 0, 1);
    replay_judge_balance(1, 1, 1, 1, 0, 1);
    replay_judge_balance(1, 0, 1, 0, 0, 0);
    replay_judge_ring(0, 1);

    // A read of VERSION one off, and refusals answered with status 0
    reads_status.push_back(0);
    reads_value.push_back(VERSION_VALUE + 1);
    reads_status.push_back(0);
    reads_value.push_back(0);
    reads = crafted_reads(reads_status, reads_value);
    judge_result("crafted VERSION", reads, 0, 0, VERSION_VALUE);
    judge_result("crafted refusal", reads, 1, 2, -1);
    refusal_check = "resync_order";
    judge_result("crafted RESYNC word", reads, 1, 2, -1);
    refusal_check = "register_refusals";

    link_requests_self_test();
    scores_self_test();

    // Clock losses, sample clock pulses and their phase, the capture latency
    // and outages
    begin : losses
      byte_queue_t data;
      byte_queue_t mask;
      judge_sample_width(0, 1, 4000.0);
      judge_sample_width(1, 0, 9900.0);
      judge_sample_phase(0, 1, 2800.0);
      judge_sample_phase(0, 2, 3800.0);
      judge_phase_moved(0, 10);
      judge_sample_quiet(1, 1.0 * US, 2.0 * US);
      judge_outage_record(0, 5.0 * US);
      judge_flow(0, 0.0);
      judge_latency_part(2, latency_step, 0);
      judge_latency_part(3, 0, -1);
      judge_loss_clocks("crafted", 'h2F, 'h3F);
      judge_loss_count("crafted", 1, 1);
      judge_loss_aligned("crafted", 'hF, 0, 0);
      judge_capture_lost("crafted", 'h17);
      judge_capture_back("crafted", 'h17, 'h17, 1);
      judge_retrain("crafted", 1, 2.0 * US, 1.0 * US);
      judge_latency_write('h4, 0);
      judge_loss_drops(2, 0);
      judge_records_after(2, 0);
      judge_pause_unseen(-1.0, 0.0);
      judge_unanswered("rx_loss_unseen", 1);
      hex_pattern(expect_text["read_id"], data, mask);
      patch_pattern(data, 1, host_tag, 2);
      data[RESPONSE_RESULTS + 3] ^= 8'h01;
      judge_response("rx_loss_back", "read_id", data, "read_id", 1, host_tag, 2);
      judge_proc_outage(0, 1, 100.0 * US);
      judge_proc_outage(1, 1, 1300.0 * US);
    end
    // Reads while the reference is lost: SYNC_STATUS answered, the loss not
    // in REFERENCE_LOSSES, the reference shown present, a clock loss too
    // few, a counter gone back, and SYNC_STATUS synchronized after the return
    loss_three = '{3, 0, 3};
    judge_loss_refused(loss_three);
    loss_four   = '{0, 0, 0, 0};
    loss_values = '{0, 1000, 1, 2000};
    judge_loss_answered(loss_four, loss_values, 1000, 1, 2000);
    judge_loss_status(0, 'h052);
    judge_lost_reference_clocks(0, 'h0C, 3, 'h0C, 4);
    loss_two = '{0, 0};
    foreach (loss_before[block, index]) begin
      loss_before[block][index] = 10 + index;
      loss_now[block][index]    = 10 + index;
    end
    loss_now[1][7] = 16;
    judge_loss_counters(loss_two, loss_now, loss_before);
    judge_loss_clock_losses('h3F, 3, 4);
    loss_pair = '{0, 0};
    judge_loss_sync_after(loss_two, loss_pair);

    // Outcomes of writes that meet other work: a refused SYNC_PERIOD write
    // answered with status 0, a record frame with one new address word, a
    // shift write to the active set taken, a clear seen finished right after
    // a reset, a window with counts after a clear, a training write that ran
    // without training, a burst cut short, and a pulse counted while idle
    refusal_check = "resync_period_kept";
    judge_result("crafted SYNC_PERIOD", reads, 1, 2, -1);
    refusal_check   = "register_refusals";
    address_running = 1;
    address_new[0]  = 48'h0A0B_0C0D_0E0F;
    judge_address("record frame", 48'h0A0B_FFFF_FFFF, MODULE_MAC, finish);
    address_new[0]  = DEST_MAC;
    address_running = 0;
    judge_shifts("crafted", 0, 0, 'h1234 ^ SHIFTS_CHANGE, 'h1234, 'h1234 ^ SHIFTS_CHANGE);
    judge_control("clear_link_reset", "crafted", 1, 0, 'h0, CONTROL_CLEARING);
    judge_cleared("clear_proc_reset", "crafted", 1, 40, 3);
    judge_train(1, 0, 'h7, 20);
    begin : acquire
      longint unsigned grown [2][8];
      foreach (grown[block, counter])
        grown[block][counter] = 0;
      foreach (burst_counter[block, counter])
        burst_counter[block][counter] = 0;
      burst_counter[0][0] = 60;
      burst_counter[0][2] = 60;
      grown[0][0] = 25;
      grown[0][2] = 25;
      judge_burst(grown, 1, 0.0, 0.0, 0.0, 0.0);
      grown[0][0] = 1;
      grown[0][2] = 0;
      judge_idle_pulse(grown);
    end
    link_cuts_self_test();

    finish_run();
  endtask
