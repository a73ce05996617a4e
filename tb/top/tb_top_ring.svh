// Record ring cases: reference loss while paused, and a long pause

  localparam int PAUSE_QUANTA_MAX = 65535;

  real     ring_pause_us      = 1000.0;
  realtime ring_resume_at     = -1.0;
  realtime ring_empty_at      = -1.0;
  realtime drain_latency_max  = 0.0;
  int      drain_records      = 0;

  // Latency of the records born once the ring is empty
  function automatic void ring_record(input logic [191:0] record, input realtime finish);
    realtime birth;
    birth = birth_time(record);
    if (ring_empty_at < 0.0 || birth < ring_empty_at)
      return;
    drain_records++;
    if (finish - birth > drain_latency_max)
      drain_latency_max = finish - birth;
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

  // R6: a pause longer than the on-chip buffer holds, the drain, and the
  // latency of the records born once the ring is empty
  task automatic ring_long_case();
    longint unsigned value;
    int              status;
    realtime         pause;
    realtime         drain;

    if ($value$plusargs("ring_pause_us=%f", ring_pause_us))
      ;
    wait_stream_fraction(10);
    send_pause(PAUSE_QUANTA_MAX);
    pause       = host_tx.last_frame_end;
    quiet_from  = pause + 13.0 * US;
    quiet_to    = pause + 1.0e5 * US;
    exempt_from = pause - LATENCY_LIMIT;
    exempt_to   = pause + 1.0e5 * US;
    $display("tb: PAUSE of %0d quanta sent at %0.3f us, resume after %0.0f us", PAUSE_QUANTA_MAX,
             now_us(), ring_pause_us);
    #(pause + ring_pause_us * US - $realtime);
    send_pause(0);
    ring_resume_at = host_tx.last_frame_end;
    quiet_to       = ring_resume_at - 0.5 * US;
    $display("tb: PAUSE of 0 quanta sent at %0.3f us", now_us());

    // STATUS bit 8 clears when the ring and its FIFOs are empty. It must
    // be set at first, or the pause never reached the ring.
    read_register(STATUS_ADDRESS, value, status);
    check("ring_filled", status == 0 && (value & 'h100) != 0,
          $sformatf("STATUS %08x, status %0d, at the resume", value, status));
    while ((value & 'h100) != 0 && $realtime < ring_resume_at + ring_pause_us * US) begin
      #(5.0 * US);
      read_register(STATUS_ADDRESS, value, status);
    end
    ring_empty_at = $realtime;
    exempt_to     = ring_empty_at;
    drain         = ring_empty_at - ring_resume_at;
    check("drain_time", status == 0 && (value & 'h100) == 0
          && drain <= 0.3 * ring_pause_us * US + 20.0 * US,
          $sformatf("ring empty %0.1f us after the resume, 0.3 P is %0.1f us", drain / US,
                    0.3 * ring_pause_us));
    $display("tb: ring empty %0.1f us after a pause of %0.0f us (%0.3f P)", drain / US,
             ring_pause_us, drain / (ring_pause_us * US));
    read_register(RING_FRAMES_ADDRESS, value, status);
    check("ring_emptied", status == 0 && value == 0,
          $sformatf("RING_FRAMES %0d, status %0d, after the drain", value, status));
  endtask

  function automatic void check_drain_latency();
    check("latency_after_drain", drain_records > 0 && drain_latency_max <= LATENCY_LIMIT,
          $sformatf("%0d records born after the drain, latency up to %0.2f us", drain_records,
                    drain_latency_max / US));
    $display("tb: %0d records born after the ring was empty, latency up to %0.2f us",
             drain_records, drain_latency_max / US);
  endfunction

  task automatic ring_long_finish();
    longint unsigned value;
    int              status;
    check_drain_latency();
    read_register(RING_FRAMES_ADDRESS + 1, value, status);
    check("ring_peak", status == 0 && value > 0,
          $sformatf("RING_PEAK %0d, status %0d, after a pause past the on-chip buffer", value,
                    status));
    $display("tb: RING_PEAK %0d frames", value);
  endtask
