// Settings copy across clocks
module link_config_copy #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int               SLICES      = 1
) (
  input  logic             source_clk,
  input  logic             source_hold,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_send,
  output logic             source_pending,
  output logic             source_started,
  output logic             source_acked,

  input  logic             dest_clk,
  input  logic             dest_rst,
  input  logic             dest_hold,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_update
);

  logic request;
  logic wanted;
  logic ack_meta;
  logic ack_seen;
  logic ack;
  logic request_meta;
  logic request_seen;

  // Start a copy when asked, and once more after every hold, so the
  // destination always ends with the current set
  assign source_started = !request && !ack_seen && (wanted || source_send);
  assign source_acked   = request && ack_seen;
  assign source_pending = request;

  always_ff @(posedge source_clk or posedge source_hold)
    if (source_hold) begin
      request  <= 1'b0;
      wanted   <= 1'b1;
      ack_meta <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_meta <= ack;
      ack_seen <= ack_meta;
      if (source_started) begin
        request <= 1'b1;
        wanted  <= 1'b0;
      end else begin
        if (source_send)
          wanted <= 1'b1;
        if (source_acked)
          request <= 1'b0;
      end
    end

  // Take the whole set in one cycle and acknowledge
  always_ff @(posedge dest_clk or posedge dest_hold)
    if (dest_hold) begin
      request_meta <= 1'b0;
      request_seen <= 1'b0;
      ack          <= 1'b0;
    end else begin
      request_meta <= request;
      request_seen <= request_meta;
      if (request_seen && !ack)
        ack <= 1'b1;
      else if (!request_seen && ack)
        ack <= 1'b0;
    end

  assign dest_update = request_seen && !ack;

  // Give each slice of the set its own copy of the update, registered from
  // the values one cycle ahead (ack always follows request_seen), so that
  // it is high in the cycle of dest_update. No enable net then spans the
  // whole set.
  logic [SLICES-1:0] slice_update;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    localparam int LOW  = slice * WIDTH / SLICES;
    localparam int HIGH = (slice + 1) * WIDTH / SLICES - 1;

    (* keep *) always_ff @(posedge dest_clk or posedge dest_hold)
      if (dest_hold)
        slice_update[slice] <= 1'b0;
      else
        slice_update[slice] <= request_meta && !request_seen;

    // Keep the last copy through a hold that comes from the source side
    always_ff @(posedge dest_clk)
      if (dest_rst)
        dest_data[HIGH:LOW] <= RESET_VALUE[HIGH:LOW];
      else if (slice_update[slice])
        dest_data[HIGH:LOW] <= source_data[HIGH:LOW];
  end

`ifndef SYNTHESIS
  always_ff @(posedge dest_clk)
    if (!dest_hold && slice_update != {SLICES{dest_update}})
      $error("link_config_copy: a slice update differs from dest_update");
`endif

endmodule
