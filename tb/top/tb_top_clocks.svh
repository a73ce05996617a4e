// Clock monitor case

  // Frequencies of the monitored clocks in CLOCKS order, in MHz. The
  // oscillator runs at about 62 MHz (64 cycles in about 1 us).
  real clock_mhz [6] = '{100.0, 125.0, 125.0 * (1.0 + 50.0e-6), 125.0 * (1.0 - 70.0e-6),
                         300.0, 300.0};
  localparam real OSC_MHZ_NOMINAL = 62.0;
  localparam real COUNT_WINDOW    = 16384.0;

  // Counts follow the clock ratios within 0.5 % and the nominal oscillator
  // within 10 %
  function automatic bit clock_counts_plausible(input longint unsigned counts [6],
                                                output string why);
    real nominal;
    real ratio;
    bit  ok;
    ok  = counts[0] > 0;
    why = "";
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      nominal = clock_mhz[index] * COUNT_WINDOW / OSC_MHZ_NOMINAL / 8.0;
      ratio   = counts[0] > 0 ? real'(counts[index]) / real'(counts[0]) : 0.0;
      if (real'(counts[index]) < 0.9 * nominal || real'(counts[index]) > 1.1 * nominal
          || ratio < 0.995 * clock_mhz[index] / 100.0 || ratio > 1.005 * clock_mhz[index] / 100.0)
        ok = 0;
      why = {why, $sformatf(" %0d (nominal %0.0f)", counts[index], nominal)};
    end
    return ok;
  endfunction

  task automatic read_clocks(input string label, output longint unsigned present,
                             output longint unsigned losses);
    byte_queue_t     response;
    bit              ok;
    longint unsigned counts [6];
    string           why;
    operations_clear();
    operation_block_read(CLOCKS_ADDRESS, 8);
    transact("clock monitor", response, ok);
    ok &= result_status(response, 0) == 0;
    present = result_word(response, 0, 0);
    losses  = result_word(response, 0, 7);
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++)
      counts[index] = result_word(response, 0, index + 1);
    check("clocks_present", ok && present == 'h3F,
          $sformatf("%s: CLOCKS %02x, status %0d", label, present, result_status(response, 0)));
    ok &= clock_counts_plausible(counts, why);
    check("clock_count", ok, {label, ": CLOCK_COUNT", why});
    $display("tb: %s: CLOCKS %02x, CLOCK_COUNT%s, CLOCK_LOSSES %0d", label, present, why, losses);
  endtask

  // The PHY clock stops in mid-traffic, so link_clk is lost and comes back
  task automatic clock_case();
    longint unsigned present;
    longint unsigned losses_before;
    longint unsigned losses_after;
    byte_queue_t     response;
    bit              answered;
    realtime         stop;

    wait_stream_fraction(20);
    read_clocks("before", present, losses_before);

    wait_stream_fraction(40);
    stop            = $realtime;
    exempt_from     = stop - LATENCY_LIMIT;
    exempt_to       = stop + 200.0 * US;
    cut_from        = stop;
    cut_to          = stop + 300.0 * US;
    running_restart = 1;
    phy_running     = 1'b0;
    #(10.0 * US);
    phy_running = 1'b1;
    $display("tb: PHY clock stopped for 10 us, restarted at %0.3f us", now_us());

    // The link answers again once link_clk counts as present, and expects 0
    answered = 0;
    for (int attempt = 0; attempt < 60 && !answered; attempt++) begin
      send_request("hello", 0);
      take_response(5.0 * US, answered, response);
    end
    check("link_back", answered && response.size() > RESPONSE_STATUS
          && response[RESPONSE_STATUS] == 8'd0 && field(response, RESPONSE_EXPECTED, 2) == 1,
          answered ? $sformatf("status %0d, expected number %0d", response[RESPONSE_STATUS],
                               field(response, RESPONSE_EXPECTED, 2))
          : "no response within 300 us of the restart");
    $display("tb: link answered again %0.1f us after the PHY clock stopped", ($realtime - stop) / US);
    next_sequence = 1;
    cut_to        = $realtime;

    // Count again once two windows of 16,384 oscillator cycles (about
    // 264 us each) have passed since the restart, in case the counts are
    // taken over whole windows
    #(stop + 10.0 * US + 600.0 * US - $realtime);
    read_clocks("after", present, losses_after);
    check("clock_losses", losses_after == losses_before + 1,
          $sformatf("CLOCK_LOSSES went from %0d to %0d over one PHY clock stop", losses_before,
                    losses_after));
  endtask
