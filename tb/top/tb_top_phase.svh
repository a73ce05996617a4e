// Sample clock phase after relocks

  // Every rising edge of a sample clock pin must lie the same delay after a
  // grid edge of even global time, within the rounding of the PLL model
  localparam realtime PHASE_TOLERANCE = 10.0;
  localparam realtime SLIP_ALLOWANCE  = 1.0e6;
  localparam realtime PHASE_DWELL     = 20.0e6;
  localparam int      PHASE_EDGES_MIN = 500;

  // Outages of the reference in us, each a different length. The spare
  // lengths are used only while no RESYNC has yet moved the conversions.
  real     outage_lengths [6] = '{3.0, 17.0, 8.0, 23.0, 5.0, 12.0};
  real     spare_lengths [4]  = '{4.0, 9.0, 14.0, 19.0};

  bit      phase_open     = 0;
  realtime judge_from     = 0.0;
  string   phase_label    = "";
  int      phase_edges [2];
  realtime phase_delay [2] = '{-1.0, -1.0};
  bit      phase_first    = 0;

  // Parity of the local times of the conversions after the last RESYNC
  bit      conversion_parity = 0;

  always @(posedge adc_a_sample_clk)
    phase_edge(0);

  always @(posedge adc_b_sample_clk)
    phase_edge(1);

  // Date a rising edge against the grid, which has run since time 0
  function automatic void phase_edge(input int pin);
    longint  global_time;
    realtime delay;
    string   parity;
    if (zero_backplane < 0)
      return;
    global_time = backplane_tick - zero_backplane - 1;
    delay       = $realtime - grid_rise;
    if (phase_first && pin == 0) begin
      phase_first = 0;
      parity      = global_time % 2 == 0 ? "even" : "odd";
      $display("tb: first sample clock rise after the return at %0.3f us, %0.3f ns after the grid edge of global time %0d (%s)",
               now_us(), delay / 1000.0, global_time, parity);
    end
    if (phase_open && $realtime >= judge_from) begin
      phase_edges[pin]++;
      judge_sample_phase(pin, global_time, delay);
    end
  endfunction

  function automatic void judge_sample_phase(input int pin, input longint global_time,
                                             input realtime delay);
    string where;
    where = phase_label.len() > 0 ? {phase_label, ": "} : "";
    if (phase_delay[pin] < 0.0)
      phase_delay[pin] = delay;
    check("sample_clock_phase", global_time % 2 == 0 && delay <= phase_delay[pin] + PHASE_TOLERANCE
          && delay >= phase_delay[pin] - PHASE_TOLERANCE,
          $sformatf("%sADC %s sample clock rose %0.3f ns after the grid edge of global time %0d, not %0.3f ns after an even one",
                    where, pin ? "B" : "A",
                    delay / 1000.0, global_time, phase_delay[pin] / 1000.0));
  endfunction

  // Judge the edges from the end of any slip until the window closes
  task automatic phase_window_open(input string label);
    phase_label = label;
    phase_edges = '{0, 0};
    judge_from  = $realtime + SLIP_ALLOWANCE;
    phase_open  = 1;
  endtask

  function automatic void phase_window_close();
    if (!phase_open)
      return;
    phase_open = 0;
    check("sample_clock_phase", phase_edges[0] >= PHASE_EDGES_MIN && phase_edges[1] >= PHASE_EDGES_MIN,
          $sformatf("%s: only %0d and %0d rising edges judged", phase_label, phase_edges[0],
                    phase_edges[1]));
    $display("tb: %s: %0d + %0d rising edges judged against the grid", phase_label,
             phase_edges[0], phase_edges[1]);
  endfunction

  // RESYNC from the latest reading. Once it is taken, conversions belong on
  // even timestamps, so on local times of the offset's parity.
  task automatic phase_resync(output int status);
    resync_write(reading_number, reading_losses, reading_global, status);
    if (status == 0)
      conversion_parity = (reading_local - reading_global) % 2 != 0;
  endtask

  // Stop the reference, restart it on the grid and rejoin as a host would
  task automatic phase_relock(input int number, input real length);
    longint unsigned value;
    int              status;
    realtime         stop;
    string           label;
    label = $sformatf("relock %0d", number);
    phase_window_close();
    stop = $realtime;
    reference_lost();
    conversion_parity = 0;
    if (number == 1) begin
      stream_tag = -1;
      lead_in    = '{second_stream[0][0], second_stream[1][0]};
    end
    #(stop + length * US - $realtime);
    phase_first = 1;
    reference_returns();
    $display("tb: %s after an outage of %0.1f us", label, length);
    wait_reference_back(label);
    wait_marker();
    marker_reading(label);
    phase_resync(status);
    check("resync_done", status == 0, $sformatf("%s: RESYNC status %0d", label, status));
    read_sync_status(value, status);
    check("sync_rejoined", status == 0 && (value & 'h1) == 0,
          $sformatf("%s: SYNC_STATUS %08x after RESYNC", label, value));
    phase_window_open(label);
    #(PHASE_DWELL);
  endtask

  function automatic void judge_phase_moved(input bit moved, input int relocks);
    check("sample_phase_moved", moved,
          $sformatf("none of %0d RESYNCs moved the conversions, so the second stream does not follow a slip",
                    relocks));
  endfunction

  task automatic sample_phase_case();
    longint unsigned value;
    int              status;
    int              relocks;
    longint          tick;
    longint          start_global;
    longint          shift;
    logic [191:0]    record;

    load_second_segment();
    phase_window_open("after the zeroing pulse");
    wait (local_time >= stream_last);
    #(60.0 * US);
    check("first_segment", expected_next == expected.size(),
          $sformatf("%0d of %0d records of the first stream arrived before the loss",
                    expected_next, expected.size()));
    read_sync_status(value, status);
    check("sync_before", status == 0 && (value & 'h9) == 'h8,
          $sformatf("SYNC_STATUS %08x, status %0d before the losses", value, status));

    relocks = 0;
    foreach (outage_lengths[loss]) begin
      relocks++;
      phase_relock(relocks, outage_lengths[loss]);
    end

    // The second stream must follow a RESYNC that moved the conversions
    foreach (spare_lengths[loss])
      if (!conversion_parity) begin
        relocks++;
        phase_relock(relocks, spare_lengths[loss]);
      end
    judge_phase_moved(conversion_parity, relocks);

    // The lanes train again after the relock and after any slip
    wait_status(64'hF, 10.0 * US, value);
    check("realign", (value & 64'hF) == 64'hF, $sformatf("STATUS %08x", value));

    // Second stream on even timestamps, which follow global time
    tick = local_time + 40;
    tick = tick + ((tick[0] != conversion_parity) ? 1 : 0);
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

  function automatic void sample_phase_finish();
    phase_window_close();
  endfunction
