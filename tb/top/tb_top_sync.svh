// Sync markers, reference loss and resynchronization

  localparam realtime TICK = 10000.0;

  int      reference_epoch  = 0;

  // Every marker sent: global time, local time of its first high tick
  // (-1 while local time is not followed) and the reference epoch
  longint  marker_global [$];
  longint  marker_local  [$];
  int      marker_epoch  [$];

  // Windows of the unsynchronized flag, in birth time
  realtime unsync_set_low   = -1.0;
  realtime unsync_set_high  = -1.0;
  realtime unsync_clear_low = -1.0;
  realtime unsync_clear_high = -1.0;
  int      unsync_records   = 0;
  int      synced_records   = 0;

  // Latest marker reading
  longint unsigned reading_number;
  longint unsigned reading_time;
  longint unsigned reading_losses;
  longint          reading_global;
  longint          reading_local;

  // Note every marker that the backplane model sends. It rises half a tick
  // before the reference edge of global time backplane_tick - zero_backplane,
  // and local time is read once the tracker has counted that tick, half a
  // tick after the edge. The backplane keeps sending markers while the
  // module has lost its reference.
  always @(posedge sync_p)
    if (marker_left == 4) begin
      longint global_time;
      global_time = backplane_tick - zero_backplane;
      #(10500.0);
      marker_global.push_back(global_time);
      marker_local.push_back(ref_running && !awaiting_restart ? local_time : -1);
      marker_epoch.push_back(reference_epoch);
    end

  // Follow local time again after a reference loss. The first rising edge
  // of the sample clock comes at local time 2, and the second at 4. The
  // first edge is confirmed by the second, and every rising edge before it
  // fails sample_clock_quiet. The tracker then counts on by one half a tick
  // later.
  realtime restart_edge = -1.0;

  always @(posedge adc_a_sample_clk)
    if (awaiting_restart) begin
      if (restart_edge >= 0.0 && $realtime - restart_edge > 2.0 * TICK - 500.0
          && $realtime - restart_edge < 2.0 * TICK + 500.0) begin
        awaiting_restart = 0;
        local_time       = 3;
        image_offset     = 0;
        sample_phase_restart(0);
        restart_confirmed(restart_edge);
        $display("tb: sample clocks restarted at %0.3f us", restart_edge / US);
      end else begin
        if (restart_edge >= 0.0)
          $display("tb: single sample clock pulse at %0.3f us after the reference returned",
                   restart_edge / US);
        restart_edge = $realtime;
      end
    end

  // Global time of the present tick, from the backplane model
  function automatic longint global_now();
    return backplane_tick - zero_backplane - 1;
  endfunction

  // Stop the backplane reference. Local time is dropped once the PLL can no
  // longer run the sample clock, and the bench follows it again on its own
  // instead of through the ref_clk reset watch of the domain reset cases.
  task automatic reference_lost();
    ref_running = 1'b0;
    reference_epoch++;
    zero_tick = -2;
    $display("tb: reference stopped at %0.3f us (loss %0d)", now_us(), reference_epoch);
    #(2.0 * US);
    local_time       = -1;
    image_restart    = 0;
    restart_edge     = -1.0;
    awaiting_restart = 1;
  endtask

  task automatic reference_returns();
    ref_running = 1'b1;
    $display("tb: reference restarted at %0.3f us", now_us());
  endtask

  // Markers of the present epoch that the module can have numbered
  function automatic int markers_in_epoch(output int last);
    int count;
    count = 0;
    last  = -1;
    foreach (marker_global[index])
      if (marker_epoch[index] == reference_epoch && marker_local[index] >= 0) begin
        count++;
        last = index;
      end
    return count;
  endfunction

  // Wait for the next marker, then let it end and settle
  task automatic wait_marker();
    int sent;
    sent = marker_global.size();
    wait (marker_global.size() > sent);
    #(1.0 * US);
  endtask

  task automatic sync_setup();
    sync_flag_case = run_case == "sync_lost";
    setting("SYNC_PERIOD", SYNC_PERIOD_ADDRESS, marker_period);
  endtask

  // Marker reading: the number latches the time, then time and losses
  task automatic marker_reading(input string label);
    byte_queue_t response;
    bit          ok;
    int          count;
    int          last;
    int          found;
    operations_clear();
    operation_read(MARKER_NUMBER_ADDRESS);
    operation_block_read(MARKER_TIME_HIGH_ADDRESS, 3);
    transact("marker reading", response, ok);
    ok &= result_status(response, 0) == 0 && result_status(response, 1) == 0;
    reading_number = result_word(response, 0);
    reading_time   = (result_word(response, 1, 0) << 32) | result_word(response, 1, 1);
    reading_losses = result_word(response, 1, 2);
    check("marker_read", ok, $sformatf("%s: status %0d and %0d", label, result_status(response, 0),
                                       result_status(response, 1)));

    // The bench's own count and local time of that marker
    count = markers_in_epoch(last);
    check("marker_number", reading_number == count,
          $sformatf("%s: MARKER_NUMBER %0d, %0d markers since the reference returned", label,
                    reading_number, count));
    found = -1;
    foreach (marker_local[index])
      if (marker_epoch[index] == reference_epoch && marker_local[index] == longint'(reading_time))
        found = index;
    check("marker_time", found >= 0 && found == last,
          $sformatf("%s: MARKER_TIME %0d, the last marker came at local time %0d", label,
                    reading_time, last >= 0 ? marker_local[last] : -1));
    check("reference_losses", reading_losses == reference_epoch,
          $sformatf("%s: REFERENCE_LOSSES %0d after %0d losses", label, reading_losses,
                    reference_epoch));
    if (found < 0)
      found = last;
    reading_global = found >= 0 ? marker_global[found] : 0;
    reading_local  = found >= 0 ? marker_local[found] : 0;
    $display("tb: %s: marker %0d at local time %0d, global time %0d, %0d reference losses",
             label, reading_number, reading_time, reading_global, reading_losses);
  endtask

  // Set by an accepted RESYNC that changes bit 0 of the offset
  bit resync_moves = 0;

  // RESYNC from the latest reading, returning the operation status. If it is
  // accepted, the marker's local time becomes the given global time, and
  // the sample clocks take the phase of the new timestamps.
  task automatic resync_write(input longint unsigned number, input longint unsigned losses,
                              input longint global_time, output int status);
    byte_queue_t     response;
    bit              ok;
    longint unsigned values [$];
    values.push_back(number);
    values.push_back(losses);
    values.push_back((global_time >> 32) & 'hFFFF);
    values.push_back(global_time & 'hFFFF_FFFF);
    operations_clear();
    operation_block_write(RESYNC_ADDRESS, values);
    resync_moves = local_time >= 0 && ((reading_local - global_time - phase_anchor) & 1) == 1;
    if (local_time >= 0)
      sample_phase_expect(reading_local - global_time, local_time, PHASE_NEVER, "RESYNC");
    transact("RESYNC", response, ok);
    status = result_status(response, 0);
    sample_phase_settle(status == 0);
    resync_moves &= status == 0;
    $display("tb: RESYNC of marker %0d with global time %0d answered with status %0d at %0.3f us",
             number, global_time, status, now_us());
  endtask

  // Wait for both captures after a RESYNC. One that moved the sample clocks
  // trains them again, so their aligned bits must drop and then return
  // before samples are sent.
  task automatic wait_resync_aligned(input string label, input string name);
    longint unsigned value;
    int              status;
    realtime         deadline;
    bit              dropped;
    dropped  = !resync_moves;
    deadline = $realtime + 100.0 * US;
    while (!dropped && $realtime < deadline) begin
      read_register(STATUS_ADDRESS, value, status);
      dropped = status == 0 && (value & 'hC) != 'hC;
      if (!dropped)
        #(5.0 * US);
    end
    if (dropped && resync_moves)
      $display("tb: %s: captures training again, STATUS %08x at %0.3f us", label, value, now_us());
    wait_status(64'hF, 10.0 * US, value);
    check(name, dropped && (value & 64'hF) == 64'hF,
          $sformatf("%s: STATUS %08x, %s", label, value,
                    dropped ? "aligned bits set" : "the captures did not train again"));
    $display("tb: %s: STATUS %08x at %0.3f us", label, value, now_us());
  endtask

  task automatic read_sync_status(output longint unsigned value, output int status);
    read_register(SYNC_STATUS_ADDRESS, value, status);
  endtask

  // Expected unsynchronized flag of a record: 0 clear, 1 set, 2 either
  function automatic int expected_unsync(input realtime birth);
    if (unsync_set_low < 0.0 || birth < unsync_set_low - LATENCY_LIMIT)
      return 0;
    if (birth <= unsync_set_high)
      return 2;
    if (unsync_clear_low < 0.0 || birth < unsync_clear_low - LATENCY_LIMIT)
      return 1;
    if (birth <= unsync_clear_high)
      return 2;
    return 0;
  endfunction

  function automatic void sync_record(input logic [191:0] want, input logic [191:0] record,
                                      input realtime finish);
    realtime birth;
    int      state;
    birth = birth_time(want);
    state = expected_unsync(birth);
    check("sync_flag", state == 2 || state == int'(record[RECORD_FLAG_UNSYNC]),
          $sformatf("record of block %s born at %0.3f us has flag %0d where %0d was expected",
                    record[RECORD_FLAG_BLOCK] ? "B" : "A", birth / US,
                    record[RECORD_FLAG_UNSYNC], state));
    if (record[RECORD_FLAG_UNSYNC]) begin
      unsync_records++;
      check("unsync_latency", finish - birth <= LATENCY_LIMIT,
            $sformatf("unsynchronized record %0.2f us after its birth", (finish - birth) / US));
    end else
      synced_records++;
  endfunction

  // R2: markers stop with block B idle, records of A flow on, then RESYNC
  task automatic sync_lost_case();
    longint unsigned value;
    longint unsigned errors_before;
    int              status;
    longint          last_global;
    realtime         last_edge;

    wait_stream_fraction(20);
    read_sync_status(value, status);
    check("sync_before", status == 0 && (value & 'h1) == 0,
          $sformatf("SYNC_STATUS %08x, status %0d before the markers stop", value, status));
    read_register(SYNC_ERRORS_ADDRESS, errors_before, status);

    // Stop the markers after the next one
    wait_marker();
    markers_on  = 0;
    last_global = marker_global[marker_global.size() - 1];
    last_edge   = zero_time + real'(last_global) * TICK;
    unsync_set_low  = last_edge + real'(marker_period + 1) * TICK;
    unsync_set_high = last_edge + real'(2 * marker_period + 2) * TICK + 1.0 * US;
    $display("tb: markers stopped after global time %0d at %0.3f us", last_global, now_us());

    #(unsync_set_high + 5.0 * US - $realtime);
    read_sync_status(value, status);
    check("sync_lost_seen", status == 0 && (value & 'h5) == 'h5,
          $sformatf("SYNC_STATUS %08x, status %0d after a missing marker", value, status));
    read_register(STATUS_ADDRESS, value, status);
    check("status_unsynchronized", status == 0 && (value & 'h10) != 0,
          $sformatf("STATUS %08x while unsynchronized", value));
    read_register(SYNC_ERRORS_ADDRESS, value, status);
    check("sync_errors", status == 0 && value == errors_before + 1,
          $sformatf("SYNC_ERRORS went from %0d to %0d over one missing marker", errors_before,
                    value));

    // Markers return on the grid, then the host rejoins
    wait_stream_fraction(70);
    markers_on = 1;
    wait_marker();
    marker_reading("rejoin");
    unsync_clear_low  = $realtime;
    unsync_clear_high = 1.0e18;
    resync_write(reading_number, reading_losses, reading_global, status);
    unsync_clear_high = $realtime;
    check("resync_done", status == 0, $sformatf("RESYNC status %0d", status));
    read_sync_status(value, status);
    check("sync_rejoined", status == 0 && (value & 'h1) == 0,
          $sformatf("SYNC_STATUS %08x after RESYNC", value));
  endtask

  // R2 summary, after the stream
  task automatic sync_lost_finish();
    check("sync_flow", unsync_records > 0 && synced_records > 0,
          $sformatf("%0d records with the unsynchronized flag, %0d without", unsync_records,
                    synced_records));
    $display("tb: %0d records unsynchronized, %0d synchronized", unsync_records, synced_records);
  endtask

  // Second stream of the rejoin case, loaded from its own directory
  logic [191:0] second_stream [2][$];
  logic [191:0] second_expected [$];
  longint       second_counter [2][8];

  task automatic load_second_segment();
    string saved;
    logic [191:0] first_stream [2][$];
    logic [191:0] first_expected [$];
    longint       first_counter [2][8];
    logic [191:0] first_lead [2];
    logic [191:0] first_analog [2];

    // Reuse the loaders on the second directory and restore the first. No
    // time passes in between, so the ADC never converts the other lead-in.
    saved          = stimulus_dir;
    first_analog   = analog;
    first_stream   = stream;
    first_expected = expected;
    first_counter  = model_counter;
    first_lead     = lead_in;
    stimulus_dir   = {saved, "/second"};
    stream[0].delete();
    stream[1].delete();
    expected.delete();
    load_stimulus();
    second_stream   = stream;
    second_expected = expected;
    second_counter  = model_counter;
    stream          = first_stream;
    expected        = first_expected;
    model_counter   = first_counter;
    lead_in         = first_lead;
    analog          = first_analog;
    stimulus_dir    = saved;
  endtask

  task automatic wait_reference_back(input string label);
    longint unsigned value;
    int              status;
    realtime         deadline;
    deadline = $realtime + 400.0 * US;
    value    = 0;
    status   = -1;
    while ($realtime < deadline) begin
      read_register(STATUS_ADDRESS, value, status);
      if (status == 0 && (value & 'h41) == 'h41)
        break;
      #(10.0 * US);
    end
    check("reference_back", status == 0 && (value & 'h41) == 'h41,
          $sformatf("%s: STATUS %08x, status %0d, 400 us after the reference returned", label,
                    value, status));
    $display("tb: %s: STATUS %08x at %0.3f us", label, value, now_us());
  endtask

  // R3: zeroed late, reference lost, a RESYNC straddling a second loss, a
  // rejoin and a second stream whose timestamps follow global time
  task automatic rejoin_case();
    longint unsigned value;
    int              status;
    longint unsigned stale_number;
    longint unsigned stale_losses;
    longint          stale_global;
    longint          tick;
    longint          start_global;
    logic [191:0]    record;
    longint          shift;

    load_second_segment();
    wait (local_time >= stream_last);
    #(60.0 * US);
    check("first_segment", expected_next == expected.size(),
          $sformatf("%0d of %0d records of the first stream arrived before the loss",
                    expected_next, expected.size()));
    read_sync_status(value, status);
    check("sync_before", status == 0 && (value & 'h9) == 'h8,
          $sformatf("SYNC_STATUS %08x, status %0d before the loss", value, status));

    // First loss, with the second stream's lead-in waiting for the return
    reference_lost();
    stream_tag = -1;
    lead_in    = '{second_stream[0][0], second_stream[1][0]};
    #(3.0 * US);
    read_register(MARKER_NUMBER_ADDRESS, value, status);
    check("marker_read_in_reset", status == 3,
          $sformatf("MARKER_NUMBER read while the reference is lost: status %0d", status));
    resync_write(1, reference_epoch, 0, status);
    check("resync_in_reset", status == 3,
          $sformatf("RESYNC while the reference is lost: status %0d", status));
    read_register(STATUS_ADDRESS, value, status);
    check("reference_absent", status == 0 && (value & 'h40) == 0,
          $sformatf("STATUS %08x while the reference is lost", value));
    #(5.0 * US);
    reference_returns();
    wait_reference_back("after the first loss");

    // A reading, then a second loss before its RESYNC
    wait_marker();
    marker_reading("before the second loss");
    stale_number = reading_number;
    stale_losses = reading_losses;
    stale_global = reading_global;
    reference_lost();
    #(5.0 * US);
    reference_returns();
    wait_reference_back("after the second loss");
    resync_write(stale_number, stale_losses, stale_global, status);
    check("resync_stale", status == 4,
          $sformatf("RESYNC straddling a reference loss: status %0d", status));

    // Rejoin once the lanes are trained again
    wait_status(64'hF, 10.0 * US, value);
    check("realign", (value & 64'hF) == 64'hF, $sformatf("STATUS %08x", value));
    read_sync_status(value, status);
    check("sync_after_loss", status == 0 && (value & 'h9) == 'h1,
          $sformatf("SYNC_STATUS %08x after the reference returned", value));
    wait_marker();
    marker_reading("rejoin");
    resync_write(reading_number, reading_losses, reading_global, status);
    check("resync_done", status == 0, $sformatf("RESYNC status %0d", status));
    read_sync_status(value, status);
    check("sync_rejoined", status == 0 && (value & 'h1) == 0,
          $sformatf("SYNC_STATUS %08x after RESYNC", value));
    wait_resync_aligned("after the rejoin", "realign");

    // Second stream, its timestamps in global time
    tick = conversion_tick(local_time + 40);
    start_global = tick - (reading_local - reading_global);
    shift = (start_global - model_start_tag) * 1024;
    stream = second_stream;
    foreach (second_expected[index]) begin
      record = second_expected[index];
      record[191:128] = record[191:128] + shift;
      expected.push_back(record);
    end
    for (int block = 0; block < 2; block++)
      for (int index = 0; index < 8; index++)
        model_counter[block][index] += second_counter[block][index];
    stream_tag  = tick;
    stream_last = stream_tag + 2 * (stream[0].size() - 1);
    $display("tb: second stream from local time %0d, global time %0d, %0d records", tick,
             start_global, second_expected.size());
  endtask
