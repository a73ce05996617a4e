// Run sequence and cases

  int      pauses_sent     = 0;
  int      bad_frames_sent = 0;
  bit      finished        = 0;

  // Judgements of the run checks, also fed with bad inputs by the self-test
  function automatic void judge_power_up(input longint unsigned status);
    check("power_up", (status & 64'hF) == 64'hF,
          $sformatf("STATUS %08x after %0.0f us", status, align_timeout_us));
  endfunction

  // The PHY reset ends on osc_clk edge PHY_RESET_CYCLES + 1. The OSCG model
  // rounds its half period to the picosecond, so a tenth of a percent is allowed.
  function automatic void judge_phy_reset(input realtime released, input int cycles);
    realtime expected;
    expected = (cycles + 0.5) * OSC_PERIOD;
    check("phy_reset_length", released > expected * 0.999 - OSC_PERIOD
          && released < expected * 1.001 + OSC_PERIOD,
          $sformatf("phy_reset_n rose at %0.3f us, %0d osc_clk cycles end at %0.3f us",
                    released / US, cycles, expected / US));
  endfunction

  function automatic void judge_response_time(input realtime time_taken);
    check("response_time", time_taken <= RESPONSE_LIMIT,
          $sformatf("STATUS answered %0.2f us after the request", time_taken / US));
  endfunction

  function automatic void judge_pause_resume(input realtime first_start, input realtime resume);
    check("pause_resume", first_start >= 0.0 && first_start - resume <= 15.0 * US,
          first_start < 0.0 ? "no frame after the resume"
          : $sformatf("first frame %0.2f us after the resume", (first_start - resume) / US));
  endfunction

  function automatic void judge_pause_drops(input longint unsigned drops);
    check("pause_drops", drops > 0, "the pause was too short to fill the outbound buffer");
  endfunction

  function automatic void judge_outage(input bit seen_down);
    check("outage_seen", seen_down, "the STATUS aligned bit stayed set while the ADC was stopped");
  endfunction

  function automatic void judge_realign(input longint unsigned status);
    check("realign", (status & 64'hF) == 64'hF, $sformatf("STATUS %08x", status));
  endfunction

  function automatic void judge_replay(input bit answered, input byte_queue_t response,
                                       input byte_queue_t stored);
    byte_queue_t data;
    byte_queue_t mask;
    string       why;
    bit          same;
    data = stored;
    foreach (data[index])
      mask.push_back(8'hFF);
    if (data.size() > RESPONSE_STATUS)
      data[RESPONSE_STATUS] = 8'd1;
    same = answered && response_matches(response, data, mask, why);
    check("sequence_replay", same, answered ? why : "no response");
  endfunction

  function automatic void judge_request_count(input longint unsigned count_old,
                                              input longint unsigned count_new);
    check("replay_not_executed", count_new == count_old + 4,
          $sformatf("REQUESTS_RECEIVED went from %0d to %0d over four requests", count_old,
                    count_new));
  endfunction

  function automatic void judge_operation_status(input string name, input byte_queue_t response,
                                                 input int status);
    check(name, response.size() > RESPONSE_RESULTS + 1 && response[RESPONSE_RESULTS + 1] == 8'(status),
          $sformatf("operation status %0d, not %0d",
                    response.size() > RESPONSE_RESULTS + 1 ? response[RESPONSE_RESULTS + 1] : -1,
                    status));
  endfunction

  function automatic void judge_unanswered(input string name, input bit answered);
    check(name, !answered, "a request that must go unanswered was answered");
  endfunction

  function automatic void judge_reset_reject(input bit answered, input byte_queue_t response);
    check("reset_reject", answered && response.size() > RESPONSE_STATUS
          && response[RESPONSE_STATUS] == 8'd2 && field(response, RESPONSE_EXPECTED, 2) == 0,
          answered ? $sformatf("status %0d, expected number %0d", response[RESPONSE_STATUS],
                               field(response, RESPONSE_EXPECTED, 2))
          : "no response after the link reset");
  endfunction

  function automatic void judge_synchronized(input longint unsigned status);
    check("first_access_after_reset", (status & 64'h10) == 0,
          $sformatf("STATUS %08x after a zeroing pulse in the first cycle", status));
  endfunction

  function automatic void judge_counters_kept(input byte_queue_t now_read,
                                              input byte_queue_t earlier);
    check("counters_kept", same_counters(now_read, earlier),
          "the counters changed over the link reset");
  endfunction

  // Patch the quanta into the PAUSE frame and send it
  task automatic send_pause(input int quanta);
    byte_queue_t frame;
    frame = hex_bytes(request_text["pause"]);
    frame[HEADER + 2] = 8'(quanta >> 8);
    frame[HEADER + 3] = 8'(quanta);
    refresh_fcs(frame);
    host_tx.send(frame);
    pauses_sent++;
    wait (host_tx.frames_sent >= host_tx.frames_queued);
  endtask

  task automatic wait_stream_fraction(input int percent);
    wait (stream_tag >= 0 && local_time >= stream_tag + (stream_last - stream_tag) * percent / 100);
  endtask

  // First request after the receive reset, then wait for the PLLs
  task automatic power_up();
    byte_queue_t     response;
    bit              answered;
    longint unsigned status;
    string           why;
    byte_queue_t     data;
    byte_queue_t     mask;
    bit              same;

    host_tag = $urandom_range(65535);
    wait (phy_reset_n === 1'b1);
    judge_phy_reset($realtime, PHY_RESET_CYCLES);
    $display("tb: PHY reset of %0d osc_clk cycles released at %0.3f us, first request on RXC edge %0d",
             PHY_RESET_CYCLES, now_us(), first_access_edge);
    repeat (first_access_edge)
      @(posedge rgmii_rxc);
    send_request("hello", 0);
    take_response(20.0 * US, answered, response);
    if (answered) begin
      hex_pattern(expect_text["hello"], data, mask);
      patch_pattern(data, 0, host_tag, 1);
      same = response_matches(response, data, mask, why);
      check("first_access", same, why);
      $display("tb: first request answered");
    end else begin
      $display("tb: first request not answered, sending it again");
      exchange("hello", 0, "hello", 1, "first_access", 100.0 * US, answered, response);
    end
    last_response = response;
    last_sequence = 0;
    last_name     = "hello";
    next_sequence = 1;

    // Set the tag offset K before the lanes finish training, if asked to
    if (request_text.exists("capture_latency")) begin
      execute("capture_latency", "response", response);
      $display("tb: CAPTURE_LATENCY written at %0.3f us", now_us());
    end

    wait_status(64'h3, 10.0 * US, status);
    $display("tb: STATUS %08x at %0.3f us, PLLs locked", status, now_us());
  endtask

  // Poll STATUS until the given bits are set
  task automatic wait_status(input longint unsigned bits, input realtime interval,
                             output longint unsigned status);
    byte_queue_t response;
    realtime     deadline;
    deadline = $realtime + align_timeout_us * US;
    status   = 0;
    while ($realtime < deadline) begin
      execute("status", "response", response);
      status = read_value(response);
      if ((status & bits) == bits)
        break;
      #(interval);
    end
  endtask

  // The lanes train while the settings load, so wait for them afterwards
  task automatic wait_aligned();
    byte_queue_t     response;
    longint unsigned status;
    wait_status(64'hF, 10.0 * US, status);
    judge_power_up(status);
    $display("tb: STATUS %08x at %0.3f us", status, now_us());
    if ((status & 64'hF) != 64'hF)
      finish_run();
    execute("capture_status", "response", response);
    $display("tb: CAPTURE_STATUS A %08x, B %08x", read_value(response, 0), read_value(response, 1));
  endtask

  task automatic load_settings();
    byte_queue_t response;
    foreach (setup_names[index]) begin
      execute(setup_names[index], "setup_response", response);
      if (index % 10 == 9 || index == setup_names.size() - 1)
        $display("tb: setup request %0d of %0d answered at %0.3f us", index + 1,
                 setup_names.size(), now_us());
    end
  endtask

  task automatic start_stream();
    longint tick;
    tick = local_time + 40;
    tick = tick + tick % 2;
    zero_pulse(tick);
    stream_tag  = tick + model_start_tag;
    stream_last = stream_tag + 2 * (stream[0].size() - 1);
    $display("tb: zeroed at local time %0d, stream from tag %0d to %0d (%0.1f us)", tick,
             stream_tag, stream_last, (stream_last - stream_tag) / 100.0);
  endtask

  // Register traffic during the stream
  task automatic traffic_read();
    byte_queue_t response;
    execute("status", "response", response);
    judge_response_time(response_time);
    $display("tb: STATUS read during the stream answered in %0.2f us", response_time / US);
  endtask

  // PAUSE, a restart of the pause count, and an early resume
  task automatic pause_case();
    int      quanta;
    realtime first_pause;
    realtime resume;
    wait_stream_fraction(30);
    quanta = int'(pause_us * 1000.0 / 512.0);
    send_pause(quanta);
    first_pause = host_tx.last_frame_end;
    quiet_from  = first_pause + 13.0 * US;
    quiet_to    = first_pause + 10.0 * pause_us * US;
    exempt_from = first_pause - LATENCY_LIMIT;
    exempt_to   = first_pause + 10.0 * pause_us * US;
    $display("tb: PAUSE of %0d quanta sent at %0.3f us", quanta, now_us());

    #(pause_us * 0.5 * US);
    send_pause(quanta);
    $display("tb: PAUSE repeated at %0.3f us", now_us());

    #(pause_us * 0.8 * US);
    send_pause(0);
    resume      = host_tx.last_frame_end;
    quiet_to    = resume - 0.5 * US;
    watch_after = resume;
    exempt_to   = resume + 1.3 * pause_us * US;
    $display("tb: PAUSE of 0 quanta sent at %0.3f us", now_us());

    #(20.0 * US);
    judge_pause_resume(first_start_after, resume);
  endtask

  // Stop block A's ADC output for a while
  task automatic reset_case();
    byte_queue_t     response;
    longint unsigned status;
    realtime         outage;
    bit              seen_down;
    wait_stream_fraction(40);
    outage                     = $realtime;
    inexact_from[outage_block] = outage - 3.0 * US;
    adc_enable[outage_block]   = 1'b0;
    $display("tb: ADC %s output stopped at %0.3f us for %0.1f us", outage_block ? "B" : "A",
             now_us(), outage_us);

    // STATUS during the outage, then wait for the lanes to come back
    seen_down = 0;
    while ($realtime < outage + outage_us * US) begin
      execute("status", "response", response);
      if ((read_value(response) & (64'h4 << outage_block)) == 0)
        seen_down = 1;
    end
    adc_enable[outage_block] = 1'b1;
    $display("tb: ADC output restarted at %0.3f us", now_us());
    judge_outage(seen_down);

    wait_status(64'hF, 2.0 * US, status);
    judge_realign(status);
    $display("tb: STATUS %08x at %0.3f us after the outage", status, now_us());
  endtask

  // Reset of one domain in mid-traffic, then an access in the first cycle
  // after the reset ends. The reset comes from a hook on the domain's reset
  // request, or from stopping the PHY clock for link_stop.
  task automatic domain_reset_case();
    byte_queue_t response;
    bit          answered;
    realtime     outage;
    realtime     reset_end;
    int          reset_percent;
    string       domain;
    bit          link_side;
    bit          chain_side;

    domain     = reset_domain == "link_stop" ? "link" : reset_domain;
    if (!$value$plusargs("reset_at=%d", reset_percent))
      reset_percent = 40;
    link_side  = domain == "link" || domain == "osc";
    chain_side = domain == "proc" || domain == "ref" || domain == "osc";

    // With +reset_paused the link is paused from 20 % of the stream, so the
    // outbound buffer and FIFO are full when the reset comes
    if (reset_paused) begin
      wait_stream_fraction(20);
      send_pause(65535);
      exempt_from = host_tx.last_frame_end - LATENCY_LIMIT;
      exempt_to   = host_tx.last_frame_end + 1000.0 * US;
      $display("tb: PAUSE of 65535 quanta sent at %0.3f us", now_us());
      wait_stream_fraction(70);
    end else begin
      wait_stream_fraction(reset_percent);
    end
    outage = $realtime;
    // Records born within the latency bound before the reset may still be
    // inside the chain, so they are checked for order only
    if (chain_side) begin
      inexact_from[0] = reset_paused ? exempt_from : outage - LATENCY_LIMIT;
      inexact_from[1] = inexact_from[0];
    end
    if (domain == "proc")
      proc_outage_begin(outage);
    if (link_side) begin
      cut_from        = outage;
      cut_to          = outage + reset_us * US + 30.0 * US;
      running_restart = 1;
    end
    if (reset_domain == "link_stop")
      phy_running = 1'b0;
    else
      hold_domain(domain, 1'b1);
    $display("tb: %s reset at %0.3f us for %0.1f us", reset_domain, now_us(), reset_us);

    // A request during the reset, unless a pause would hold its response
    if (!reset_paused && domain == "proc") begin
      send_request("capture_status", next_sequence);
      take_response(RESPONSE_LIMIT, answered, response);
      if (answered)
        judge_operation_status("reset_refused", response, 3);
      else
        check("reset_refused", 0, "no response to a CAPTURE_STATUS read during the reset");
      if (answered)
        next_sequence = (next_sequence + 1) % 65536;
    end else if (!reset_paused && (domain == "rx" || link_side)) begin
      send_request("read_id", next_sequence);
      take_response(0.5 * reset_us * US, answered, response);
      judge_unanswered("reset_refused", answered);
    end
    wait ($realtime >= outage + reset_us * US);
    if (reset_domain == "link_stop")
      phy_running = 1'b1;
    else
      hold_domain(domain, 1'b0);
    if (reset_paused) begin
      send_pause(0);
      $display("tb: PAUSE of 0 quanta sent at %0.3f us", now_us());
    end

    // First access after the reset, timed from the reset itself. After an
    // osc_clk reset the link side waits for the PLL locks again.
    wait_reset_end(domain);
    if (domain == "osc")
      wait_reset_end("link");
    $display("tb: %s reset ended at %0.3f us", domain, now_us());
    reset_end = $realtime;
    case (domain)
      "ref": begin
        @(negedge ref_clk_p);
        sync_p = 1'b1;
        repeat (16)
          @(negedge ref_clk_p);
        sync_p = 1'b0;
        #(1.0 * US);
        execute("status", "response", response);
        judge_synchronized(read_value(response));
      end
      "rx": begin
        @(posedge rgmii_rxc);
        exchange("read_id", next_sequence, "read_id", (next_sequence + 1) % 65536,
                 "first_access_after_reset", RESPONSE_LIMIT, answered, response);
        if (answered)
          next_sequence = (next_sequence + 1) % 65536;
      end
      "proc": begin
        exchange("capture_status", next_sequence, "capture_status", (next_sequence + 1) % 65536,
                 "first_access_after_reset", RESPONSE_LIMIT, answered, response);
        if (answered) begin
          next_sequence = (next_sequence + 1) % 65536;
          $display("tb: CAPTURE_STATUS A %08x, B %08x after the reset", read_value(response, 0),
                   read_value(response, 1));
        end
      end
      default: begin
        exchange("hello", 0, "hello", 1, "first_access_after_reset", RESPONSE_LIMIT, answered,
                 response);
        next_sequence = 1;
      end
    endcase
    if (link_side)
      cut_to = $realtime;
    if (domain == "proc")
      proc_outage_end(reset_end);
  endtask

  // Sequence numbers, replay, a refused write and a bad FCS
  task automatic sequence_case();
    byte_queue_t     response;
    bit              answered;
    longint unsigned count_before;
    longint unsigned count_after;
    string           why;
    byte_queue_t     data;
    byte_queue_t     mask;
    bit              same;

    wait_stream_fraction(30);
    traffic_read();
    execute("read_requests", "response", response);
    count_before = read_value(response);

    exchange("read_id", (next_sequence + 5) % 65536, "rejected", next_sequence, "sequence_reject",
             RESPONSE_LIMIT, answered, response);
    $display("tb: wrong sequence number answered with status %0d",
             answered ? response[RESPONSE_STATUS] : -1);

    // The stored response comes back with status replayed
    send_request(last_name, last_sequence);
    take_response(RESPONSE_LIMIT, answered, response);
    judge_replay(answered, response, last_response);

    // A replay needs the tag of the stored response
    exchange(last_name, last_sequence, "rejected", next_sequence, "replay_needs_tag",
             RESPONSE_LIMIT, answered, response, host_tag ^ 16'h5A5A);

    execute("read_requests", "response", response);
    count_after = read_value(response);
    judge_request_count(count_before, count_after);

    // Only the shadow set may be written, so the records stay exact
    execute("active_write", "response", response);
    judge_operation_status("active_set_write", response, 2);

    send_request("read_id", next_sequence, 1);
    bad_frames_sent++;
    take_response(20.0 * US, answered, response);
    judge_unanswered("bad_fcs_ignored", answered);
  endtask

  // A link reset between two requests invalidates the stored response
  task automatic link_reset_case();
    byte_queue_t response;
    bit          answered;
    phy_running = 1'b0;
    #(3.0 * US);
    phy_running = 1'b1;
    $display("tb: PHY clock stopped for 3 us, restarted at %0.3f us", now_us());

    // Requests that reach the engine while it is in reset get no response
    answered = 0;
    for (int attempt = 0; attempt < 40 && !answered; attempt++) begin
      send_request(last_name, last_sequence);
      take_response(5.0 * US, answered, response);
    end
    judge_reset_reject(answered, response);
    exchange("hello", 0, "hello", 1, "reset_hello", 100.0 * US, answered, response);
    next_sequence = 1;

    // Counters are cleared at power-up only
    execute("counters", "response", response);
    judge_counters_kept(response, counters_before);
  endtask

  // Counters over the link, against the model and the identity
  byte_queue_t counters_before;

  // Compare the counter words of two counter responses, all but
  // REQUESTS_RECEIVED, which counts the requests in between
  function automatic bit same_counters(input byte_queue_t left, input byte_queue_t right);
    if (left.size() < RESPONSE_RESULTS + 92 || right.size() < RESPONSE_RESULTS + 92)
      return 0;
    for (int index = RESPONSE_RESULTS; index < RESPONSE_RESULTS + 92; index++)
      if (left[index] != right[index] && (index < RESPONSE_RESULTS + 80 || index >= RESPONSE_RESULTS + 84)) begin
        $display("tb: counter response byte %0d is %02x, was %02x", index - RESPONSE_RESULTS,
                 left[index], right[index]);
        return 0;
      end
    return 1;
  endfunction

  task automatic read_counters();
    byte_queue_t response;
    execute("counters", "response", response);
    check_counters(response);
    counters_before = response;
  endtask

  function automatic void check_counters(input byte_queue_t response);
    longint unsigned value [2][8];
    longint unsigned total;
    bit              equal;
    string           text;
    int              global_at;

    if (response.size() < RESPONSE_RESULTS + 92) begin
      check("counters_read", 0, "short counter response");
      return;
    end
    for (int block = 0; block < 2; block++) begin
      for (int index = 0; index < 8; index++)
        value[block][index] = field(response, RESPONSE_RESULTS + 4 + 36 * block + 4 * index, 4);
      text = "";
      for (int index = 0; index < 8; index++)
        text = {text, $sformatf(" %s %0d/%0d", counter_names[index], value[block][index],
                                model_counter[block][index])};
      $display("tb: block %s counters (module/model):%s", block ? "B" : "A", text);

      // RECORDS counts the records that the transmitter sent, so a record
      // lost in the outbound path is an output drop and not a record
      total = 0;
      for (int index = 1; index < 8; index++)
        total += value[block][index];
      check("counter_identity", ((value[block][0] - total) & 64'hFFFF_FFFF) == 0,
            $sformatf("block %0d: %0d triggers, %0d records, pile-ups and drops", block,
                      value[block][0], total));
      // A frame that a link reset cut off counts in DROPS_OUTPUT
      check("counter_records_sent", value[block][1] == received[block] + wire_lost[block],
            $sformatf("block %0d: RECORDS %0d, %0d records on the wire, %0d in a cut frame", block,
                      value[block][1], received[block], cut_records[block]));
      if (inexact_from[block] < 0.0)
        check("output_drops", value[block][7] + value[block][1] - received[block] - wire_lost[block]
              == missing[block],
              $sformatf("block %0d: DROPS_OUTPUT %0d, %0d records missing", block,
                        value[block][7], missing[block]));

      // Compare with the model where the case allows it. The model loses
      // nothing in the outbound path, so its records are the module's
      // records and output drops, and output_drops judges the drops.
      equal = 1;
      if (inexact_from[block] < 0.0)
        for (int index = 0; index < 7; index++)
          if (index == 1 ? value[block][1] + value[block][7] != model_counter[block][1]
                         : value[block][index] != model_counter[block][index])
            equal = 0;
      check("counters_model", equal, $sformatf("block %0d differs from the model", block));
    end

    if (run_case == "pause")
      judge_pause_drops(value[0][7] + value[1][7]);
    global_at = RESPONSE_RESULTS + 76;
    check("frames_sent", field(response, global_at, 4) == record_frames,
          $sformatf("FRAMES_SENT %0d, %0d record frames seen", field(response, global_at, 4),
                    record_frames));
    check("frames_bad", field(response, global_at + 8, 4) == bad_frames_sent,
          $sformatf("FRAMES_BAD %0d, %0d sent", field(response, global_at + 8, 4),
                    bad_frames_sent));
    check("pauses_received", field(response, global_at + 12, 4) == pauses_sent,
          $sformatf("PAUSES_RECEIVED %0d, %0d sent", field(response, global_at + 12, 4),
                    pauses_sent));
  endfunction

  // Count what never arrived
  function automatic void check_complete();
    for (int index = expected_next; index < expected.size(); index++)
      skip_expected(index);
    expected_next = expected.size();
    check("records_complete", missing[0] + missing[1] == 0 || run_case == "pause" || cut_from >= 0.0
          || drops_allowed(),
          $sformatf("%0d + %0d records missing", missing[0], missing[1]));
  endfunction

  task automatic finish_run();
    int passed;
    int failed;
    if (finished)
      return;
    finished = 1;
    check_pass["sample_clock"] = int'(clock_checks - clock_errors);
    check_fail["sample_clock"] = clock_errors;
    report_sample_width();
    check("tx_error", host_rx.error_symbols + probe_rx.error_symbols == 0,
          $sformatf("%0d symbols with TX_ER", host_rx.error_symbols + probe_rx.error_symbols));
    check("frame_gap", host_rx.short_gaps + probe_rx.short_gaps == 0,
          $sformatf("%0d gaps shorter than 12 bytes", host_rx.short_gaps + probe_rx.short_gaps));
    check("sdram_timing", sdram.violations == 0,
          $sformatf("%0d SDRAM timing violations", sdram.violations));
    report_latency();
    report_scores();
    $display("tb: %0d record frames, %0d + %0d records, %0d + %0d missing, %0d + %0d unchecked",
             record_frames, received[0], received[1], missing[0], missing[1], unchecked[0],
             unchecked[1]);
    if (adc_a.drift_low <= adc_a.drift_high)
      $display("tb: ADC drift A %0.0f to %0.0f ps, B %0.0f to %0.0f ps", adc_a.drift_low,
               adc_a.drift_high, adc_b.drift_low, adc_b.drift_high);
    passed = 0;
    failed = 0;
    foreach (check_pass[name]) begin
      if (check_fail[name] == 0) begin
        $display("CHECK %s PASS %0d", name, check_pass[name]);
        passed++;
      end else begin
        $display("CHECK %s FAIL %0d of %0d", name, check_fail[name],
                 check_pass[name] + check_fail[name]);
        failed++;
      end
    end
    $display("tb: %0d checks passed, %0d failed at %0.3f us", passed, failed, now_us());
    if (latency_handle != 0)
      $fclose(latency_handle);
    $finish;
  endtask

  initial begin
    real limit;
    if (!$value$plusargs("timeout_us=%f", limit))
      limit = 3000.0;
    #(limit * US);
    check("timeout", 0, $sformatf("the run did not end within %0.0f us", limit));
    finish_run();
  end

  initial begin
    wait (stream_tag >= 0);
    for (int percent = 20; percent <= 100; percent += 20) begin
      wait_stream_fraction(percent);
      $display("tb: stream %0d%% at %0.3f us, %0d records checked", percent, now_us(),
               received[0] + received[1]);
    end
  end

  initial begin
    realtime deadline;
    read_settings();
    load_stimulus();
    load_requests();
    if (latency_file != "")
      latency_handle = $fopen(latency_file, "w");

    // Planted faults that the checks must catch
    if (inject_record) begin
      int middle;
      middle = expected.size() / 2;
      expected[middle][100] = !expected[middle][100];
      $display("tb: injected a bit error into expected record %0d", middle);
    end
    if (inject_score) begin
      int quarter;
      quarter = expected.size() / 4;
      expected[quarter][SCORE_LSB] = !expected[quarter][SCORE_LSB];
      $display("tb: injected a bit error into the score of expected record %0d", quarter);
    end
    if (inject_counter) begin
      model_counter[0][0]++;
      $display("tb: injected a wrong model TRIGGERS count");
    end

    if (run_case == "checks")
      self_test();
    if (run_case == "unit_checks")
      unit_self_test();
    power_up();
    load_settings();
    if (unit_case())
      unit_early();
    wait_aligned();
    if (unit_case())
      unit_setup();
    start_stream();

    case (run_case)
      "pause":        pause_case();
      "reset":        reset_case();
      "domain_reset": domain_reset_case();
      default:
        if (unit_case())
          unit_steps();
        else
          sequence_case();
    endcase

    // Wait for the stream to end and its records to leave
    wait (local_time >= stream_last);
    deadline = $realtime + 120.0 * US;
    while (expected_next < expected.size() && $realtime < deadline)
      #(1.0 * US);
    check_complete();
    $display("tb: stream done at %0.3f us", now_us());

    read_counters();
    loss_finish();
    if (unit_case())
      unit_finish();
    if (run_case == "normal")
      link_reset_case();
    finish_run();
  end
