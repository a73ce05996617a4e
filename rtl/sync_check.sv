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
  input  logic [47:0] open_start,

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
  logic        start_in_window;
  logic        since_at_least_1;
  logic        since_at_least_3;
  logic        since_below_35;
  logic        expected_moved;
  logic        good_marker;
  logic        misplaced;
  logic        overdue;
  logic        missing;

  // Take commands in any cycle without a zeroing pulse, so that a RESYNC
  // meeting one is carried out after it
  assign command_ready = !zero_pulse;
  assign resync_now    = command_valid && command_ready && command_resync;

  // Compare with the expected marker one cycle ahead, to keep the 48-bit
  // subtractions off the decision. This is exact for the window, because a
  // pulse start is known at least one cycle before its class and the
  // expected marker does not move between two classifications. The distance
  // to the expected marker is one cycle old, so every decision on it waits
  // for a cycle in which the expected marker did not move.
  assign since_expected = local_time - expected;

  always_ff @(posedge ref_clk) begin
    start_in_window  <= open_start - expected + 48'd1 < 48'd3;
    since_at_least_1 <= !since_expected[47] && since_expected >= 48'd1;
    since_at_least_3 <= !since_expected[47] && since_expected >= 48'd3;
    since_below_35   <= since_expected[47] || since_expected < OPEN_LIMIT - 48'd1;
  end

  // Judge markers while synchronized, outside a zeroing or RESYNC cycle
  assign checking    = !unsynchronized && !catching_up && !zero_pulse && !resync_now;
  assign good_marker = checking && marker_pulse && start_in_window;
  assign misplaced   = checking && marker_pulse && !start_in_window;

  // A marker is missing when no pulse has started within two ticks after the
  // expected one. Starts are known two cycles late, and a pulse still high
  // then is classified first.
  assign overdue     = checking && !expected_moved && since_at_least_3 &&
                       !marker_pulse && !(pulse_open && since_below_35);
  assign missing     = overdue || (checking && invalid_pulse && start_in_window);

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
      expected_moved <= 1'b0;
      misplaced_seen <= 1'b0;
      missing_seen   <= 1'b0;
      zero_seen      <= 1'b0;
      resync_toggle  <= 1'b0;
    end else begin
      expected_moved <= 1'b0;
      if (command_valid && command_ready)
        period <= command_period;

      if (zero_pulse) begin
        offset         <= pulse_time;
        unsynchronized <= 1'b0;
        expected       <= pulse_time + 48'(period);
        expected_moved <= 1'b1;
        catching_up    <= 1'b1;
        misplaced_seen <= 1'b0;
        missing_seen   <= 1'b0;
        zero_seen      <= 1'b1;
      end else if (resync_now) begin
        offset         <= command_offset;
        unsynchronized <= 1'b0;
        expected       <= command_marker_time + 48'(command_period);
        expected_moved <= 1'b1;
        catching_up    <= 1'b1;
        misplaced_seen <= 1'b0;
        missing_seen   <= 1'b0;
        resync_toggle  <= !resync_toggle;

      // Step over windows that began before checking could see them, one
      // period in every second cycle
      end else if (catching_up && !expected_moved) begin
        if (since_at_least_1) begin
          expected       <= expected + 48'(period);
          expected_moved <= 1'b1;
        end else begin
          catching_up <= 1'b0;
        end
      end else if (!catching_up) begin
        if (good_marker) begin
          expected       <= expected + 48'(period);
          expected_moved <= 1'b1;
        end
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
