// Record frame assembly and outbound buffer
module frame_assembler
  import courante_pkg::*;
#(
  parameter int BUFFER_LOG2 = 12
) (
  input  logic                   link_clk,
  input  logic                   link_rst,

  input  logic [15:0]            flush_time,
  input  logic [15:0]            module_id,

  input  logic                   record_valid,
  output logic                   record_ready,
  input  logic [RECORD_WORD_BITS-1:0] record_data,

  output logic                   frame_valid,
  output logic [7:0]             frame_byte,
  output logic                   frame_last,
  input  logic                   frame_ready,

  output logic                   buffer_full
);

  // Local copy of link_rst, so that no logic here waits on the reset net
  // of the whole link. Everything below acts on it a cycle after link_rst.
  logic local_rst = 1'b1;

  (* keep *)
  always_ff @(posedge link_clk)
    local_rst <= link_rst;

  localparam int BUFFER_WORDS  = 2 ** BUFFER_LOG2;
  localparam int HEADER_WORDS  = 3;
  localparam int RECORD_WORDS  = RECORD_BITS / 32;
  localparam int CAL_RECORD_WORDS = CAL_RECORD_BITS / 32;
  localparam logic [7:0] FRAME_TYPE_RECORDS     = 8'h01;
  localparam logic [7:0] FRAME_TYPE_CALIBRATION = 8'h02;
  localparam logic [7:0] FRAME_VERSION      = 8'h01;

  typedef logic [BUFFER_LOG2:0] pointer_t;

  // Outbound buffer, one 32-bit word per address, payload byte 0 in bits
  // 31:24. It is built from 4-bit slices, so that every slice is one block
  // RAM and its output needs no multiplexer. The reader never touches the
  // open frame, so a read never meets a write on one address.
  logic                   buffer_write;
  logic [BUFFER_LOG2-1:0] write_address;
  logic [31:0]            write_word;
  logic [BUFFER_LOG2-1:0] read_address;
  logic [31:0]            read_raw;
  logic [31:0]            read_word;

  logic                   stored_write;
  logic [BUFFER_LOG2-1:0] stored_address;
  logic [31:0]            stored_word;

  // Write a cycle late, to keep the address path short
  always_ff @(posedge link_clk) begin
    stored_write   <= buffer_write && !local_rst;
    stored_address <= write_address;
    stored_word    <= write_word;
  end

  for (genvar slice = 0; slice < 8; slice++) begin : buffer_slices
    (* no_rw_check *)
    logic [3:0] buffer [BUFFER_WORDS];

    always_ff @(posedge link_clk) begin
      if (stored_write)
        buffer[stored_address] <= stored_word[4*slice +: 4];
      read_raw[4*slice +: 4] <= buffer[read_address];
    end
  end

  // Register the block RAM output once more, its clock-to-output is long
  always_ff @(posedge link_clk)
    read_word <= read_raw;

  // Assembly state
  pointer_t    buffer_used;
  pointer_t    write_pointer;
  logic [BUFFER_LOG2-1:0] frame_start;
  pointer_t    committed;
  pointer_t    closed;
  pointer_t    read_pointer;
  logic        frame_open;
  logic [5:0]  record_count;
  logic        frame_calibration;
  logic [15:0] age;
  logic        age_restart;
  logic [3:0]  word_index;
  logic [3:0]  last_word;
  logic        held_calibration;
  logic        kind_change;
  logic        frame_full;
  logic                        held_valid;
  logic                        held_load;
  logic [RECORD_WORD_BITS-2:0] held_words;
  logic        closing;
  logic [1:0]  close_step;
  logic [31:0] running_count;
  logic        flush_due;
  logic [15:0] flush_limit;
  logic        timer_expired;
  logic        record_fits;
  logic        record_step;
  logic        record_take;

  // Judge the room two cycles early. The write pointer moves by at most
  // HEADER_WORDS + 1 per cycle, which the margin covers. The buffer counts
  // as full when a calibration record no longer fits, so that the merge
  // never waits on a record that cannot enter.
  localparam int MARGIN = 2 * (HEADER_WORDS + 1);

  logic     fits_open;
  logic     fits_new;
  logic     fits_open_wide;
  logic     fits_new_wide;
  pointer_t used_late;

  assign buffer_used = write_pointer - read_pointer;

  always_ff @(posedge link_clk)
    if (local_rst) begin
      used_late      <= '0;
      fits_open      <= 1'b0;
      fits_new       <= 1'b0;
      fits_open_wide <= 1'b0;
      fits_new_wide  <= 1'b0;
      buffer_full    <= 1'b0;
    end else begin
      used_late      <= buffer_used;
      fits_open      <= used_late <= pointer_t'(BUFFER_WORDS - RECORD_WORDS - MARGIN);
      fits_new       <= used_late <= pointer_t'(BUFFER_WORDS - HEADER_WORDS - RECORD_WORDS - MARGIN);
      fits_open_wide <= used_late <= pointer_t'(BUFFER_WORDS - CAL_RECORD_WORDS - MARGIN);
      fits_new_wide  <= used_late <= pointer_t'(BUFFER_WORDS - HEADER_WORDS - CAL_RECORD_WORDS - MARGIN);
      buffer_full    <= used_late >  pointer_t'(BUFFER_WORDS - HEADER_WORDS - CAL_RECORD_WORDS - MARGIN);
    end

  // A frame holds one kind, so a record of the other kind closes it
  assign last_word        = held_calibration ? 4'(CAL_RECORD_WORDS - 1) : 4'(RECORD_WORDS - 1);
  assign kind_change      = held_valid && held_calibration != frame_calibration;
  assign record_fits = held_calibration ? (frame_open ? fits_open_wide : fits_new_wide)
                                        : (frame_open ? fits_open : fits_new);
  assign flush_due   = frame_open && (frame_full || timer_expired || kind_change);

  // A full frame is judged from registers, a cycle after the count. The
  // count changes a cycle after a record is taken, and in that cycle no
  // record is held, because the take empties the held register and a load
  // fills it a cycle later at the earliest. A full frame therefore still
  // takes no record, and only its close starts a cycle later. A simulation
  // check below stops on a record step into a full frame.
  always_ff @(posedge link_clk)
    if (local_rst)
      frame_full <= 1'b0;
    else
      frame_full <= record_count == (frame_calibration ? 6'(CAL_FRAME_MAX_RECORDS)
                                                       : 6'(FRAME_MAX_RECORDS));

`ifndef SYNTHESIS
  always @(posedge link_clk)
    if (!local_rst && record_step && frame_open && word_index == 0 &&
        record_count == (frame_calibration ? 6'(CAL_FRAME_MAX_RECORDS) : 6'(FRAME_MAX_RECORDS)))
      $error("frame_assembler: record step into a full frame");
`endif

  // The age counts from the second cycle after the first record is taken.
  // Closing then starts FLUSH_TIME cycles after the take, because the
  // restart, the comparison and the close decision each take a cycle.
  always_ff @(posedge link_clk)
    if (local_rst) begin
      flush_limit   <= '0;
      timer_expired <= 1'b0;
    end else begin
      flush_limit   <= flush_time < 4 ? 16'd0 : flush_time - 16'd4;
      timer_expired <= frame_open && age >= flush_limit;
    end

  // Take each record into an intake register first, whose inputs are the
  // FIFO's read data alone, so that the long clock-to-output of the block
  // RAM ends at a register without logic. The held record below is loaded
  // from the intake, so neither the FIFO flags nor the RAM drive wide logic.
  logic                        intake_valid;
  logic                        intake_calibration;
  logic [RECORD_WORD_BITS-2:0] intake_words;
  logic                        intake_take;

  assign record_ready = !local_rst && !intake_valid;
  assign intake_take  = intake_valid && !held_valid;
  assign held_load    = intake_take;

  always_ff @(posedge link_clk)
    if (local_rst)
      intake_valid <= 1'b0;
    else if (record_valid && record_ready)
      intake_valid <= 1'b1;
    else if (intake_take)
      intake_valid <= 1'b0;

  always_ff @(posedge link_clk)
    if (record_valid && record_ready) begin
      intake_calibration <= record_data[RECORD_WORD_BITS-1];
      intake_words       <= record_data[RECORD_WORD_BITS-2:0];
    end

  always_ff @(posedge link_clk)
    if (local_rst)
      held_valid <= 1'b0;
    else if (held_load)
      held_valid <= 1'b1;
    else if (record_take)
      held_valid <= 1'b0;

  // Rotate the held record up by a word a cycle after each word is
  // written, so that the word to write is one of the top two and needs no
  // wide multiplexer, and the enable comes from a register. A rotation
  // rather than a shift leaves Yosys no constant to turn into a reset. A
  // load wins over a rotation still due from the record before.
  logic rotate_due;

  always_ff @(posedge link_clk) begin
    rotate_due <= record_step;
    if (held_load)
      held_calibration <= intake_calibration;
    if (held_load || rotate_due)
      held_words <= held_valid ? {held_words[RECORD_WORD_BITS-34:0], held_words[RECORD_WORD_BITS-2 -: 32]} :
                                 intake_words;
  end

  // Write records word by word, then the header at the reserved place
  assign record_step  = !local_rst && !closing && held_valid &&
                        (word_index != 0 || (!flush_due && record_fits));

  always_comb begin
    buffer_write  = 1'b0;
    write_address = write_pointer[BUFFER_LOG2-1:0];
    write_word    = rotate_due ? held_words[RECORD_WORD_BITS-34 -: 32] : held_words[RECORD_WORD_BITS-2 -: 32];
    record_take  = 1'b0;
    if (closing) begin
      buffer_write  = 1'b1;
      write_address = frame_start + BUFFER_LOG2'(close_step);
      case (close_step)
        2'd0:    write_word = {frame_calibration ? FRAME_TYPE_CALIBRATION : FRAME_TYPE_RECORDS,
                               FRAME_VERSION, module_id};
        2'd1:    write_word = running_count;
        default: write_word = {10'd0, record_count, 16'd0};
      endcase
    end else if (record_step) begin
      buffer_write = 1'b1;
      if (!frame_open)
        write_address = write_pointer[BUFFER_LOG2-1:0] + BUFFER_LOG2'(HEADER_WORDS);
      record_take = word_index == last_word;
    end
  end

  always_ff @(posedge link_clk)
    if (local_rst) begin
      write_pointer <= '0;
      frame_start   <= '0;
      committed     <= '0;
      closed        <= '0;
      frame_open    <= 1'b0;
      frame_calibration <= 1'b0;
      record_count  <= '0;
      age           <= '0;
      word_index    <= '0;
      closing       <= 1'b0;
      close_step    <= '0;
      running_count <= '0;
      age_restart   <= 1'b0;
    end else begin
      // Hand a frame to the reader only after its last write has landed
      committed <= closed;

      age_restart <= record_step && (!frame_open || (record_count == 0 && word_index == last_word));
      if (age_restart)
        age <= '0;
      else if (frame_open && age != 16'hFFFF)
        age <= age + 1'b1;

      if (closing) begin
        close_step <= close_step + 1'b1;
        if (close_step == 2'(HEADER_WORDS - 1)) begin
          closing       <= 1'b0;
          close_step    <= '0;
          closed        <= write_pointer;
          running_count <= running_count + 32'(record_count);
          frame_open    <= 1'b0;
          record_count  <= '0;
        end
      end else if (word_index == 0 && flush_due) begin
        closing <= 1'b1;
      end else if (record_step) begin
        if (!frame_open) begin
          frame_start       <= write_pointer[BUFFER_LOG2-1:0];
          write_pointer     <= write_pointer + pointer_t'(HEADER_WORDS + 1);
          frame_open        <= 1'b1;
          frame_calibration <= held_calibration;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (word_index == last_word) begin
          word_index   <= '0;
          record_count <= record_count + 1'b1;
        end else begin
          word_index <= word_index + 1'b1;
        end
      end
    end

  // Reader: header words, then the records that word 2 announces
  typedef enum logic [1:0] {READ_IDLE, READ_HEADER, READ_COUNT, READ_BODY} read_state_t;

  read_state_t read_state;
  logic [1:0]  header_index;
  logic [8:0]  body_left;
  logic        read_issue;
  logic        read_last;
  logic        fetch_valid;
  logic        fetch_last;
  logic        fetch_count;
  logic        fetch_type;
  logic        word_valid;
  logic        word_last;
  logic        word_count;
  logic        word_type;
  logic        body_calibration;

  // Word queue in front of the byte output
  logic [31:0] queue_word [4];
  logic        queue_last [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  byte_index;
  logic        queue_pop;

  assign read_address = read_pointer[BUFFER_LOG2-1:0];
  assign read_issue   = (read_state == READ_HEADER || read_state == READ_BODY) &&
                        queue_count + fetch_valid + word_valid <= 3;
  assign read_last    = read_state == READ_BODY && body_left == 1;

  always_ff @(posedge link_clk)
    if (local_rst) begin
      read_state   <= READ_IDLE;
      read_pointer <= '0;
      header_index <= '0;
      body_left    <= '0;
      fetch_valid  <= 1'b0;
      fetch_last   <= 1'b0;
      fetch_count  <= 1'b0;
      fetch_type   <= 1'b0;
      word_valid   <= 1'b0;
      word_last    <= 1'b0;
      word_count   <= 1'b0;
      word_type    <= 1'b0;
      body_calibration <= 1'b0;
    end else begin
      fetch_valid <= read_issue;
      fetch_last  <= read_last;
      fetch_count <= read_issue && read_state == READ_HEADER && header_index == 2'(HEADER_WORDS - 1);
      word_valid  <= fetch_valid;
      word_last   <= fetch_last;
      word_count  <= fetch_count;
      fetch_type  <= read_issue && read_state == READ_HEADER && header_index == 2'd0;
      word_type   <= fetch_type;
      if (word_type)
        body_calibration <= read_word[31:24] == FRAME_TYPE_CALIBRATION;
      if (read_issue)
        read_pointer <= read_pointer + 1'b1;

      case (read_state)
        READ_IDLE:
          if (read_pointer != committed) begin
            read_state   <= READ_HEADER;
            header_index <= '0;
          end
        READ_HEADER:
          if (read_issue) begin
            header_index <= header_index + 1'b1;
            if (header_index == 2'(HEADER_WORDS - 1))
              read_state <= READ_COUNT;
          end
        READ_COUNT:
          if (word_count) begin
            body_left  <= body_calibration ? {read_word[20:16], 4'b0000}
                                           : {1'b0, read_word[21:16], 2'b00} + {2'b00, read_word[21:16], 1'b0};
            read_state <= READ_BODY;
          end
        default:
          if (read_issue) begin
            body_left <= body_left - 1'b1;
            if (body_left == 1)
              read_state <= READ_IDLE;
          end
      endcase
    end

  // Registered byte output, refilled from the word queue. The valid flag
  // is kept twice: out_valid for the refill here and frame_valid for the
  // outbound stage, whose route and ring write decisions start from it, so
  // that each copy can be placed beside its readers.
  logic queue_ready;
  logic out_take;
  logic out_valid;

  assign queue_ready = queue_count != 0;
  assign out_take    = queue_ready && (!out_valid || frame_ready);
  assign queue_pop   = out_take && byte_index == 2'd3;

  always_ff @(posedge link_clk)
    if (local_rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      byte_index  <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (word_valid)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + word_valid - queue_pop;
      if (out_take)
        byte_index <= byte_index + 1'b1;
      if (out_take)
        out_valid <= 1'b1;
      else if (frame_ready)
        out_valid <= 1'b0;
    end

  (* keep *)
  always_ff @(posedge link_clk)
    if (local_rst)
      frame_valid <= 1'b0;
    else if (out_take)
      frame_valid <= 1'b1;
    else if (frame_ready)
      frame_valid <= 1'b0;

`ifndef SYNTHESIS
  always @(posedge link_clk)
    if (!local_rst && out_valid != frame_valid)
      $error("frame_assembler: the two copies of the output valid differ");
`endif

  always_ff @(posedge link_clk)
    if (word_valid) begin
      queue_word[queue_tail] <= read_word;
      queue_last[queue_tail] <= word_last;
    end

  always_ff @(posedge link_clk)
    if (out_take) begin
      frame_byte <= queue_word[queue_head][31 - 8*byte_index -: 8];
      frame_last <= queue_last[queue_head] && byte_index == 2'd3;
    end

endmodule
