// Score rows of three-output loads

  // Score row case state, counts by segment, block and set
  bit              score_case       = 0;
  string           rows_step [$];
  longint unsigned rows_address [$];
  longint unsigned rows_value [$];
  logic [191:0]    second_other [$];
  int              rows_split       = -1;
  int              rows_count [2][2][2];
  int              rows_changes [2][2];
  int              rows_backward [2];
  int              rows_last [2]    = '{-1, -1};
  int              rows_kept_zero   = 0;
  int              rows_zero_score  = 0;
  realtime         rows_commit_sent = -1.0;
  realtime         rows_commit_done = -1.0;
  int              rows_early       = 0;
  int              rows_late        = 0;

  // Records of the other set, in the order of the set 1 records
  task automatic read_other_set(input string directory, ref logic [191:0] records [$]);
    int    handle;
    string line;
    string words [$];
    handle = $fopen({directory, "/records_new.txt"}, "r");
    if (handle == 0)
      $fatal(1, "tb: cannot open %s/records_new.txt", directory);
    while ($fgets(line, handle) > 0) begin
      if (line[0] == "#")
        continue;
      split(line, words);
      if (words.size() != 3 || words[2].len() != 48)
        $fatal(1, "tb: bad record line: %s", line);
      records.push_back(hex_value(words[2], 0, 48));
    end
    $fclose(handle);
  endtask

  task automatic score_rows_files();
    int    handle;
    string line;
    string words [$];
    read_other_set(stimulus_dir, expected_new);
    read_other_set({stimulus_dir, "/second"}, second_other);
    handle = open_input("rows_writes.txt");
    while ($fgets(line, handle) > 0) begin
      if (line[0] == "#")
        continue;
      split(line, words);
      if (words.size() != 3)
        $fatal(1, "tb: bad write line: %s", line);
      rows_step.push_back(words[0]);
      rows_address.push_back(longint'(hex_value(words[1], 0, 8)));
      rows_value.push_back(longint'(hex_value(words[2], 0, 8)));
    end
    $fclose(handle);
    if (expected_new.size() != expected.size())
      $fatal(1, "tb: %0d records with set 0 for %0d with set 1", expected_new.size(),
             expected.size());
    score_case = 1;
    $display("tb: %0d weight and bias writes in three loads, %0d + %0d records with either set",
             rows_step.size(), expected.size(), second_other.size());
  endtask

  // One load, two requests ahead of their responses, no commit
  task automatic send_rows_load(input string step);
    byte_queue_t response;
    bit          answered;
    int          position;
    int          numbers [$];
    int          operations [$];
    int          words [$];
    int          sent;
    int          taken;
    int          stop;
    realtime     begin_time;

    switch_address.delete();
    switch_value.delete();
    foreach (rows_step[index])
      if (rows_step[index] == step) begin
        switch_address.push_back(rows_address[index]);
        switch_value.push_back(rows_value[index]);
      end
    if (switch_address.size() == 0)
      $fatal(1, "tb: rows_writes.txt has no load %s", step);

    begin_time = $realtime;
    stop       = switch_address.size();
    position   = 0;
    sent       = 0;
    taken      = 0;
    while (taken < sent || position < stop) begin
      if (sent - taken < 2 && position < stop) begin
        next_load_request(position, stop);
        operations.push_back(unit_operation_count);
        operation_words(words);
        numbers.push_back(next_sequence);
        send_frame(numbered_frame(next_sequence, host_tag));
        next_sequence = (next_sequence + 1) % 65536;
        sent++;
      end else begin
        int counts [$];
        take_response(100.0 * US, answered, response);
        repeat (operations.pop_front())
          counts.push_back(words.pop_front());
        judge_load_response(answered, response, numbers[0], counts.size(), counts);
        void'(numbers.pop_front());
        taken++;
        if (!answered)
          break;
      end
    end
    last_sequence = (next_sequence + 65535) % 65536;
    last_response = response;
    last_name     = "";
    $display("tb: load %s: %0d writes in %0d requests from %0.3f to %0.3f us", step, stop, sent,
             begin_time / US, now_us());
  endtask

  function automatic void judge_score_commit(input bit answered, input byte_queue_t response,
                                             input int sets, input string label);
    int position;
    position = result_at(response, 0);
    check("score_commit", answered && position >= 0 && response[position] == 8'h05
          && response[position + 1] == 8'd0 && position + 2 < response.size()
          && response[position + 2] == 8'(sets),
          !answered ? $sformatf("%s: no response", label)
          : position < 0 ? $sformatf("%s: no commit result", label)
          : $sformatf("%s: %s where active sets %0d were expected", label,
                      bytes_hex(response, position, 3), sets));
  endfunction

  task automatic rows_commit(input int sets, input string label);
    byte_queue_t response;
    bit          ok;
    operations_clear();
    unit_operations.push_back(8'h05);
    unit_operations.push_back(8'h03);
    unit_operations.push_back(8'(sets));
    unit_operation_count++;
    transact(label, response, ok);
    judge_score_commit(ok, response, sets, label);
    $display("tb: %s answered at %0.3f us", label, now_us());
  endtask

  // P into set 0 and the three-output load into set 1, while the lanes train
  task automatic score_rows_early();
    score_rows_files();
    send_rows_load("set0_p");
    rows_commit(0, "commit of set 0");
    send_rows_load("set1_kept");
    rows_commit(3, "commit of set 1");
  endtask

  // The set that a record names, by segment and block
  function automatic void score_record(input int index, input logic [191:0] record,
                                       input realtime finish);
    int segment;
    int block;
    int set;
    segment = rows_split >= 0 && index >= rows_split;
    block   = int'(record[RECORD_FLAG_BLOCK]);
    set     = int'(record[RECORD_FLAG_SET]);
    rows_count[segment][block][set]++;
    if (rows_last[block] >= 0 && set != rows_last[block]) begin
      rows_changes[segment][block]++;
      if (set == 1)
        rows_backward[block]++;
    end
    rows_last[block] = set;
    if (set == 1 && signed_score(record) == 0)
      rows_kept_zero++;
    if (set == 0 && signed_score(record) != 0)
      rows_zero_score++;
    if (set == 0 && (rows_commit_sent < 0.0 || finish < rows_commit_sent))
      rows_early++;
    if (set == 1 && rows_commit_done >= 0.0 && birth_time(record) > rows_commit_done)
      rows_late++;
  endfunction

  // Set 1 alone before the loss, set 1 then set 0 after it
  function automatic void judge_score_phases(input int block, input int first_kept,
                                             input int first_zero, input int first_changes,
                                             input int second_kept, input int second_zero,
                                             input int second_changes, input int backward);
    check("score_phases", first_kept > 0 && first_zero == 0 && first_changes == 0
          && second_kept > 0 && second_zero > 0 && second_changes == 1 && backward == 0,
          $sformatf("block %s: %0d records of set 1 and %0d of set 0 before the loss, %0d and %0d after it, %0d + %0d changes (%0d back)",
                    block ? "B" : "A", first_kept, first_zero, second_kept, second_zero,
                    first_changes, second_changes, backward));
  endfunction

  function automatic void judge_score_bounds(input int early, input int late);
    check("score_phases", early == 0 && late == 0,
          $sformatf("%0d records of set 0 sent before its commit, %0d of set 1 born after the commit response",
                    early, late));
  endfunction

  function automatic void judge_score_values(input int kept, input int kept_zero, input int zero,
                                             input int zero_score);
    check("score_kept", kept > 0 && kept_zero == 0,
          $sformatf("%0d of %0d records of set 1 carry a score of 0", kept_zero, kept));
    check("score_zero", zero > 0 && zero_score == 0,
          $sformatf("%0d of %0d records of set 0 carry a score other than 0", zero_score, zero));
  endfunction

  task automatic wait_proc_ready();
    longint unsigned value;
    int              status;
    realtime         deadline;
    deadline = $realtime + 400.0 * US;
    status   = 3;
    while (status == 3 && $realtime < deadline) begin
      read_register(block_address(0, CAPTURE_STATUS_OFFSET), value, status);
      if (status == 3)
        #(10.0 * US);
    end
    $display("tb: CAPTURE_STATUS read with status %0d at %0.3f us", status, now_us());
  endtask

  // First stream with set 1, a reference loss, set 0 loaded with the zero
  // row while the lanes train, then a second stream in global time with a
  // commit of set 0 half-way
  task automatic score_rows_case();
    longint unsigned value;
    int              status;
    longint          tick;
    longint          start_global;
    longint          shift;
    logic [191:0]    record;

    load_second_segment();
    wait (local_time >= stream_last);
    #(60.0 * US);
    check("first_segment", expected_next == expected.size(),
          $sformatf("%0d of %0d records of the first stream arrived before the loss",
                    expected_next, expected.size()));

    reference_lost();
    stream_tag = -1;
    lead_in    = '{second_stream[0][0], second_stream[1][0]};
    #(8.0 * US);
    reference_returns();
    wait_reference_back("after the loss");
    wait_proc_ready();
    send_rows_load("set0_zero");

    // Rejoin once the lanes are trained again
    wait_status(64'hF, 10.0 * US, value);
    check("realign", (value & 64'hF) == 64'hF, $sformatf("STATUS %08x", value));
    wait_marker();
    marker_reading("rejoin");
    resync_write(reading_number, reading_losses, reading_global, status);
    check("resync_done", status == 0, $sformatf("RESYNC status %0d", status));
    wait_resync_aligned("after the rejoin", "realign");

    // Second stream, its timestamps in global time
    tick = conversion_tick(local_time + 40);
    start_global = tick - (reading_local - reading_global);
    shift = (start_global - model_start_tag) * 1024;
    rows_split = expected.size();
    stream = second_stream;
    foreach (second_expected[index]) begin
      record = second_expected[index];
      record[191:128] = record[191:128] + shift;
      expected.push_back(record);
      record = second_other[index];
      record[191:128] = record[191:128] + shift;
      expected_new.push_back(record);
    end
    for (int block = 0; block < 2; block++)
      for (int index = 0; index < 8; index++)
        model_counter[block][index] += second_counter[block][index];
    stream_tag  = tick;
    stream_last = stream_tag + 2 * (stream[0].size() - 1);
    $display("tb: second stream from local time %0d, global time %0d, %0d records", tick,
             start_global, second_expected.size());

    wait_stream_fraction(50);
    rows_commit_sent = $realtime;
    rows_commit(0, "commit of set 0 after the loss");
    rows_commit_done = $realtime;
  endtask

  function automatic void score_rows_finish();
    int kept;
    int zero;
    kept = 0;
    zero = 0;
    for (int block = 0; block < 2; block++) begin
      judge_score_phases(block, rows_count[0][block][1], rows_count[0][block][0],
                         rows_changes[0][block], rows_count[1][block][1], rows_count[1][block][0],
                         rows_changes[1][block], rows_backward[block]);
      for (int segment = 0; segment < 2; segment++) begin
        kept += rows_count[segment][block][1];
        zero += rows_count[segment][block][0];
      end
    end
    judge_score_bounds(rows_early, rows_late);
    judge_score_values(kept, rows_kept_zero, zero, rows_zero_score);
    $display("tb: %0d records of set 1 with P's score row, %0d of set 0 with the zero row",
             kept, zero);
  endfunction

  // Crafted inputs of the score row checks
  function automatic void scores_self_test();
    byte_queue_t response;

    // A record of set 0 before the loss, and a second change back to set 1
    judge_score_phases(0, 20, 1, 1, 10, 10, 1, 0);
    judge_score_phases(1, 20, 0, 0, 10, 10, 2, 1);
    judge_score_bounds(1, 0);

    // A kept row read as 0, and a zero row that left a score
    judge_score_values(30, 1, 10, 0);
    judge_score_values(30, 0, 10, 1);

    // A commit that reports the old active sets
    repeat (RESPONSE_RESULTS + 3)
      response.push_back(8'h00);
    response[RESPONSE_RESULTS - 1] = 8'd1;
    response[RESPONSE_RESULTS]     = 8'h05;
    response[RESPONSE_RESULTS + 2] = 8'h03;
    judge_score_commit(1, response, 0, "crafted commit");
  endfunction
