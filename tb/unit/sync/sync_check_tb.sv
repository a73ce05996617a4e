// Sync check testbench
`timescale 1ps / 1ps
module sync_check_tb;

  localparam realtime PERIOD = 10000.0;
  localparam int      MAX_EPOCHS = 8;
  localparam int      MAX_ITEMS  = 512;

  logic ref_clk = 1'b0;
  logic ref_rst = 1'b1;
  logic sync_in = 1'b0;

  always #(PERIOD / 2) ref_clk = ~ref_clk;

  int passed = 0;
  int failed = 0;
  int shown  = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (shown < 20)
        $display("FAIL %s (t=%0t)", what, $time);
      shown++;
    end
  endtask

  // Module A and a second module B released one cycle later on the same
  // sync input, as two modules armed a cycle apart
  logic        ref_rst_late = 1'b1;
  logic [1:0]  module_rst;
  logic [1:0]  sync_level;
  logic [1:0][1:0] adc_clock;
  logic [1:0][47:0] local_time;
  logic [1:0]  zero_pulse, marker_pulse, invalid_pulse, pulse_open;
  logic [1:0][47:0] pulse_time, open_start;
  logic [1:0]  command_valid, command_ready, command_resync;
  logic [23:0] command_period;
  logic [47:0] command_offset, command_marker_time;
  logic [1:0][47:0] offset;
  logic [1:0]  unsynchronized;
  logic [1:0][31:0] marker_number;
  logic [1:0][47:0] marker_time;
  logic [1:0][3:0]  sync_status;
  logic [1:0][31:0] sync_errors;
  logic [1:0]  resync_toggle;

  // With +fault=arming module B leaves reset together with A, a bad input
  // for the check that B misses the marker at its release
  bit arming_fault = 1'b0;

  always @(posedge ref_clk)
    ref_rst_late <= ref_rst;

  assign module_rst = {arming_fault ? ref_rst : ref_rst_late, ref_rst};

  logic offer;
  logic offer_resync;

  assign command_valid  = {offer, offer};
  assign command_resync = {1'b0, offer_resync};

  for (genvar m = 0; m < 2; m++) begin : unit
    IDDRX1F sync_cell (.D(sync_in), .SCLK(ref_clk), .RST(1'b0), .Q0(sync_level[m]), .Q1());

    timebase time_base (
      .ref_clk       (ref_clk),
      .ref_rst       (module_rst[m]),
      .sync_level    (sync_level[m]),
      .sample_phase  (offset[m][0]),
      .adc_clock     (adc_clock[m]),
      .local_time    (local_time[m]),
      .zero_pulse    (zero_pulse[m]),
      .marker_pulse  (marker_pulse[m]),
      .invalid_pulse (invalid_pulse[m]),
      .pulse_time    (pulse_time[m]),
      .pulse_open    (pulse_open[m]),
      .open_start    (open_start[m])
    );

    sync_check marker_check (
      .ref_clk             (ref_clk),
      .ref_rst             (module_rst[m]),
      .local_time          (local_time[m]),
      .zero_pulse          (zero_pulse[m]),
      .marker_pulse        (marker_pulse[m]),
      .invalid_pulse       (invalid_pulse[m]),
      .pulse_time          (pulse_time[m]),
      .pulse_open          (pulse_open[m]),
      .open_start          (open_start[m]),
      .command_valid       (command_valid[m]),
      .command_ready       (command_ready[m]),
      .command_resync      (command_resync[m]),
      .command_period      (command_period),
      .command_offset      (command_offset),
      .command_marker_time (command_marker_time),
      .offset              (offset[m]),
      .unsynchronized      (unsynchronized[m]),
      .marker_number       (marker_number[m]),
      .marker_time         (marker_time[m]),
      .sync_status         (sync_status[m]),
      .sync_errors         (sync_errors[m]),
      .resync_toggle       (resync_toggle[m])
    );
  end

  // Stimulus and expected states of every epoch
  int          epochs = 0;
  int          reset_cycles [MAX_EPOCHS];
  int          epoch_ticks  [MAX_EPOCHS];
  int          pulse_count  [MAX_EPOCHS];
  int          pulse_start  [MAX_EPOCHS][MAX_ITEMS];
  int          pulse_width  [MAX_EPOCHS][MAX_ITEMS];
  int          command_count [MAX_EPOCHS];
  int          command_tick  [MAX_EPOCHS][MAX_ITEMS];
  logic [23:0] command_period_list [MAX_EPOCHS][MAX_ITEMS];
  logic        command_resync_list [MAX_EPOCHS][MAX_ITEMS];
  logic [47:0] command_offset_list [MAX_EPOCHS][MAX_ITEMS];
  logic [47:0] command_marker_list [MAX_EPOCHS][MAX_ITEMS];

  int          state_count [MAX_EPOCHS];
  int          state_tick  [MAX_EPOCHS][MAX_ITEMS];
  logic [47:0] state_offset [MAX_EPOCHS][MAX_ITEMS];
  logic        state_unsync [MAX_EPOCHS][MAX_ITEMS];
  logic [31:0] state_number [MAX_EPOCHS][MAX_ITEMS];
  logic [47:0] state_marker [MAX_EPOCHS][MAX_ITEMS];
  logic [3:0]  state_status [MAX_EPOCHS][MAX_ITEMS];
  logic [31:0] state_errors [MAX_EPOCHS][MAX_ITEMS];
  logic        state_toggle [MAX_EPOCHS][MAX_ITEMS];

  string vector_dir;

  task automatic load_stimulus();
    int    handle;
    string line;
    string word;
    int    epoch;
    int    a, b, c;
    logic [47:0] x, y;
    handle = $fopen({vector_dir, "/stimulus.txt"}, "r");
    if (handle == 0)
      $fatal(1, "sync: cannot open %s/stimulus.txt", vector_dir);
    epoch = -1;
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "EPOCH") begin
        epoch++;
        if ($sscanf(line, "EPOCH %d %d", reset_cycles[epoch], epoch_ticks[epoch]) != 2)
          $fatal(1, "sync: bad line %s", line);
        pulse_count[epoch]   = 0;
        command_count[epoch] = 0;
      end else if (word == "PULSE") begin
        if ($sscanf(line, "PULSE %d %d", a, b) != 2)
          $fatal(1, "sync: bad line %s", line);
        pulse_start[epoch][pulse_count[epoch]] = a;
        pulse_width[epoch][pulse_count[epoch]] = b;
        pulse_count[epoch]++;
      end else if (word == "COMMAND") begin
        if ($sscanf(line, "COMMAND %d %h %d %h %h", a, b, c, x, y) != 5)
          $fatal(1, "sync: bad line %s", line);
        command_tick[epoch][command_count[epoch]]        = a;
        command_period_list[epoch][command_count[epoch]] = 24'(b);
        command_resync_list[epoch][command_count[epoch]] = c[0];
        command_offset_list[epoch][command_count[epoch]] = x;
        command_marker_list[epoch][command_count[epoch]] = y;
        command_count[epoch]++;
      end else if (word == "END") begin
        epochs = epoch + 1;
      end else
        $fatal(1, "sync: bad line %s", line);
    end
    $fclose(handle);
    if (epochs == 0)
      $fatal(1, "sync: stimulus has no END line");
  endtask

  task automatic load_expected();
    int    handle;
    string line;
    string word;
    int    epoch;
    int    tick, unsync, toggle;
    logic [47:0] offset_value, marker_value;
    logic [31:0] number_value, errors_value;
    logic [3:0]  status_value;
    bit    ended;
    handle = $fopen({vector_dir, "/expected.txt"}, "r");
    if (handle == 0)
      $fatal(1, "sync: cannot open %s/expected.txt", vector_dir);
    epoch = -1;
    ended = 1'b0;
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 0) == "#")
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "EPOCH") begin
        epoch++;
        state_count[epoch] = 0;
      end else if (word == "STATE") begin
        if ($sscanf(line, "STATE %d %h %d %h %h %h %h %d", tick, offset_value, unsync, number_value,
                    marker_value, status_value, errors_value, toggle) != 8)
          $fatal(1, "sync: bad line %s", line);
        state_tick[epoch][state_count[epoch]]   = tick;
        state_offset[epoch][state_count[epoch]] = offset_value;
        state_unsync[epoch][state_count[epoch]] = unsync[0];
        state_number[epoch][state_count[epoch]] = number_value;
        state_marker[epoch][state_count[epoch]] = marker_value;
        state_status[epoch][state_count[epoch]] = status_value;
        state_errors[epoch][state_count[epoch]] = errors_value;
        state_toggle[epoch][state_count[epoch]] = toggle[0];
        state_count[epoch]++;
      end else if (word == "END") begin
        ended = 1'b1;
      end else
        $fatal(1, "sync: bad line %s", line);
    end
    $fclose(handle);
    if (!ended || epoch + 1 != epochs)
      $fatal(1, "sync: expected states do not match the %0d epochs of the stimulus", epochs);
  endtask

  function automatic bit level_at(input int epoch, input int tick);
    for (int p = 0; p < pulse_count[epoch]; p++)
      if (tick >= pulse_start[epoch][p] && tick < pulse_start[epoch][p] + pulse_width[epoch][p])
        return 1'b1;
    return 1'b0;
  endfunction

  // Run one epoch. Cycle k is the cycle in which local time is k, and
  // negative in the reset. The sync input for tick k + 1 is set in cycle k,
  // so that the edge that makes local time k + 1 samples it.
  int pulses_seen;
  int mismatches_b;

  task automatic run_epoch(input int epoch);
    int  next_command;
    int  next_state;
    int  cycle;
    bit  b_compare;
    bit  resynced;
    next_command = 0;
    resynced     = 1'b0;
    next_state   = 0;
    @(negedge ref_clk);
    ref_rst = 1'b1;
    offer   = 1'b0;
    for (cycle = -reset_cycles[epoch]; cycle < epoch_ticks[epoch]; cycle++) begin
      sync_in = level_at(epoch, cycle + 1);
      if (cycle == 0)
        ref_rst = 1'b0;

      if (cycle >= 0) begin
        // Offer the next command and drop it once taken
        offer = next_command < command_count[epoch] && command_tick[epoch][next_command] <= cycle;
        if (offer) begin
          offer_resync        = command_resync_list[epoch][next_command];
          command_period      = command_period_list[epoch][next_command];
          command_offset      = command_offset_list[epoch][next_command];
          command_marker_time = command_marker_list[epoch][next_command];
        end

        // Compare with the model state of this tick
        check(local_time[0] == 48'(cycle), $sformatf("local time %0d in epoch %0d", cycle, epoch));
        while (next_state + 1 < state_count[epoch] && state_tick[epoch][next_state + 1] <= cycle)
          next_state++;
        check(offset[0] == state_offset[epoch][next_state] &&
              unsynchronized[0] == state_unsync[epoch][next_state],
              $sformatf("offset %h flag %b at tick %0d of epoch %0d, model %h %b", offset[0],
                        unsynchronized[0], cycle, epoch, state_offset[epoch][next_state],
                        state_unsync[epoch][next_state]));
        check(marker_number[0] == state_number[epoch][next_state] &&
              marker_time[0] == state_marker[epoch][next_state],
              $sformatf("marker %0d at %h, tick %0d of epoch %0d, model %0d at %h", marker_number[0],
                        marker_time[0], cycle, epoch, state_number[epoch][next_state],
                        state_marker[epoch][next_state]));
        check(sync_status[0] == state_status[epoch][next_state] &&
              sync_errors[0] == state_errors[epoch][next_state] &&
              resync_toggle[0] == state_toggle[epoch][next_state],
              $sformatf("status %h errors %0d toggle %b at tick %0d of epoch %0d, model %h %0d %b",
                        sync_status[0], sync_errors[0], resync_toggle[0], cycle, epoch,
                        state_status[epoch][next_state], state_errors[epoch][next_state],
                        state_toggle[epoch][next_state]));

        // Module B agrees with A wherever no global time has been written
        b_compare = cycle > 0 && !resynced;
        if (b_compare) begin
          check(unsynchronized[1] == unsynchronized[0], $sformatf("flag of B at tick %0d", cycle));
          if (!unsynchronized[0])
            check(local_time[1] - offset[1] == local_time[0] - offset[0],
                  $sformatf("timestamp of B at tick %0d of epoch %0d", cycle, epoch));
        end

        if (offer && command_ready[0]) begin
          resynced |= offer_resync;
          next_command++;
        end
      end
      @(negedge ref_clk);
    end
    offer = 1'b0;
    check(next_command == command_count[epoch], $sformatf("every command taken in epoch %0d", epoch));
    check(next_state == state_count[epoch] - 1, $sformatf("every model state reached in epoch %0d", epoch));
  endtask

  initial begin
    arming_fault = $test$plusargs("fault=arming");
    if (!$value$plusargs("vectors=%s", vector_dir))
      $fatal(1, "sync: give +vectors=<directory>");
    load_stimulus();
    load_expected();
    offer = 1'b0;
    offer_resync = 1'b0;
    command_period = '0;
    command_offset = '0;
    command_marker_time = '0;
    repeat (3) @(negedge ref_clk);
    for (int epoch = 0; epoch < epochs; epoch++) begin
      $display("sync: epoch %0d, %0d pulses, %0d commands, %0d model states", epoch,
               pulse_count[epoch], command_count[epoch], state_count[epoch]);
      run_epoch(epoch);

      // Armed a cycle apart around a marker, only A counts it, and both
      // zero on the same pulse
      if (epoch == 0)
        check(marker_number[1] + 1 == marker_number[0], "module B missed the marker at its release");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
