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

    $display("tb: unit checker self-test on crafted frames and values");
    snapshot_load();
    histogram_load();
    if (expected.size() < 10 || snapshot_chosen[0].size() < 3 || snapshot_chosen[1].size() < 1
        || snapshot_triggers[0].size() < 2 * snapshot_divider + 5)
      $fatal(1, "tb: the unit self-test needs at least 10 records and %0d triggers of block A",
             3 * (snapshot_divider + 2));
    zero_time = $realtime + 1000.0 * US;
    finish    = birth_time(expected[3]) + 10.0 * US;

    // Snapshots: a good one, then samples, header, trigger, number, divider
    check_frame(snapshot_frame_of(0, snapshot_chosen[0][0], 0, 32), finish, finish, 0);
    check_frame(snapshot_frame_of(0, snapshot_chosen[0][1], 1, 32, 100), finish, finish, 0);
    check_frame(snapshot_frame_of(1, snapshot_chosen[1][0], 0, 31), finish, finish, 0);
    check_frame(snapshot_frame_of(0, snapshot_chosen[0][2] + 2, 2, 32), finish, finish, 0);
    check_frame(snapshot_frame_of(0, snapshot_triggers[0][2 * snapshot_divider + 4], 5, 32),
                finish, finish, 0);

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

    finish_run();
  endtask
