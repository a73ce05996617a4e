  // Directed cases of the protocol model and random traffic

  task automatic set_pause(input int quanta);
    @(posedge link_clk);
    pause_load   <= 1'b1;
    pause_quanta <= 16'(quanta);
    @(posedge link_clk);
    pause_load <= 1'b0;
  endtask

  // Both domains reset, the part initialized and the ring up
  task automatic restart();
    int cycles;
    ref_running = 1'b1;
    link_rst <= 1'b1;
    ref_rst  <= 1'b1;
    repeat (10) @(posedge link_clk);
    clear_scoreboard();
    ring_frame_limit <= 24'hFFFFFF;
    @(posedge ref_clk);
    ref_rst <= 1'b0;
    @(posedge link_clk);
    link_rst <= 1'b0;
    cycles = 0;
    while (!ring.outbound.ring_up && cycles < 20000) begin
      @(posedge link_clk);
      cycles++;
    end
    check("ring up after reset", ring.outbound.ring_up, "the ring did not come up");
  endtask

  task automatic reference_lost();
    ref_rst <= 1'b1;
    @(posedge ref_clk);
    ref_running   = 1'b0;
    loss_happened = 1'b1;
  endtask

  task automatic reference_returns();
    ref_running = 1'b1;
    @(posedge ref_clk);
    ref_rst <= 1'b0;
  endtask

  // Wait until the source has handed over its frames
  task automatic wait_taken();
    int cycles;
    cycles = 0;
    while (record_queue.size() != 0 && cycles < 2000000) begin
      @(posedge link_clk);
      cycles++;
    end
    repeat (40) @(posedge link_clk);
  endtask

  task automatic next_frame(output received_t entry, output bit found);
    int cycles;
    cycles = 0;
    while (received_frames.size() == 0 && cycles < 100000) begin
      @(posedge link_clk);
      cycles++;
    end
    found = received_frames.size() != 0;
    if (found)
      entry = received_frames.pop_front();
  endtask

  // Run the steps of one case file, waiting delay cycles at its sweep
  task automatic run_steps(input string path, input int delay, output int sweep_first,
                           output int sweep_last);
    int        fd;
    string     line;
    string     word;
    int        value;
    int        second;
    received_t entry;
    bit        found;
    sweep_first = -1;
    sweep_last  = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check("case file", 1'b0, $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      // Drop comments and blank lines
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      if ($sscanf(line, "%s", word) != 1)
        continue;
      if (word == "source" || word == "check") begin
      end else if (word == "config") begin
        if ($sscanf(line, "config ring_frames=%d", value) == 1)
          ring_frame_limit <= 24'(value);
      end else if (word == "pause") begin
        set_pause(16'hFFFF);
        repeat (4) @(posedge link_clk);
      end else if (word == "resume") begin
        set_pause(0);
      end else if (word == "trigger") begin
        if ($sscanf(line, "trigger count=%d", value) != 1)
          value = 1;
        for (int i = 0; i < value; i++)
          send_records(1, 0);
        wait_taken();
      end else if (word == "send") begin
        send_response();
      end else if (word == "reference") begin
        if (line.substr(10, 13) == "lost")
          reference_lost();
        else
          reference_returns();
      end else if (word == "sweep") begin
        void'($sscanf(line, "sweep cycles=%d..%d", sweep_first, sweep_last));
        repeat (delay) @(posedge link_clk);
      end else if (word == "lose_frame") begin
        // The next record frame not yet looked at is lost on the wire
        found = 1'b0;
        foreach (received_frames[i])
          if (!found && received_frames[i].kind == 8'h01) begin
            for (int b = 0; b < 2; b++) begin
              received[b] -= received_frames[i].blocks[b];
              lost[b]     += received_frames[i].blocks[b];
            end
            received_frames.delete(i);
            found = 1'b1;
          end
        if (!found)
          lose_next++;
      end else if (word == "expect") begin
        if ($sscanf(line, "expect frame record=%d count=%d", value, second) == 2) begin
          next_frame(entry, found);
          check("expect frame", found && entry.kind == 8'h01 && entry.first == value &&
                entry.running == second,
                found ? $sformatf("%s: frame of type %0d with record %0d and count %0d, expected record %0d count %0d",
                                  path, entry.kind, entry.first, entry.running, value, second)
                      : $sformatf("%s: no frame, expected record %0d", path, value));
        end else if (line.substr(0, 14) == "expect response") begin
          next_frame(entry, found);
          check("expect response", found && entry.kind == 8'h10,
                $sformatf("%s: frame of type %0d instead of a response", path, found ? entry.kind : -1));
        end else if ($sscanf(line, "expect drops value=%d", value) == 1) begin
          for (int i = 0; i < 3000 && dropped[0] < value; i++)
            @(posedge link_clk);
          repeat (20) @(posedge link_clk);
          check("expect drops", dropped[0] == value,
                $sformatf("%s: %0d drops, expected %0d", path, dropped[0], value));
        end else if (line.substr(0, 13) == "expect balance") begin
          wait_quiet(200000);
          check_balance(path);
        end else
          check("case step", 1'b0, $sformatf("%s: unknown step %s", path, line));
      end else
        check("case step", 1'b0, $sformatf("%s: unknown step %s", path, line));
    end
    $fclose(fd);
  endtask

  // Run a case once, or once for every delay of its sweep
  task automatic run_case(input string path);
    int first;
    int last;
    int delay;
    int failed_before;
    failed_before = failed;
    restart();
    run_steps(path, 0, first, last);
    if (first >= 0)
      for (delay = first; delay <= last; delay++) begin
        restart();
        run_steps(path, delay, first, last);
      end
    $display("ring: case %s: %s%s", path, failed == failed_before ? "passed" : "FAILED",
             first >= 0 ? $sformatf(" for delays %0d to %0d", first, last) : "");
  endtask

  // Random frames, snapshots, responses, pauses and reference losses
  task automatic stress(input int rounds, input int seed);
    int value;
    int rng;
    rng = seed;
    restart();
    ring_frame_limit <= 24'(40);
    for (int round = 0; round < rounds; round++) begin
      value = $urandom(rng) % 100;
      rng   = rng * 1103515245 + 12345;
      if (value < 60)
        send_records(1 + $urandom(rng + 1) % 61, 2);
      else if (value < 68)
        send_snapshot(bit'($urandom(rng + 2) % 2));
      else if (value < 74)
        send_response();
      else if (value < 82) begin
        set_pause(100 + $urandom(rng + 3) % 400);
      end else if (value < 86) begin
        set_pause(0);
      end else if (value < 88 && ring_holds_frames) begin
        reference_lost();
        repeat ($urandom(rng + 4) % 40) @(posedge link_clk);
        reference_returns();
      end
      repeat ($urandom(rng + 5) % 300) @(posedge link_clk);
    end
    set_pause(0);
    wait_quiet(2000000);
    check_balance("stress");
    $display("ring: stress: %0d + %0d records produced, %0d + %0d received, %0d + %0d dropped, %0d snapshots received, %0d discarded",
             produced[0], produced[1], received[0], received[1], dropped[0], dropped[1],
             snapshots_received, snapshots_discarded);
  endtask

  // Long pause with a loaded ring, then the drain
  task automatic pause_and_drain();
    int      stored_peak;
    realtime drain_start;
    longint  drain_bytes;
    restart();
    set_pause(16'hFFFF);
    for (int i = 0; i < 150; i++)
      send_records(1 + i % 61, 2);
    send_snapshot(1'b0);
    wait_taken();
    stored_peak = ring_frames;
    check("frames held while paused", stored_peak == 150,
          $sformatf("%0d frames in the ring, %0d + %0d records dropped, %0d frames received, paused %0d",
                    stored_peak, dropped[0], dropped[1], received_frames.size(), paused));
    check("status bit ring holds frames", ring_holds_frames, "not set with frames in the ring");
    send_response();
    set_pause(0);
    drain_start = $realtime;
    drain_bytes = wire_bytes;
    while (ring_holds_frames)
      @(posedge link_clk);
    $display("ring: %0d frames drained in %0.1f us, %0.1f %% of the link", stored_peak,
             ($realtime - drain_start) / 1.0e6,
             100.0 * (wire_bytes - drain_bytes) * 8.0e3 / ($realtime - drain_start));
    for (int i = 0; i < 20; i++)
      send_records(5, 2);
    wait_quiet(2000000);
    check_balance("pause and drain");
    check("no drops in a drain", dropped[0] + dropped[1] == 0,
          $sformatf("%0d + %0d drops", dropped[0], dropped[1]));

    // A full ring turns frames into drops
    ring_frame_limit <= 24'(8);
    set_pause(16'hFFFF);
    for (int i = 0; i < 12; i++)
      send_records(3, 0);
    wait_taken();
    check("full ring drops", dropped[0] == 12, $sformatf("%0d drops, expected 4 frames of 3", dropped[0]));
    set_pause(0);
    wait_quiet(2000000);
    check_balance("full ring");

    // A reference loss empties a loaded ring into the drops
    ring_frame_limit <= 24'hFFFFFF;
    set_pause(16'hFFFF);
    for (int i = 0; i < 30; i++)
      send_records(2, 2);
    wait_taken();
    reference_lost();
    repeat (200) @(posedge link_clk);
    reference_returns();
    set_pause(0);
    for (int i = 0; i < 5; i++)
      send_records(2, 1);
    wait_quiet(2000000);
    check_balance("reference loss");
  endtask

  string case_list;
  string cases [$];

  initial begin
    string path;
    int    start;
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    $display("ring: fault %0d", fault);

    $display("ring: pause, drain, full ring and reference loss");
    pause_and_drain();

    // Cases of the outbound path model, separated by commas
    start = 0;
    for (int i = 0; i <= case_list.len(); i++)
      if (i == case_list.len() || case_list[i] == ",") begin
        if (i > start)
          cases.push_back(case_list.substr(start, i - 1));
        start = i + 1;
      end
    foreach (cases[i])
      run_case(cases[i]);

    $display("ring: random traffic");
    stress(fault == 0 ? 3000 : 100, 17);

    check("sdram timing", part.violations == 0, $sformatf("%0d timing violations", part.violations));
    $display("ring: %0d writes, %0d reads, %0d refreshes in the SDRAM model", part.writes, part.reads,
             part.refreshes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1.0e12);
    $display("FAIL: time-out: the bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
