// Sync register testbench
`timescale 1ps / 1ps
module sync_registers_tb;

  logic ref_clk  = 1'b0;
  logic link_clk = 1'b0;
  logic ref_rst  = 1'b1;
  logic link_rst = 1'b1;
  logic sync_in  = 1'b0;

  always #5000 ref_clk = ~ref_clk;
  always #4000 link_clk = ~link_clk;

  int    passed = 0;
  int    failed = 0;
  string fault;

  // Each failure names its check, so that a planted fault can be matched to it
  task automatic check(input bit condition, input string name, input string what = "");
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s %s (t=%0t)", name, what, $time);
    end
  endtask

  // Time base, marker check and registers as in the top level
  logic        sync_level;
  logic [47:0] local_time;
  logic        zero_pulse, marker_pulse, invalid_pulse, pulse_open;
  logic [47:0] pulse_time, open_start;
  logic        command_valid, command_ready, command_resync;
  logic [23:0] command_period;
  logic [47:0] command_offset, command_marker_time;
  logic [47:0] offset;
  logic        unsynchronized;
  logic [31:0] marker_number;
  logic [47:0] marker_time;
  logic [3:0]  sync_status;
  logic [31:0] sync_errors;
  logic        resync_toggle;

  logic        reference_present = 1'b1;
  logic [15:0] losses_binary     = '0;
  logic [15:0] losses_gray;

  assign losses_gray = losses_binary ^ (losses_binary >> 1);

  logic        request = 1'b0;
  logic        write   = 1'b0;
  logic [23:0] address = '0;
  logic [31:0] wdata   = '0;
  logic        done;
  logic [31:0] rdata;
  logic [2:0]  status;

  IDDRX1F sync_cell (.D(sync_in), .SCLK(ref_clk), .RST(1'b0), .Q0(sync_level), .Q1());

  timebase time_base (
    .ref_clk       (ref_clk),
    .ref_rst       (ref_rst),
    .sync_level    (sync_level),
    .sample_phase  (offset[0]),
    .adc_clock     (),
    .local_time    (local_time),
    .zero_pulse    (zero_pulse),
    .marker_pulse  (marker_pulse),
    .invalid_pulse (invalid_pulse),
    .pulse_time    (pulse_time),
    .pulse_open    (pulse_open),
    .open_start    (open_start)
  );

  sync_check marker_check (.*);

  sync_registers dut (
    .link_clk              (link_clk),
    .link_rst              (link_rst),
    .request               (request),
    .write                 (write),
    .address               (address),
    .wdata                 (wdata),
    .done                  (done),
    .rdata                 (rdata),
    .status                (status),
    .reference_present     (reference_present),
    .reference_losses_gray (losses_gray),
    .ref_clk               (ref_clk),
    .ref_rst               (ref_rst),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_resync        (command_resync),
    .command_period        (command_period),
    .command_offset        (command_offset),
    .command_marker_time   (command_marker_time),
    .marker_number         (marker_number),
    .marker_time           (marker_time),
    .sync_status           (sync_status),
    .sync_errors           (sync_errors),
    .resync_toggle         (resync_toggle)
  );

  // One register access on the extension handshake
  int access_cycles;

  task automatic access(input bit is_write, input logic [23:0] where, input logic [31:0] value,
                        output logic [31:0] result, output logic [2:0] result_status);
    @(posedge link_clk);
    #1;
    request = 1'b1;
    write   = is_write;
    address = where;
    wdata   = value;
    @(posedge link_clk);
    #1 request = 1'b0;
    access_cycles = 1;
    while (!done) begin
      @(posedge link_clk);
      #1 access_cycles++;
      if (access_cycles > 2000)
        $fatal(1, "sync registers: no answer to %h", where);
    end
    result        = rdata;
    result_status = status;
  endtask

  logic [31:0] value;
  logic [2:0]  result;

  task automatic read_expect(input logic [23:0] where, input logic [31:0] expected,
                             input logic [2:0] expected_status, input string name);
    access(1'b0, where, 32'd0, value, result);
    check(result == expected_status && (result != 0 || value == expected), name,
          $sformatf("read %h: %h status %0d, expected %h status %0d", where, value, result,
                    expected, expected_status));
  endtask

  task automatic write_expect(input logic [23:0] where, input logic [31:0] data,
                              input logic [2:0] expected_status, input string name);
    access(1'b1, where, data, value, result);
    check(result == expected_status, name,
          $sformatf("write %h = %h: status %0d, expected %0d", where, data, result, expected_status));
  endtask

  // The four words of RESYNC, as a block write issues them. Returns the
  // status of the last word.
  task automatic resync(input logic [31:0] number, input logic [15:0] losses, input logic [47:0] global_value,
                        output logic [2:0] last_status);
    logic [2:0] word_status;
    access(1'b1, 24'h34, number, value, word_status);
    check(word_status == 0, "resync_words", "first word");
    access(1'b1, 24'h35, 32'(losses), value, word_status);
    check(word_status == 0, "resync_words", "second word");
    access(1'b1, 24'h36, 32'(global_value[47:32]), value, word_status);
    check(word_status == 0, "resync_words", "third word");
    access(1'b1, 24'h37, global_value[31:0], value, last_status);
  endtask

  // Sync pulses, driven from local time as in the time base bench
  task automatic pulse_at(input longint start, input int width);
    while (local_time != 48'(start - 1))
      @(negedge ref_clk);
    sync_in = 1'b1;
    repeat (width) @(negedge ref_clk);
    sync_in = 1'b0;
  endtask

  // Markers of one period from a zeroing pulse, as the backplane sends them
  localparam int PERIOD = 1000;

  longint zero_tick;
  bit     zero_pending = 1'b0;
  bit     markers_on = 1'b0;
  longint marker_shift = 0;

  task automatic start_markers(input longint first);
    zero_tick    = first;
    zero_pending = 1'b1;
    markers_on   = 1'b1;
  endtask

  initial
    forever begin
      @(negedge ref_clk);
      if (markers_on && zero_pending && !ref_rst && local_time == 48'(zero_tick - 1)) begin
        sync_in = 1'b1;
        repeat (16) @(negedge ref_clk);
        sync_in = 1'b0;
        zero_pending = 1'b0;
      end else if (markers_on && !zero_pending && !ref_rst) begin
        // Markers at every period after the last zeroing pulse
        if (offset != 0 && (local_time + 1 - offset - 48'(marker_shift)) % PERIOD == 0) begin
          sync_in = 1'b1;
          repeat (4) @(negedge ref_clk);
          sync_in = 1'b0;
        end
      end
    end

  // Release of the ref_clk reset, as after a reference loss
  task automatic reference_loss(input bit count_it);
    @(negedge ref_clk);
    reference_present = 1'b0;
    if (count_it)
      losses_binary++;
    ref_rst = 1'b1;
    repeat (50) @(negedge ref_clk);
    ref_rst = 1'b0;
    reference_present = 1'b1;
    repeat (20) @(negedge ref_clk);
  endtask

  logic [31:0] number;
  logic [47:0] time_high, time_low;
  logic [47:0] latched;
  logic [47:0] global_time;

  task automatic read_marker(output logic [31:0] read_number, output logic [47:0] read_time);
    logic [31:0] high, low;
    access(1'b0, 24'h30, 32'd0, read_number, result);
    check(result == 0, "marker_read", $sformatf("MARKER_NUMBER status %0d", result));
    access(1'b0, 24'h31, 32'd0, high, result);
    access(1'b0, 24'h32, 32'd0, low, result);
    read_time = {high[15:0], low};
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (fault != "")
      $display("sync registers: planted fault %s", fault);

    repeat (4) @(posedge link_clk);
    #1 link_rst = 1'b0;
    @(negedge ref_clk);
    ref_rst = 1'b0;
    repeat (30) @(posedge link_clk);

    $display("sync registers: period");
    read_expect(24'h38, 32'd100000, 0, "period_reset");
    write_expect(24'h38, 32'd15, 2, "period_range");
    write_expect(24'h38, 32'h01000000, 2, "period_range");
    write_expect(24'h38, 32'd16, 0, "period_lowest");
    read_expect(24'h38, 32'd16, 0, "period_lowest");
    write_expect(24'h38, 32'h00FFFFFF, 0, "period_highest");
    read_expect(24'h38, 32'h00FFFFFF, 0, "period_highest");
    write_expect(24'h38, 32'(PERIOD), 0, "period_write");
    read_expect(24'h38, 32'(PERIOD), 0, "period_write");
    write_expect(24'h30, 32'd1, 2, "read_only");
    read_expect(24'h35, 32'd0, 2, "write_only");
    read_expect(24'h3B, 32'd0, 2, "unknown_address");

    $display("sync registers: zeroing and markers");
    start_markers(2000);
    wait (local_time > 48'd2000 + 3 * PERIOD + 100);
    read_expect(24'h39, 32'h8, 0, "synchronized");
    read_expect(24'h3A, 32'd0, 0, "no_errors");

    $display("sync registers: misplaced marker");
    marker_shift = 2;
    wait (unsynchronized);
    marker_shift = 0;
    repeat (100) @(posedge link_clk);
    read_expect(24'h39, 32'hB, 0, "misplaced_status");
    read_expect(24'h3A, 32'd1, 0, "misplaced_count");

    // Take the reading from a marker on the period
    repeat (PERIOD + 100) @(posedge ref_clk);

    $display("sync registers: RESYNC accepted");
    read_marker(number, latched);
    check(number == marker_number && latched == marker_time, "marker_latch",
          $sformatf("number %0d time %h, check has %0d %h", number, latched, marker_number, marker_time));
    read_expect(24'h33, 32'd0, 0, "losses_read");
    global_time = 48'd12_000_000_000;
    resync(fault == "number" ? number + 1 : number, 16'd0, global_time, result);
    check(result == 0, "resync_accepted", $sformatf("status %0d", result));
    check(!unsynchronized && offset == latched - global_time, "resync_applied",
          $sformatf("flag %b offset %h, expected %h", unsynchronized, offset, latched - global_time));
    read_expect(24'h39, 32'h8, 0, "resync_status");

    // Later markers keep it synchronized, because the global time is a
    // multiple of the period
    repeat (3 * PERIOD) @(posedge ref_clk);
    check(!unsynchronized, "resync_kept");

    $display("sync registers: refused words");
    resync(number + 5, 16'd0, global_time, result);
    check(result == 2, "resync_wrong_number", $sformatf("status %0d", result));
    write_expect(24'h37, 32'd0, 2, "resync_order");
    write_expect(24'h34, number, 0, "resync_order");
    read_expect(24'h31, 32'd0, 2, "resync_order");
    write_expect(24'h35, 32'd0, 2, "resync_order");

    $display("sync registers: RESYNC straddling a reference loss");
    markers_on = 1'b0;
    wait (!unsynchronized);
    read_marker(number, latched);
    read_expect(24'h33, 32'(losses_binary), 0, "losses_read");
    if (fault != "straddle")
      reference_loss(1'b1);
    start_markers(local_time + 500);
    wait (local_time > zero_tick + 2 * PERIOD);
    repeat (200) @(posedge link_clk);
    read_expect(24'h33, 32'(losses_binary), 0, "losses_after_loss");
    resync(number, 16'(losses_binary) - 16'd1, global_time, result);
    check(result == 4, "resync_stale", $sformatf("old count: status %0d", result));

    // A count read after the loss does not make the old reading fresh
    resync(number, 16'(losses_binary), global_time, result);
    check(result == 4, "resync_stale", $sformatf("new count: status %0d", result));

    $display("sync registers: RESYNC while the reference is lost");
    read_marker(number, latched);
    @(negedge ref_clk);
    if (fault != "lost") begin
      reference_present = 1'b0;
      losses_binary++;
      ref_rst = 1'b1;
    end
    repeat (20) @(posedge link_clk);
    read_expect(24'h30, 32'd0, 3, "lost_marker_read");
    read_expect(24'h39, 32'd0, 3, "lost_status_read");
    resync(number, 16'(losses_binary), global_time, result);
    check(result == 3, "resync_lost", $sformatf("status %0d", result));
    read_expect(24'h33, 32'(losses_binary), 0, "losses_while_lost");

    $display("sync registers: link_clk reset keeps the period and the loss count");
    @(negedge link_clk);
    link_rst = 1'b1;
    repeat (5) @(negedge link_clk);
    link_rst = 1'b0;

    // An access in the first cycle after the reset, and one that needs
    // ref_clk, which is still in reset
    read_expect(24'h38, 32'(PERIOD), 0, "first_access_after_reset");
    read_expect(24'h30, 32'd0, 3, "first_access_after_reset");
    @(negedge ref_clk);
    ref_rst = 1'b0;
    reference_present = 1'b1;
    repeat (50) @(posedge link_clk);
    read_expect(24'h38, 32'(PERIOD), 0, "period_kept");
    read_expect(24'h33, 32'(losses_binary), 0, "losses_kept");
    read_expect(24'h31, 32'd0, 0, "latch_cleared");

    // The period reaches ref_clk again after its reset
    start_markers(local_time + 300);
    wait (local_time > zero_tick + 3 * PERIOD + 100);
    check(!unsynchronized, "period_resent");

    $display("sync registers: loss while RESYNC is carried out");
    read_marker(number, latched);
    fork
      resync(number, 16'(losses_binary), global_time, result);
      begin
        wait (dut.stage == dut.RESYNC_PUSH);
        ref_rst = 1'b1;
        reference_present = 1'b0;
      end
    join
    check(result == 3, "resync_in_flight", $sformatf("status %0d", result));

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #20ms;
    $display("sync registers: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
