// Record ring cases: reference loss while paused, and a long pause

  localparam int PAUSE_QUANTA_MAX = 65535;
  localparam int RECORD_WORDS     = 6;

  real     ring_pause_us      = 1000.0;
  int      ring_pauses        = 1;
  int      outbound_words     = 0;
  realtime ring_empty_at      = -1.0;

  // One window per pause, from 100 us before it until the ring is empty.
  // Records born inside a window are left out of the latency rule, and
  // those born between a window and the next one count for its drain.
  realtime pause_from [$];
  realtime pause_to [$];
  realtime pause_start [$];
  realtime pause_end [$];
  int      paused_records [$];
  int      drain_records [$];
  realtime drain_latency_max [$];

  function automatic void ring_window_open(input realtime pause, input realtime resume_limit);
    pause_from.push_back(pause - LATENCY_LIMIT);
    pause_to.push_back(resume_limit);
    pause_start.push_back(pause);
    pause_end.push_back(resume_limit);
    paused_records.push_back(0);
    drain_records.push_back(0);
    drain_latency_max.push_back(0.0);
  endfunction

  function automatic bit ring_exempt(input realtime birth);
    foreach (pause_from[index])
      if (birth >= pause_from[index] && birth <= pause_to[index])
        return 1;
    return 0;
  endfunction

  // Latency of the records born once the ring is empty, and the records
  // born while the link was paused
  function automatic void ring_record(input logic [191:0] record, input realtime finish);
    realtime birth;
    int      last;
    birth = birth_time(record);
    foreach (pause_start[index])
      if (birth >= pause_start[index] && birth <= pause_end[index])
        paused_records[index]++;
    last = -1;
    foreach (pause_to[index])
      if (ring_empty_at >= 0.0 && pause_to[index] <= ring_empty_at && birth > pause_to[index])
        last = index;
    if (last < 0 || ring_exempt(birth))
      return;
    drain_records[last]++;
    if (finish - birth > drain_latency_max[last])
      drain_latency_max[last] = finish - birth;
  endfunction

  // R5: records stored in the ring during a pause, then a reference loss
  task automatic ring_loss_case();
    longint unsigned value;
    int              status;
    realtime         loss;

    wait_stream_fraction(30);
    send_pause(PAUSE_QUANTA_MAX);
    quiet_from  = host_tx.last_frame_end + 13.0 * US;
    quiet_to    = host_tx.last_frame_end + 1.0e4 * US;
    exempt_from = host_tx.last_frame_end - LATENCY_LIMIT;
    exempt_to   = host_tx.last_frame_end + 1.0e4 * US;
    $display("tb: PAUSE of %0d quanta sent at %0.3f us", PAUSE_QUANTA_MAX, now_us());

    // Lose the reference with frames in the ring. Events still in the
    // chain then end as reset drops, so the counters are judged by the
    // identity.
    #(60.0 * US);
    loss = $realtime;
    inexact_from[0] = loss - LATENCY_LIMIT;
    inexact_from[1] = loss - LATENCY_LIMIT;
    reference_lost();
    stream_tag  = -1;
    stream_last = -10;
    #(5.0 * US);
    reference_returns();

    // Resume, since nothing is answered during a pause, then the ring must
    // be empty and its records counted
    send_pause(0);
    quiet_to = host_tx.last_frame_end - 0.5 * US;
    $display("tb: PAUSE of 0 quanta sent at %0.3f us", now_us());
    read_register(RING_FRAMES_ADDRESS + 1, value, status);
    check("ring_peak", status == 0 && value > 0,
          $sformatf("RING_PEAK %0d, status %0d, after a pause with records", value, status));
    read_register(RING_FRAMES_ADDRESS, value, status);
    check("ring_emptied", status == 0 && value == 0,
          $sformatf("RING_FRAMES %0d, status %0d, after the reference loss", value, status));
    read_register(STATUS_ADDRESS, value, status);
    check("ring_status", status == 0 && (value & 'h100) == 0,
          $sformatf("STATUS %08x after the ring was emptied", value));
  endtask

  // Output drops of the emptied ring cover at least the exact records that
  // never arrived
  task automatic ring_loss_finish();
    longint unsigned value [2][8];
    bit              ok;
    read_block_counters(value, ok);
    check("ring_drops", ok && value[0][7] + value[1][7] > 0
          && value[0][7] >= missing[0] && value[1][7] >= missing[1],
          $sformatf("DROPS_OUTPUT %0d + %0d, %0d + %0d records stored before the loss missing",
                    value[0][7], value[1][7], missing[0], missing[1]));
  endtask

  // R6: pauses longer than the on-chip buffer holds, each drain, and the
  // latency of the records born once the ring is empty
  task automatic ring_long_case();
    longint unsigned value;
    int              status;
    realtime         pause;
    realtime         resume;
    realtime         drain;

    if ($value$plusargs("ring_pause_us=%f", ring_pause_us))
      ;
    if ($value$plusargs("ring_pauses=%d", ring_pauses))
      ;
    if ($value$plusargs("outbound_words=%d", outbound_words))
      ;
    for (int number = 0; number < ring_pauses; number++) begin
      // Pause a tenth into each part of the stream
      wait_stream_fraction((100 * number + 10) / ring_pauses);
      send_pause(PAUSE_QUANTA_MAX);
      pause      = host_tx.last_frame_end;
      quiet_from = pause + 13.0 * US;
      quiet_to   = pause + 1.0e5 * US;
      ring_window_open(pause, pause + 1.0e5 * US);
      $display("tb: pause %0d of %0d quanta sent at %0.3f us, resume after %0.0f us", number + 1,
               PAUSE_QUANTA_MAX, now_us(), ring_pause_us);
      #(pause + ring_pause_us * US - $realtime);
      send_pause(0);
      resume            = host_tx.last_frame_end;
      quiet_to          = resume - 0.5 * US;
      pause_end[number] = resume;
      $display("tb: PAUSE of 0 quanta sent at %0.3f us", now_us());

      // STATUS bit 8 clears when the ring and its FIFOs are empty. It must
      // be set at first, or the pause never reached the ring.
      read_register(STATUS_ADDRESS, value, status);
      check("ring_filled", status == 0 && (value & 'h100) != 0,
            $sformatf("STATUS %08x, status %0d, at resume %0d", value, status, number + 1));

      // Poll from 0.25 P on only. A response every 5 us takes about a tenth
      // of the link from the drain that it measures.
      #(resume + 0.25 * ring_pause_us * US - $realtime);
      read_register(STATUS_ADDRESS, value, status);
      while ((value & 'h100) != 0 && $realtime < resume + ring_pause_us * US) begin
        #(5.0 * US);
        read_register(STATUS_ADDRESS, value, status);
      end
      ring_empty_at     = $realtime;
      pause_to[number]  = ring_empty_at;
      drain             = ring_empty_at - resume;
      check("drain_time", status == 0 && (value & 'h100) == 0
            && drain <= 0.3 * ring_pause_us * US + 20.0 * US,
            $sformatf("ring empty %0.1f us after resume %0d, 0.3 P is %0.1f us", drain / US,
                      number + 1, 0.3 * ring_pause_us));
      $display("tb: ring empty %0.1f us after a pause of %0.0f us (%0.3f P)", drain / US,
               ring_pause_us, drain / (ring_pause_us * US));
      read_register(RING_FRAMES_ADDRESS, value, status);
      check("ring_emptied", status == 0 && value == 0,
            $sformatf("RING_FRAMES %0d, status %0d, after drain %0d", value, status, number + 1));
    end
  endtask

  // Every pause must have records born after its drain, and they must meet
  // the latency bound
  function automatic void check_drain_latency();
    foreach (drain_records[index]) begin
      check("latency_after_drain", drain_records[index] > 0
            && drain_latency_max[index] <= LATENCY_LIMIT,
            $sformatf("pause %0d: %0d records born after the drain, latency up to %0.2f us",
                      index + 1, drain_records[index], drain_latency_max[index] / US));
      $display("tb: pause %0d: %0d records born after the ring was empty, latency up to %0.2f us",
               index + 1, drain_records[index], drain_latency_max[index] / US);
    end
    if (drain_records.size() == 0)
      check("latency_after_drain", 0, "no pause was made");
  endfunction

  // The records born while the link was paused must need more words than
  // the outbound buffer holds, or the ring was not needed
  function automatic void judge_pause_backlog(input int number, input int records,
                                              input int words);
    check("pause_backlog", words > 0 && records * RECORD_WORDS > words,
          $sformatf("pause %0d: %0d records born while paused, %0d words, outbound buffer %0d words",
                    number, records, records * RECORD_WORDS, words));
    $display("tb: pause %0d: %0d records born while paused (%0d words, outbound buffer %0d words)",
             number, records, records * RECORD_WORDS, words);
  endfunction

  task automatic ring_long_finish();
    longint unsigned value;
    int              status;
    check_drain_latency();
    foreach (paused_records[index])
      judge_pause_backlog(index + 1, paused_records[index], outbound_words);
    read_register(RING_FRAMES_ADDRESS + 1, value, status);
    check("ring_peak", status == 0 && value > 0,
          $sformatf("RING_PEAK %0d, status %0d, after a pause past the on-chip buffer", value,
                    status));
    $display("tb: RING_PEAK %0d frames", value);
  endtask
