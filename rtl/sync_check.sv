// Sync marker check and resynchronization
module sync_check #(
  parameter logic [23:0] PERIOD_RESET = 24'd100000
) (
  input  logic        ref_clk,
  input  logic        ref_rst,
  input  logic [47:0] local_time,

  // Pulses classified by the time base
  input  logic        zero_pulse,
  input  logic        marker_pulse,
  input  logic        invalid_pulse,
  input  logic [47:0] pulse_time,
  input  logic        pulse_open,

  // Period and global-time writes from link_clk
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_resync,
  input  logic [23:0] command_period,
  input  logic [47:0] command_offset,
  input  logic [47:0] command_marker_time,

  output logic [47:0] offset,
  output logic        unsynchronized,
  output logic [31:0] marker_number,
  output logic [47:0] marker_time,
  output logic [3:0]  sync_status,
  output logic [31:0] sync_errors,
  output logic        resync_toggle
);

  // A pulse that started by the end of the window may still be high this
  // many ticks after the expected marker, because its width saturates at 31
  localparam logic [47:0] OPEN_LIMIT = 48'd36;

  logic [23:0] period;
  logic [47:0] expected;
  logic        catching_up;
  logic        misplaced_seen;
  logic        missing_seen;
  logic        zero_seen;

  logic        checking;
  logic        resync_now;
  logic [47:0] since_expected;
  logic        pulse_in_window;
  logic        good_marker;
  logic        misplaced;
  logic        overdue;
  logic        missing;

  // Take commands in any cycle without a zeroing pulse, so that a RESYNC
  // meeting one is carried out after it
  assign command_ready = !zero_pulse;
  assign resync_now    = command_valid && command_ready && command_resync;

  // Place pulses against the window of the expected marker
  assign since_expected  = local_time - expected;
  assign pulse_in_window = pulse_time - expected + 48'd1 < 48'd3;

  // Judge markers while synchronized, outside a zeroing or RESYNC cycle
  assign checking    = !unsynchronized && !catching_up && !zero_pulse && !resync_now;
  assign good_marker = checking && marker_pulse && pulse_in_window;
  assign misplaced   = checking && marker_pulse && !pulse_in_window;

  // A marker is missing when no pulse has started within two ticks after the
  // expected one. Starts are known two cycles late, and a pulse still high
  // then is classified first.
  assign overdue     = checking && !since_expected[47] && since_expected >= 48'd4 &&
                       !marker_pulse && !(pulse_open && since_expected < OPEN_LIMIT);
  assign missing     = overdue || (checking && invalid_pulse && pulse_in_window);

  // Number every marker and keep its start
  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      marker_number <= '0;
      marker_time   <= '0;
    end else if (marker_pulse) begin
      marker_number <= marker_number + 1'b1;
      marker_time   <= pulse_time;
    end

  // Count errors, at most two in one cycle
  always_ff @(posedge ref_clk)
    if (ref_rst)
      sync_errors <= '0;
    else
      sync_errors <= sync_errors + 32'(invalid_pulse) + 32'(misplaced) + 32'(missing);

  // Offset, flag and expected marker
  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      period         <= PERIOD_RESET;
      offset         <= '0;
      unsynchronized <= 1'b1;
      expected       <= '0;
      catching_up    <= 1'b0;
      misplaced_seen <= 1'b0;
      missing_seen   <= 1'b0;
      zero_seen      <= 1'b0;
      resync_toggle  <= 1'b0;
    end else begin
      if (command_valid && command_ready)
        period <= command_period;

      if (zero_pulse) begin
        offset         <= pulse_time;
        unsynchronized <= 1'b0;
        expected       <= pulse_time + 48'(period);
        catching_up    <= 1'b1;
        misplaced_seen <= 1'b0;
        missing_seen   <= 1'b0;
        zero_seen      <= 1'b1;
      end else if (resync_now) begin
        offset         <= command_offset;
        unsynchronized <= 1'b0;
        expected       <= command_marker_time + 48'(command_period);
        catching_up    <= 1'b1;
        misplaced_seen <= 1'b0;
        missing_seen   <= 1'b0;
        resync_toggle  <= !resync_toggle;

      // Step over windows that began before checking could see them
      end else if (catching_up) begin
        if (!since_expected[47] && since_expected >= 48'd2)
          expected <= expected + 48'(period);
        else
          catching_up <= 1'b0;
      end else begin
        if (good_marker)
          expected <= expected + 48'(period);
        if (misplaced || missing)
          unsynchronized <= 1'b1;
        if (misplaced)
          misplaced_seen <= 1'b1;
        if (missing)
          missing_seen <= 1'b1;
      end
    end

  assign sync_status = {zero_seen, missing_seen, misplaced_seen, unsynchronized};

endmodule
