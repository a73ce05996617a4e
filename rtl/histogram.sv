// Energy and position histograms of one block
module histogram
  import courante_pkg::*;
(
  input  logic                          proc_clk,
  input  logic                          proc_rst,

  input  logic                          count_enable,
  input  logic [3:0]                    energy_shift,

  // Every event built without pile-up, and every record sent to the merge
  input  logic                          energy_valid,
  input  logic signed [ENERGY_BITS-1:0] energy,
  input  logic                          position_valid,
  input  logic signed [15:0]            position_x,
  input  logic signed [15:0]            position_y,

  // Requests from link_clk, held until acknowledged
  input  logic                          request,
  input  logic                          request_clear,
  input  logic                          request_position,
  input  logic [9:0]                    request_bin,
  output logic                          acknowledge,
  output logic [31:0]                   read_value
);

  localparam int BINS = 1024;

  // Bins of the new increments
  logic       energy_pending;
  logic [9:0] energy_bin;
  logic       position_pending;
  logic [9:0] position_bin;

  function automatic logic [4:0] position_cell(input logic signed [15:0] value);
    logic signed [16:0] shifted;
    shifted = (17'(value) + 17'sd4096) >>> 8;
    if (shifted < 0)
      return 5'd0;
    if (shifted > 17'sd31)
      return 5'd31;
    return shifted[4:0];
  endfunction

  // Take each event and record in before the bins are worked out, because
  // the front end, the normalization and the merge are placed away from the
  // histogram
  logic                          energy_taken;
  logic signed [ENERGY_BITS-1:0] energy_near;
  logic signed [ENERGY_BITS-1:0] energy_scaled;

  always_ff @(posedge proc_clk)
    if (proc_rst)
      energy_taken <= 1'b0;
    else
      energy_taken <= energy_valid && count_enable;

  always_ff @(posedge proc_clk)
    energy_near <= energy;

  logic               position_taken;
  logic signed [15:0] x_near;
  logic signed [15:0] y_near;

  always_ff @(posedge proc_clk)
    if (proc_rst)
      position_taken <= 1'b0;
    else
      position_taken <= position_valid;

  always_ff @(posedge proc_clk) begin
    x_near <= position_x;
    y_near <= position_y;
  end

  assign energy_scaled = energy_near >>> energy_shift;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      energy_pending   <= 1'b0;
      position_pending <= 1'b0;
    end else begin
      energy_pending   <= energy_taken;
      position_pending <= position_taken && count_enable;
    end

  // Clamp by the sign and the bits above the bin, which needs no carry chain
  always_ff @(posedge proc_clk) begin
    if (energy_scaled[ENERGY_BITS-1])
      energy_bin <= '0;
    else if (|energy_scaled[ENERGY_BITS-2:10])
      energy_bin <= 10'(BINS - 1);
    else
      energy_bin <= energy_scaled[9:0];
    position_bin <= {position_cell(y_near), position_cell(x_near)};
  end

  // Power-up clear once the first reset ends, so the counts start at zero
  // in every simulator as on the device
  logic powered = 1'b0;

  // Request from link_clk, its fields held while it is high
  logic request_seen;
  logic request_busy;

  sync_bit request_sync (
    .clk (proc_clk),
    .in  (request),
    .out (request_seen)
  );

  // One read-modify-write pipeline per histogram. An increment reads its bin
  // in the first cycle, registers the EBR output in the second and writes
  // the saturated sum in the third. Increments of one histogram are at least
  // ten cycles apart, so no two are in flight at once and a bin is never
  // read before its last write has landed, which an assertion checks.
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_HOLD,
    STEP_WRITE
  } step_t;

  logic        clearing;
  logic [9:0]  clear_bin;
  logic        read_issue;
  logic [1:0]  read_step;
  logic        read_position;

  logic [1:0]        port_busy;
  logic [1:0]        increment;
  logic [1:0][9:0]   increment_bin;
  logic [1:0][31:0]  memory_read;

  assign increment[0]     = energy_pending && !clearing;
  assign increment[1]     = position_pending && !clearing;
  assign increment_bin[0] = energy_bin;
  assign increment_bin[1] = position_bin;

  for (genvar h = 0; h < 2; h++) begin : bank
    // A read of the bin being written is never used, so the memory needs no
    // collision logic on its output
    (* no_rw_check *)
    logic [31:0] counts [BINS];
    step_t       step;
    logic [9:0]  bin;
    logic [31:0] held;
    logic [9:0]  read_address;
    logic        write;
    logic [9:0]  write_address;
    logic [31:0] write_data;

    always_ff @(posedge proc_clk)
      if (proc_rst)
        step <= STEP_IDLE;
      else
        case (step)
          STEP_IDLE:  if (increment[h]) step <= STEP_READ;
          STEP_READ:  step <= STEP_HOLD;
          STEP_HOLD:  step <= STEP_WRITE;
          default:    step <= STEP_IDLE;
        endcase

    always_ff @(posedge proc_clk)
      if (step == STEP_IDLE && increment[h])
        bin <= increment_bin[h];

    assign read_address  = step == STEP_IDLE ? (increment[h] ? increment_bin[h] : request_bin) : bin;
    assign write         = clearing || (step == STEP_WRITE && !proc_rst);
    assign write_address = clearing ? clear_bin : bin;
    assign write_data    = clearing ? 32'd0 : (&held ? held : held + 1'b1);

    always_ff @(posedge proc_clk) begin
      if (write)
        counts[write_address] <= write_data;
      memory_read[h] <= counts[read_address];
    end

    always_ff @(posedge proc_clk)
      if (step == STEP_READ)
        held <= memory_read[h];

    assign port_busy[h] = step != STEP_IDLE || increment[h];

`ifndef SYNTHESIS
    always_ff @(posedge proc_clk)
      if (!proc_rst && step != STEP_IDLE && increment[h])
        $error("histogram: increment of histogram %0d while the last is in flight", h);
`endif
  end

  // Serve one request at a time: a read in a cycle without an increment, or
  // a clear of both histograms once no increment is in flight. Events during
  // the clear are not counted.
  assign read_issue = request_busy && !request_clear && read_step == 2'd0 && !acknowledge
                      && !clearing && !port_busy[request_position];

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      request_busy <= 1'b0;
      acknowledge  <= 1'b0;
      clearing     <= 1'b0;
      clear_bin    <= '0;
      read_step    <= '0;
    end else begin
      if (!powered && !clearing && port_busy == 2'b00) begin
        clearing  <= 1'b1;
        clear_bin <= '0;
      end
      if (request_seen && !request_busy && !acknowledge)
        request_busy <= 1'b1;
      if (!request_seen && acknowledge)
        acknowledge <= 1'b0;

      if (request_busy && request_clear && !clearing && !acknowledge && port_busy == 2'b00
          && powered) begin
        clearing  <= 1'b1;
        clear_bin <= '0;
      end
      if (clearing) begin
        clear_bin <= clear_bin + 1'b1;
        if (clear_bin == 10'(BINS - 1)) begin
          clearing <= 1'b0;
          if (powered) begin
            request_busy <= 1'b0;
            acknowledge  <= 1'b1;
          end
        end
      end

      if (read_issue) begin
        read_step     <= 2'd1;
        read_position <= request_position;
      end else if (read_step == 2'd1) begin
        read_step <= 2'd2;
      end else if (read_step == 2'd2) begin
        read_step <= 2'd3;
      end else if (read_step == 2'd3) begin
        read_step    <= 2'd0;
        request_busy <= 1'b0;
        acknowledge  <= 1'b1;
      end
    end

  always_ff @(posedge proc_clk)
    if (!proc_rst && clearing && clear_bin == 10'(BINS - 1))
      powered <= 1'b1;

  // Register both EBR outputs before the select, their clock-to-output is long
  logic [1:0][31:0] read_held;

  always_ff @(posedge proc_clk) begin
    if (read_step == 2'd1)
      read_held <= memory_read;
    if (read_step == 2'd2)
      read_value <= read_held[read_position];
  end

endmodule
