// Ring wrap, a full snapshot ring and register reads while the reference is lost

  localparam longint unsigned SYNC_ADDRESS_FIRST = 'h0030;
  localparam int              BLOCK_COUNTERS     = 10;

  real     wrap_pause_us = 20.0;
  real     wrap_gap_us   = 12.0;
  real     full_pause_us = 80.0;

  // Passes of the ring pointers over the end of their ring: record write,
  // record read, snapshot write and snapshot read. They are watched inside
  // the image only to show that a case reached the wrap, and a pointer
  // reset by a flush or link_clk reset is not a pass.
  int      ring_passes [4] = '{0, 0, 0, 0};

`ifndef NETLIST
  logic [23:0] pointer_seen [4];
  bit          pointer_reset_seen = 1;

  always @(negedge dut.link.ring.outbound.link_clk) begin
    logic [23:0] pointer_now [4];
    pointer_now[0] = dut.link.ring.outbound.write_pointer;
    pointer_now[1] = dut.link.ring.outbound.read_pointer;
    pointer_now[2] = dut.link.ring.outbound.snapshot_write_pointer;
    pointer_now[3] = dut.link.ring.outbound.snapshot_read_pointer;
    if (!pointer_reset_seen && !dut.link.ring.outbound.local_rst)
      for (int index = 0; index < 4; index++)
        if (pointer_now[index] < pointer_seen[index])
          ring_passes[index]++;
    pointer_seen       = pointer_now;
    pointer_reset_seen = dut.link.ring.outbound.local_rst || dut.link.ring.outbound.flush;
  end
`endif

  function automatic void judge_ring_passes(input string name, input int write_passes,
                                            input int read_passes);
    check(name, write_passes >= 2 && read_passes >= 2,
          $sformatf("write pointer passed the end of the ring %0d times, read pointer %0d times",
                    write_passes, read_passes));
    $display("tb: %s: write pointer passed the end %0d times, read pointer %0d times", name,
             write_passes, read_passes);
  endfunction

  // Pause and resume, with the quiet window of the pause
  task automatic pause_for(input real length_us, output realtime resume);
    realtime pause;
    send_pause(PAUSE_QUANTA_MAX);
    pause      = host_tx.last_frame_end;
    quiet_from = pause + 13.0 * US;
    quiet_to   = pause + 1.0e4 * US;
    #(pause + length_us * US - $realtime);
    send_pause(0);
    resume   = host_tx.last_frame_end;
    quiet_to = resume - 0.5 * US;
  endtask

  // Poll STATUS until the record ring and its FIFOs are empty, then judge
  // the ring registers
  task automatic wait_ring_empty(input string label, output realtime empty);
    longint unsigned value;
    int              status;
    realtime         deadline;
    deadline = $realtime + 400.0 * US;
    read_register(STATUS_ADDRESS, value, status);
    while (status == 0 && (value & 'h100) != 0 && $realtime < deadline) begin
      #(5.0 * US);
      read_register(STATUS_ADDRESS, value, status);
    end
    empty = $realtime;
    read_register(RING_FRAMES_ADDRESS, value, status);
    check("ring_emptied", status == 0 && value == 0,
          $sformatf("%s: RING_FRAMES %0d, status %0d", label, value, status));
    read_register(RING_FRAMES_ADDRESS + 1, value, status);
    check("ring_peak", status == 0 && value > 0,
          $sformatf("%s: RING_PEAK %0d, status %0d", label, value, status));
    $display("tb: %s: record ring empty at %0.3f us, RING_PEAK %0d", label, now_us(), value);
  endtask

  // Record ring wrap: short pauses in turn with drains, in calibration
  // mode, so that the record ring carries several times its size
  task automatic ring_wrap_case();
    realtime resume;
    realtime empty;
    int      pauses;
    if ($value$plusargs("wrap_pause_us=%f", wrap_pause_us))
      ;
    if ($value$plusargs("wrap_gap_us=%f", wrap_gap_us))
      ;

    wait_stream_fraction(5);
    exempt_from = $realtime - LATENCY_LIMIT;
    exempt_to   = 1.0e18;
    pauses      = 0;
    while (local_time < stream_tag + (stream_last - stream_tag) * 82 / 100) begin
      pause_for(wrap_pause_us, resume);
      pauses++;
      #(resume + wrap_gap_us * US - $realtime);
    end
    $display("tb: %0d pauses of %0.0f us, %0.0f us apart, the last resumed at %0.3f us", pauses,
             wrap_pause_us, wrap_pause_us + wrap_gap_us, resume / US);

    // Records born once the ring is empty must meet the latency bound again
    wait_ring_empty("after the pauses", empty);
    exempt_to = empty;
  endtask

  task automatic ring_wrap_finish();
    judge_ring_passes("ring_wrapped", ring_passes[0], ring_passes[1]);
  endtask

  // Snapshot ring full: one pause with snapshots enabled, so that the
  // snapshot ring fills and later snapshots are discarded
  task automatic snapshot_full_setup();
    snapshot_gaps = 1;
    snapshot_setup();
  endtask

  task automatic snapshot_full_case();
    realtime resume;
    realtime empty;
    if ($value$plusargs("full_pause_us=%f", full_pause_us))
      ;
    wait_stream_fraction(30);
    exempt_from = $realtime - LATENCY_LIMIT;
    exempt_to   = 1.0e18;
    $display("tb: PAUSE of %0.0f us from %0.3f us with snapshots enabled", full_pause_us, now_us());
    pause_for(full_pause_us, resume);
    wait_ring_empty("after the pause", empty);
    exempt_to = empty;
  endtask

  // Every number not seen is a discarded snapshot, so no number seen may
  // reach SNAPSHOTS, and the pause must have discarded some
  function automatic void judge_snapshot_drops(input longint unsigned taken [2],
                                               input longint unsigned dropped [2],
                                               input longint last_number [2]);
    check("snapshot_drops", dropped[0] + dropped[1] > 0 && last_number[0] < longint'(taken[0])
          && last_number[1] < longint'(taken[1]),
          $sformatf("SNAPSHOT_DROPS %0d and %0d, last numbers %0d and %0d of %0d and %0d taken",
                    dropped[0], dropped[1], last_number[0], last_number[1], taken[0], taken[1]));
  endfunction

  task automatic snapshot_full_finish();
    byte_queue_t     response;
    bit              ok;
    longint unsigned taken [2];
    longint unsigned dropped [2];
    snapshot_finish();
    operations_clear();
    operation_block_read(block_address(0, SNAPSHOTS_OFFSET), 2);
    operation_block_read(block_address(1, SNAPSHOTS_OFFSET), 2);
    transact("snapshot drops", response, ok);
    for (int block = 0; block < 2; block++) begin
      taken[block]   = result_status(response, block) == 0 ? result_word(response, block, 0) : 0;
      dropped[block] = result_status(response, block) == 0 ? result_word(response, block, 1) : 0;
    end
    judge_snapshot_drops(taken, dropped, snapshot_last_number);
    judge_ring_passes("snapshot_ring_wrapped", ring_passes[2], ring_passes[3]);
  endtask

  // Register reads while the reference is lost

  localparam realtime LOSS_LENGTH = 20.0 * US;

  // Last edge of each ADC bit clock at the pins. The ADC model runs its bit
  // clock from the forwarded sample clock, so a lost reference stops both.
  realtime bit_clock_edge [2] = '{0.0, 0.0};

  always @(posedge adc_a_bit_clk)
    bit_clock_edge[0] = $realtime;

  always @(posedge adc_b_bit_clk)
    bit_clock_edge[1] = $realtime;

  longint unsigned loss_losses_before;
  longint unsigned loss_time_before;
  longint unsigned loss_counters_before [2][BLOCK_COUNTERS];

  function automatic void judge_loss_refused(input int statuses [3]);
    check("loss_refused", statuses[0] == 3 && statuses[1] == 3 && statuses[2] == 3,
          $sformatf("MARKER_NUMBER, SYNC_STATUS and SYNC_ERRORS answered with status %0d, %0d and %0d",
                    statuses[0], statuses[1], statuses[2]));
  endfunction

  // MARKER_TIME keeps the reading before the loss, REFERENCE_LOSSES has
  // counted it, and SYNC_PERIOD keeps its setting
  function automatic void judge_loss_answered(input int statuses [4],
                                              input longint unsigned values [4],
                                              input longint unsigned marker_time,
                                              input longint unsigned losses,
                                              input longint unsigned period);
    check("loss_answered", statuses[0] == 0 && statuses[1] == 0 && statuses[2] == 0
          && statuses[3] == 0 && values[0] == marker_time >> 32
          && values[1] == (marker_time & 'hFFFF_FFFF) && values[2] == losses + 1
          && values[3] == period,
          {$sformatf("MARKER_TIME %0d:%0d (status %0d, %0d), REFERENCE_LOSSES %0d (status %0d), ",
                     values[0], values[1], statuses[0], statuses[1], values[2], statuses[2]),
           $sformatf("SYNC_PERIOD %0d (status %0d), where %0d, %0d and %0d were expected",
                     values[3], statuses[3], marker_time, losses + 1, period)});
  endfunction

  // Main PLL unlocked, both captures reset, unsynchronized, reference
  // absent, SDRAM not ready and the record ring empty
  function automatic void judge_loss_status(input int status, input longint unsigned value);
    check("loss_status", status == 0 && value == 'h012,
          $sformatf("STATUS %08x, status %0d, where 00000012 was expected", value, status));
  endfunction

  // The reference and proc_clk are lost, and every ADC bit clock that
  // stopped with the sample clock
  function automatic void judge_lost_reference_clocks(input int status, input longint unsigned present,
                                            input longint unsigned losses,
                                            input longint unsigned present_expected,
                                            input longint unsigned losses_expected);
    check("lost_reference_clocks", status == 0 && present == present_expected && losses == losses_expected,
          $sformatf("CLOCKS %02x, CLOCK_LOSSES %0d, status %0d, where %02x and %0d were expected",
                    present, losses, status, present_expected, losses_expected));
  endfunction

  function automatic void judge_loss_counters(input int statuses [2],
                                              input longint unsigned now_read [2][BLOCK_COUNTERS],
                                              input longint unsigned earlier [2][BLOCK_COUNTERS]);
    bit    ok;
    string why;
    ok  = statuses[0] == 0 && statuses[1] == 0;
    why = $sformatf("status %0d and %0d", statuses[0], statuses[1]);
    for (int block = 0; block < 2; block++)
      for (int index = 0; index < BLOCK_COUNTERS; index++)
        if (now_read[block][index] < earlier[block][index]) begin
          ok  = 0;
          why = {why, $sformatf(", block %s offset %02x went from %0d to %0d", block ? "B" : "A",
                                'h10 + index, earlier[block][index], now_read[block][index])};
        end
    check("loss_counters", ok, why);
  endfunction

  function automatic void judge_loss_clock_losses(input longint unsigned present,
                                                  input longint unsigned losses,
                                                  input longint unsigned losses_expected);
    check("loss_clock_losses", present == 'h3F && losses == losses_expected,
          $sformatf("CLOCKS %02x, CLOCK_LOSSES %0d after the return, where %0d was expected",
                    present, losses, losses_expected));
  endfunction

  function automatic void judge_loss_sync_after(input int statuses [2],
                                                input longint unsigned values [2]);
    check("loss_sync_after", statuses[0] == 0 && statuses[1] == 0 && values[0] == 1
          && values[1] == 0,
          $sformatf("SYNC_STATUS %08x (status %0d), SYNC_ERRORS %0d (status %0d) after the return",
                    values[0], statuses[0], values[1], statuses[1]));
  endfunction

  task automatic read_loss_counters(output longint unsigned value [2][BLOCK_COUNTERS],
                                    output int statuses [2]);
    byte_queue_t response;
    bit          ok;
    operations_clear();
    operation_block_read(block_address(0, TRIGGERS_OFFSET), BLOCK_COUNTERS);
    operation_block_read(block_address(1, TRIGGERS_OFFSET), BLOCK_COUNTERS);
    transact("block counters", response, ok);
    for (int block = 0; block < 2; block++) begin
      statuses[block] = result_status(response, block);
      /*verilator unroll_disable*/
      for (int index = 0; index < BLOCK_COUNTERS; index++)
        value[block][index] = result_word(response, block, index);
    end
  endtask

  task automatic loss_reads_case();
    byte_queue_t     response;
    bit              ok;
    longint unsigned present;
    longint unsigned losses;
    longint unsigned counters [2][BLOCK_COUNTERS];
    int              counter_status [2];
    int              refused [3];
    int              answered_status [4];
    longint unsigned answered [4];
    int              sync_status [2];
    longint unsigned sync_value [2];
    realtime         loss;
    realtime         deadline;
    byte_queue_t     clocks;
    longint unsigned present_expected;
    longint unsigned losses_expected;

    // Readings before the loss, with a latched marker
    wait_stream_fraction(30);
    wait_marker();
    marker_reading("before the loss");
    loss_time_before   = reading_time;
    loss_losses_before = reading_losses;
    read_clocks("before the loss", present, losses);
    read_loss_counters(loss_counters_before, counter_status);

    // Lose the reference. Events still in the chain then end as reset
    // drops, so the counters are judged by the identity.
    wait_stream_fraction(40);
    loss = $realtime;
    inexact_from[0] = loss - LATENCY_LIMIT;
    inexact_from[1] = loss - LATENCY_LIMIT;
    reference_lost();
    stream_tag  = -1;
    stream_last = -10;
    #(2.0 * US);

    // Every register of the list in one request, the refused ones first so
    // that a refused MARKER_NUMBER read is seen to latch nothing
    operations_clear();
    operation_read(MARKER_NUMBER_ADDRESS);
    operation_read(SYNC_STATUS_ADDRESS);
    operation_read(SYNC_ERRORS_ADDRESS);
    operation_read(MARKER_TIME_HIGH_ADDRESS);
    operation_read(MARKER_TIME_HIGH_ADDRESS + 1);
    operation_read(REFERENCE_LOSSES_ADDRESS);
    operation_read(SYNC_PERIOD_ADDRESS);
    operation_read(STATUS_ADDRESS);
    operation_block_read(CLOCKS_ADDRESS, 8);
    operation_block_read(block_address(0, TRIGGERS_OFFSET), BLOCK_COUNTERS);
    operation_block_read(block_address(1, TRIGGERS_OFFSET), BLOCK_COUNTERS);
    transact("reads while the reference is lost", response, ok);
    $display("tb: registers read %0.3f us after the reference stopped", ($realtime - loss) / US);
    for (int index = 0; index < 3; index++)
      refused[index] = result_status(response, index);
    judge_loss_refused(refused);
    for (int index = 0; index < 4; index++) begin
      answered_status[index] = result_status(response, 3 + index);
      answered[index]        = result_word(response, 3 + index);
    end
    judge_loss_answered(answered_status, answered, loss_time_before, loss_losses_before,
                        marker_period);
    judge_loss_status(result_status(response, 7), result_word(response, 7));
    present_expected = 'h0C;
    losses_expected  = losses + 2;
    for (int block = 0; block < 2; block++)
      if ($realtime - bit_clock_edge[block] < 1.0 * US)
        present_expected |= 'h10 << block;
      else
        losses_expected++;
    judge_lost_reference_clocks(result_status(response, 8), result_word(response, 8, 0),
                      result_word(response, 8, 7), present_expected, losses_expected);
    for (int block = 0; block < 2; block++) begin
      counter_status[block] = result_status(response, 9 + block);
      /*verilator unroll_disable*/
      for (int index = 0; index < BLOCK_COUNTERS; index++)
        counters[block][index] = result_word(response, 9 + block, index);
    end
    judge_loss_counters(counter_status, counters, loss_counters_before);
    $display("tb: while lost: STATUS %08x, CLOCKS %02x, CLOCK_LOSSES %0d, REFERENCE_LOSSES %0d",
             result_word(response, 7), result_word(response, 8, 0), result_word(response, 8, 7),
             answered[2]);

    // The reference returns 20 us after the stop
    if ($realtime < loss + LOSS_LENGTH)
      #(loss + LOSS_LENGTH - $realtime);
    reference_returns();
    wait_reference_back("after the loss");

    // CLOCK_LOSSES once every clock is present again
    deadline = $realtime + 400.0 * US;
    present  = 0;
    while ($realtime < deadline) begin
      operations_clear();
      operation_block_read(CLOCKS_ADDRESS, 8);
      transact("clock monitor", clocks, ok);
      present = result_word(clocks, 0, 0);
      if (result_status(clocks, 0) == 0 && present == 'h3F)
        break;
      #(10.0 * US);
    end
    judge_loss_clock_losses(present, result_word(clocks, 0, 7), losses_expected);
    $display("tb: CLOCKS %02x, CLOCK_LOSSES %0d at %0.3f us", present, result_word(clocks, 0, 7),
             now_us());

    // Synchronization restarted with local time, then a fresh reading
    read_register(SYNC_STATUS_ADDRESS, sync_value[0], sync_status[0]);
    read_register(SYNC_ERRORS_ADDRESS, sync_value[1], sync_status[1]);
    judge_loss_sync_after(sync_status, sync_value);
    wait_marker();
    marker_reading("after the return");
  endtask
