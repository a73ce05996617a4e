// Snapshot frame source
module snapshot_source
  import courante_pkg::*;
(
  input  logic                        link_clk,
  input  logic                        link_rst,

  input  logic [15:0]                 module_id,

  // Held snapshots of both blocks, from proc_clk
  input  logic [1:0]                  held,
  output logic [1:0]                  taken,
  input  logic [1:0][63:0]            held_timestamp,
  input  logic [1:0]                  held_unsynchronized,
  output logic [1:0][4:0]             read_sample,
  output logic [1:0][3:0]             read_channel,
  input  logic [1:0][SAMPLE_BITS-1:0] read_code,

  // Payload of one snapshot frame from byte 0
  output logic                        snapshot_valid,
  output logic [7:0]                  snapshot_byte,
  output logic                        snapshot_last,
  input  logic                        snapshot_ready,

  // Snapshots sent whole, cleared at power-up only
  output logic [1:0][31:0]            snapshot_count
);

  localparam int HEADER_BYTES  = 24;
  localparam int PAYLOAD_BYTES = HEADER_BYTES + 2 * CHANNELS * 32;
  localparam logic [7:0] FRAME_TYPE_SNAPSHOT = 8'h03;
  localparam logic [7:0] FRAME_VERSION       = 8'h01;

  logic [1:0] held_seen;

  sync_bit #(.WIDTH (2)) held_sync (
    .clk (link_clk),
    .in  (held),
    .out (held_seen)
  );

  // Pick a held block, the other one first after each frame
  logic        sending;
  logic        block;
  logic        last_block;
  logic [10:0] issue_index;
  logic        issue_done;
  logic [1:0]  waiting;

  assign waiting = held_seen & ~taken;

  logic [1:0][31:0] count = '0;

  assign snapshot_count = count;

  // Byte FIFO in front of the output, filled two cycles after each issue
  logic [7:0]  queue_byte [4];
  logic        queue_last [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  in_flight;
  logic        issue;
  logic        queue_pop;

  assign issue = sending && !issue_done && queue_count + 3'(in_flight) < 3'd4;

  // Issue stage: header field or the sample address
  logic        stage_valid;
  logic [10:0] stage_index;
  logic        stage_header;
  logic [7:0]  stage_header_byte;
  logic        stage_low;
  logic [8:0]  sample_word;

  assign sample_word = 9'((issue_index - 11'(HEADER_BYTES)) >> 1);

  function automatic logic [7:0] header_byte(input logic [4:0] index, input logic from_b,
                                             input logic [15:0] module_number,
                                             input logic [63:0] timestamp,
                                             input logic unsynchronized,
                                             input logic [31:0] number);
    case (index)
      5'd0:    return FRAME_TYPE_SNAPSHOT;
      5'd1:    return FRAME_VERSION;
      5'd2:    return module_number[15:8];
      5'd3:    return module_number[7:0];
      5'd5:    return {7'd0, from_b};
      5'd7:    return 8'd32;
      5'd8:    return timestamp[63:56];
      5'd9:    return timestamp[55:48];
      5'd10:   return timestamp[47:40];
      5'd11:   return timestamp[39:32];
      5'd12:   return timestamp[31:24];
      5'd13:   return timestamp[23:16];
      5'd14:   return timestamp[15:8];
      5'd15:   return timestamp[7:0];
      5'd16:   return {5'd0, unsynchronized, 2'd0};
      5'd20:   return number[31:24];
      5'd21:   return number[23:16];
      5'd22:   return number[15:8];
      5'd23:   return number[7:0];
      default: return 8'd0;
    endcase
  endfunction

  always_ff @(posedge link_clk)
    if (link_rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= issue;

  always_ff @(posedge link_clk)
    if (issue) begin
      stage_index       <= issue_index;
      stage_header      <= issue_index < 11'(HEADER_BYTES);
      stage_header_byte <= header_byte(issue_index[4:0], block, module_id, held_timestamp[block],
                                       held_unsynchronized[block], count[block]);
      stage_low         <= issue_index[0];
      read_sample[block]  <= sample_word[4:0];
      read_channel[block] <= sample_word[8:5];
    end

  // Sample stage: the ring read crosses from the proc_clk memory, which is
  // frozen while the snapshot is held, so the read settles within the cycle
  logic [SAMPLE_BITS-1:0] code;
  logic [7:0]             fetched_byte;
  logic                   fetched_last;

  assign code = read_code[block];

  always_ff @(posedge link_clk) begin
    fetched_byte <= stage_header ? stage_header_byte
                  : stage_low ? code[7:0] : {4'd0, code[11:8]};
    fetched_last <= stage_index == 11'(PAYLOAD_BYTES - 1);
  end

  logic fetched_valid;

  always_ff @(posedge link_clk)
    if (link_rst)
      fetched_valid <= 1'b0;
    else
      fetched_valid <= stage_valid;

  // Frame state
  logic frame_done;

  assign frame_done = snapshot_valid && snapshot_ready && snapshot_last;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      sending     <= 1'b0;
      block       <= 1'b0;
      last_block  <= 1'b1;
      issue_index <= '0;
      issue_done  <= 1'b0;
      in_flight   <= '0;
    end else begin
      in_flight <= in_flight + 2'(issue) - 2'(fetched_valid);

      if (!sending) begin
        if (waiting != 2'b00) begin
          sending     <= 1'b1;
          block       <= waiting[!last_block] ? !last_block : last_block;
          issue_index <= '0;
          issue_done  <= 1'b0;
        end
      end else begin
        if (issue) begin
          issue_index <= issue_index + 1'b1;
          if (issue_index == 11'(PAYLOAD_BYTES - 1))
            issue_done <= 1'b1;
        end
        if (frame_done) begin
          sending    <= 1'b0;
          last_block <= block;
        end
      end
    end

  // Keep a sent snapshot taken through link_rst until its held flag drops,
  // so that a reset just after the frame cannot send it a second time
  logic [1:0] taken_flags = '0;

  assign taken = taken_flags;

  always_ff @(posedge link_clk)
    for (int b = 0; b < 2; b++)
      if (!link_rst && frame_done && block == 1'(b))
        taken_flags[b] <= 1'b1;
      else if (taken_flags[b] && !held_seen[b])
        taken_flags[b] <= 1'b0;

  // Count once the whole frame has been handed on
  always_ff @(posedge link_clk)
    if (!link_rst && frame_done)
      count[block] <= count[block] + 1'b1;

  // Registered byte output
  logic out_take;

  assign out_take  = queue_count != 0 && (!snapshot_valid || snapshot_ready);
  assign queue_pop = out_take;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      snapshot_valid <= 1'b0;
    end else begin
      if (fetched_valid)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(fetched_valid) - 3'(queue_pop);
      if (out_take)
        snapshot_valid <= 1'b1;
      else if (snapshot_ready)
        snapshot_valid <= 1'b0;
    end

  always_ff @(posedge link_clk)
    if (fetched_valid) begin
      queue_byte[queue_tail] <= fetched_byte;
      queue_last[queue_tail] <= fetched_last;
    end

  always_ff @(posedge link_clk)
    if (out_take) begin
      snapshot_byte <= queue_byte[queue_head];
      snapshot_last <= queue_last[queue_head];
    end

endmodule
