// Ring commands in ref_clk
module sdram_ring_port #(
  parameter int RECORD_RING_BASE    = 'h000000,
  parameter int RECORD_RING_WORDS   = 'hC00000,
  parameter int SNAPSHOT_RING_BASE  = 'hC00000,
  parameter int SNAPSHOT_RING_WORDS = 'h400000
) (
  input  logic        ref_clk,
  input  logic        ref_rst,

  // Commands from link_clk, served in order
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [33:0] command_data,
  input  logic        command_open,

  // Completed reads towards link_clk
  output logic        done_valid,
  input  logic        done_ready,
  output logic [33:0] done_data,

  // Slot memories
  output logic        record_slot_write,
  output logic        snapshot_slot_write,
  output logic [9:0]  slot_address,
  output logic [31:0] slot_data,

  // Controller
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [23:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        sdram_ready
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_DESC  = 2'd2;
  localparam logic [1:0] KIND_READ  = 2'd3;

  typedef enum logic [2:0] {IDLE, WRITING, READ_DESC, READ_WORDS, COMPLETE, ABORT} state_t;

  state_t      state;
  logic        ring;
  logic        slot;
  logic [23:0] base;
  logic [23:0] address;
  logic [31:0] descriptor;
  logic [8:0]  words;
  logic [8:0]  issue_left;
  logic        issue_more;
  logic [8:0]  returned;
  logic [9:0]  outstanding;
  logic        read_issued;

  // Hold the command at the FIFO head in a register, so that the
  // controller decides from registers and not from the FIFO memory. The
  // register empties a cycle after the port closes, and a word taken in
  // that cycle only reaches a ring that the link side has emptied. It is
  // loaded only while empty, so that the FIFO read does not wait on the
  // controller. A command every other cycle is still faster than the words
  // of a frame arrive from link_clk.
  logic        head_valid;
  logic        head_take;
  logic        head_start;
  logic        head_word;
  logic        head_descriptor;
  logic        head_read;
  logic [31:0] payload;

  assign command_ready = command_open && !head_valid;

  always_ff @(posedge ref_clk)
    if (ref_rst || !command_open)
      head_valid <= 1'b0;
    else if (command_valid && command_ready)
      head_valid <= 1'b1;
    else if (head_take)
      head_valid <= 1'b0;

  // Decode the kind as the command is loaded
  always_ff @(posedge ref_clk)
    if (command_valid && command_ready) begin
      payload         <= command_data[31:0];
      head_start      <= command_data[33:32] == KIND_START;
      head_word       <= command_data[33:32] == KIND_DATA;
      head_descriptor <= command_data[33:32] == KIND_DESC;
      head_read       <= command_data[33:32] == KIND_READ;
    end

  // Next word of the ring, wrapping at its end
  function automatic logic [23:0] next_word(input logic [23:0] word, input logic in_snapshot);
    if (in_snapshot)
      return word == 24'(SNAPSHOT_RING_BASE + SNAPSHOT_RING_WORDS - 1) ? 24'(SNAPSHOT_RING_BASE) : word + 1'b1;
    return word == 24'(RECORD_RING_BASE + RECORD_RING_WORDS - 1) ? 24'(RECORD_RING_BASE) : word + 1'b1;
  endfunction

  // Controller requests come from the command at the head for writes, and
  // from the read counter for reads. Each leaves through a register, which
  // takes the next request when it is empty or its request is accepted, so
  // that nothing here waits on the controller's decisions.
  logic        issue_valid;
  logic        issue_write;
  logic [23:0] issue_address;
  logic        issue_load;
  logic        issue_taken;

  assign issue_load  = !request_valid || request_ready;
  assign issue_taken = issue_valid && issue_load;

  always_comb begin
    issue_valid   = 1'b0;
    issue_write   = 1'b0;
    issue_address = address;
    head_take     = 1'b0;
    case (state)
      IDLE:
        if (head_valid && sdram_ready) begin
          if (head_read) begin
            // Read the descriptor first
            issue_valid   = 1'b1;
            issue_address = payload[23:0];
            head_take     = issue_load;
          end else begin
            // A start, or words of a write that was cut short
            head_take = 1'b1;
          end
        end
      WRITING:
        if (head_valid) begin
          issue_valid   = head_word || head_descriptor;
          issue_write   = 1'b1;
          issue_address = head_descriptor ? base : address;
          head_take     = issue_taken;
        end
      READ_WORDS:
        issue_valid = issue_more;
      default: ;
    endcase
  end

  always_ff @(posedge ref_clk)
    if (ref_rst)
      request_valid <= 1'b0;
    else if (issue_load)
      request_valid <= issue_valid;

  always_ff @(posedge ref_clk)
    if (issue_load) begin
      request_write   <= issue_write;
      request_address <= issue_address;
      request_wdata   <= payload;
    end

  assign done_valid = state == COMPLETE;
  assign done_data  = {ring, slot, descriptor};

  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      state       <= IDLE;
      ring        <= 1'b0;
      slot        <= '0;
      base        <= '0;
      address     <= '0;
      descriptor  <= '0;
      words       <= '0;
      issue_left  <= '0;
      issue_more  <= 1'b0;
      returned    <= '0;
      outstanding <= '0;
      read_issued <= 1'b0;
    end else begin
      // Count the reads still coming back from the controller, a cycle late.
      // A word returns at least 8 cycles after its read is taken.
      read_issued <= issue_taken && !issue_write;
      outstanding <= outstanding + 10'(read_issued) - 10'(read_valid);

      case (state)
        IDLE:
          if (head_valid && sdram_ready && head_take) begin
            ring <= payload[31];
            base <= payload[23:0];
            if (head_start) begin
              address <= next_word(payload[23:0], payload[31]);
              state   <= WRITING;
            end else if (head_read) begin
              slot    <= payload[29];
              address <= next_word(payload[23:0], payload[31]);
              state   <= READ_DESC;
            end
          end
        WRITING:
          if (!command_open) begin
            state <= ABORT;
          end else if (head_valid) begin
            // A new command without the descriptor ends the write
            if (head_start || head_read)
              state <= IDLE;
            else if (head_take && head_word)
              address <= next_word(address, ring);
            else if (head_take)
              state <= IDLE;
          end
        READ_DESC:
          if (!command_open) begin
            state <= ABORT;
          end else if (read_valid) begin
            // A slot holds 511 words at most
            descriptor <= read_data;
            words      <= read_data[26:16] > 11'd2044 ? 9'd511 : 9'((read_data[26:16] + 11'd3) >> 2);
            issue_left <= read_data[26:16] > 11'd2044 ? 9'd511 : 9'((read_data[26:16] + 11'd3) >> 2);
            issue_more <= read_data[26:16] != 11'd0;
            returned   <= '0;
            state      <= READ_WORDS;
          end
        READ_WORDS:
          if (!command_open) begin
            state <= ABORT;
          end else begin
            if (issue_taken) begin
              issue_left <= issue_left - 1'b1;
              issue_more <= issue_left != 9'd1;
              address    <= next_word(address, ring);
            end
            if (read_valid)
              returned <= returned + 1'b1;
            if (returned == words && !issue_more)
              state <= COMPLETE;
          end
        COMPLETE:
          // A closed FIFO takes nothing, so the completion is dropped
          if (done_ready || !command_open)
            state <= IDLE;
        default:
          // Wait for the reads already issued, then take commands again
          if (outstanding == 0 && !read_issued && !read_valid)
            state <= IDLE;
      endcase
    end

  // Write the returning words into the slot
  assign slot_address        = {slot, returned};
  assign slot_data           = read_data;
  assign record_slot_write   = state == READ_WORDS && read_valid && !ring;
  assign snapshot_slot_write = state == READ_WORDS && read_valid && ring;

endmodule
