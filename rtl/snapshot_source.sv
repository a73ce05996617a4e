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

  logic [1:0] taken_flags = '0;

  assign waiting = held_seen & ~taken_flags;

  logic [1:0][31:0] count = '0;

  assign snapshot_count = count;

  // Byte FIFO in front of the output. A byte arrives seven cycles after its
  // issue, so the FIFO holds 16 to keep one byte per cycle.
  localparam int READ_DELAY = 5;

  logic [7:0]  queue_byte [16];
  logic        queue_last [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic [3:0]  in_flight;
  logic        issue;
  logic        queue_pop;

  assign issue = sending && !issue_done && queue_count + 5'(in_flight) < 5'd16;

  // Copy the held fields into the link band, where they are stable by the
  // time held is seen
  logic [1:0][63:0] timestamp_near;
  logic [1:0]       unsynchronized_near;

  always_ff @(posedge link_clk) begin
    timestamp_near      <= held_timestamp;
    unsynchronized_near <= held_unsynchronized;
  end

  // Issue stage: header field or the sample address
  logic        stage_valid;
  logic        stage_header;
  logic [7:0]  stage_header_byte;
  logic        stage_low;
  logic        stage_last;
  logic [8:0]  sample_word;

  assign sample_word = 9'((issue_index - 11'(HEADER_BYTES)) >> 1);

  function automatic logic [HEADER_BYTES-1:0][7:0] header_fields(
      input logic from_b, input logic [15:0] module_number, input logic [63:0] timestamp,
      input logic unsynchronized, input logic [31:0] number);
    header_fields     = '0;
    header_fields[0]  = FRAME_TYPE_SNAPSHOT;
    header_fields[1]  = FRAME_VERSION;
    header_fields[2]  = module_number[15:8];
    header_fields[3]  = module_number[7:0];
    header_fields[5]  = {7'd0, from_b};
    header_fields[7]  = 8'd32;
    for (int i = 0; i < 8; i++)
      header_fields[8 + i] = timestamp[63 - 8 * i -: 8];
    header_fields[16] = {5'd0, unsynchronized, 2'd0};
    for (int i = 0; i < 4; i++)
      header_fields[20 + i] = number[31 - 8 * i -: 8];
  endfunction

  // Load the header of the next frame while idle, then shift it by one byte
  // per issue. The issue stage then takes byte 0 and no select on the issue
  // index is left between two registers.
  logic                         next_block;
  logic [HEADER_BYTES-1:0][7:0] header;

  assign next_block = waiting[!last_block] ? !last_block : last_block;

  always_ff @(posedge link_clk)
    if (!sending)
      header <= header_fields(next_block, module_id, timestamp_near[next_block],
                              unsynchronized_near[next_block], count[next_block]);
    else if (issue)
      header <= {8'd0, header[HEADER_BYTES-1:1]};

  always_ff @(posedge link_clk)
    if (link_rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= issue;

  // Follow the issue index every cycle. Only issued bytes are marked valid,
  // so the fields need no enable.
  always_ff @(posedge link_clk) begin
    stage_header      <= issue_index < 11'(HEADER_BYTES);
    stage_header_byte <= header[0];
    stage_low         <= issue_index[0];
    stage_last        <= issue_index == 11'(PAYLOAD_BYTES - 1);
  end

  // Give each block its own copy of the sample address
  (* keep *) always_ff @(posedge link_clk)
    for (int b = 0; b < 2; b++) begin
      read_sample[b]  <= sample_word[4:0];
      read_channel[b] <= sample_word[8:5];
    end

  // Delay the issue fields while the ring read runs in the block regions
  logic [READ_DELAY-1:0]      delay_valid;
  logic [READ_DELAY-1:0]      delay_header;
  logic [READ_DELAY-1:0][7:0] delay_header_byte;
  logic [READ_DELAY-1:0]      delay_low;
  logic [READ_DELAY-1:0]      delay_last;

  always_ff @(posedge link_clk)
    if (link_rst)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[READ_DELAY-2:0], stage_valid};

  always_ff @(posedge link_clk) begin
    delay_header      <= {delay_header[READ_DELAY-2:0], stage_header};
    delay_header_byte <= {delay_header_byte[READ_DELAY-2:0], stage_header_byte};
    delay_low         <= {delay_low[READ_DELAY-2:0], stage_low};
    delay_last        <= {delay_last[READ_DELAY-2:0], stage_last};
  end

  // Take the codes of both blocks into the link band before the select
  logic [1:0][SAMPLE_BITS-1:0] code_near;
  logic [SAMPLE_BITS-1:0]      code;
  logic [7:0]                  fetched_byte;
  logic                        fetched_last;

  always_ff @(posedge link_clk)
    code_near <= read_code;

  assign code = code_near[block];

  always_ff @(posedge link_clk) begin
    fetched_byte <= delay_header[READ_DELAY-1] ? delay_header_byte[READ_DELAY-1]
                  : delay_low[READ_DELAY-1] ? code[7:0] : {4'd0, code[11:8]};
    fetched_last <= delay_last[READ_DELAY-1];
  end

  logic fetched_valid;

  always_ff @(posedge link_clk)
    if (link_rst)
      fetched_valid <= 1'b0;
    else
      fetched_valid <= delay_valid[READ_DELAY-1];

  // Frame state. The end of a frame is registered before it acts, to keep
  // the ready of the outbound stage off the counts and the acknowledges.
  // It is decided in the cycle of the last byte, so a link_rst in the next
  // cycle still lets the snapshot count as sent.
  logic frame_done;
  logic frame_end;

  assign frame_done = snapshot_valid && snapshot_ready && snapshot_last;

  always_ff @(posedge link_clk)
    frame_end <= frame_done && !link_rst;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      sending     <= 1'b0;
      block       <= 1'b0;
      last_block  <= 1'b1;
      issue_index <= '0;
      issue_done  <= 1'b0;
      in_flight   <= '0;
    end else begin
      in_flight <= in_flight + 4'(issue) - 4'(fetched_valid);

      if (!sending) begin
        if (waiting != 2'b00) begin
          sending     <= 1'b1;
          block       <= next_block;
          issue_index <= '0;
          issue_done  <= 1'b0;
        end
      end else begin
        if (issue) begin
          issue_index <= issue_index + 1'b1;
          if (issue_index == 11'(PAYLOAD_BYTES - 1))
            issue_done <= 1'b1;
        end
        if (frame_end) begin
          sending    <= 1'b0;
          last_block <= block;
        end
      end
    end

  // Keep a sent snapshot taken through link_rst until its held flag drops,
  // so that a reset just after the frame cannot send it a second time
  always_ff @(posedge link_clk)
    for (int b = 0; b < 2; b++)
      if (frame_end && block == 1'(b))
        taken_flags[b] <= 1'b1;
      else if (taken_flags[b] && !held_seen[b])
        taken_flags[b] <= 1'b0;

  // Copy the acknowledges once more before they leave for the block regions
  logic [1:0] taken_copy = '0;

  assign taken = taken_copy;

  always_ff @(posedge link_clk)
    taken_copy <= taken_flags;

  // Count once the whole frame has been handed on
  always_ff @(posedge link_clk)
    if (frame_end)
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
      queue_count <= queue_count + 5'(fetched_valid) - 5'(queue_pop);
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
