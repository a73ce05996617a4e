// Outbound stage with the record and snapshot rings
module outbound_ring #(
  parameter int RECORD_RING_BASE    = 'h000000,
  parameter int RECORD_RING_WORDS   = 'hC00000,
  parameter int SNAPSHOT_RING_BASE  = 'hC00000,
  parameter int SNAPSHOT_RING_WORDS = 'h400000,
  parameter int FRAME_WORDS_MAX     = 384
) (
  input  logic            link_clk,
  input  logic            link_rst,

  // Record frames from the frame assembler, payload byte 0 first
  input  logic            frame_valid,
  input  logic [7:0]      frame_byte,
  input  logic            frame_last,
  output logic            frame_ready,

  // Snapshot frames
  input  logic            snapshot_valid,
  input  logic [7:0]      snapshot_byte,
  input  logic            snapshot_last,
  output logic            snapshot_ready,

  input  logic            paused,
  input  logic [23:0]     ring_frame_limit,

  // Record frames towards the arbiter, with the running count in bytes 4-7
  output logic            record_offer,
  output logic            record_valid,
  output logic [7:0]      record_byte,
  output logic            record_last,
  input  logic            record_ready,
  input  logic            record_start,
  input  logic            record_frame_sent,

  // Snapshot frames towards the arbiter
  output logic            snapshot_out_offer,
  output logic            snapshot_out_valid,
  output logic [7:0]      snapshot_out_byte,
  output logic            snapshot_out_last,
  input  logic            snapshot_out_ready,
  input  logic            snapshot_out_start,

  // Counts
  output logic [1:0][7:0] records_sent,
  output logic            drop_add_valid,
  output logic [1:0][31:0] drop_add,
  output logic            snapshot_discarded,
  output logic            snapshot_block,
  output logic [23:0]     ring_frames,
  output logic            ring_holds_frames,

  // Command FIFO towards ref_clk
  output logic            command_valid,
  input  logic            command_ready,
  output logic [33:0]     command_data,
  input  logic            command_open,

  // Completed reads from ref_clk
  input  logic            done_valid,
  output logic            done_ready,
  input  logic [33:0]     done_data,
  input  logic            done_open,

  input  logic            sdram_ready,
  output logic            sdram_ready_seen,

  // Read slots
  output logic [9:0]      record_slot_address,
  input  logic [31:0]     record_slot_data,
  output logic [8:0]      snapshot_slot_address,
  input  logic [31:0]     snapshot_slot_data
);

  // Local copy of link_rst, so that no logic here waits on the reset net
  // of the whole link. Everything below acts on it a cycle after link_rst.
  logic local_rst = 1'b1;

  (* keep *)
  always_ff @(posedge link_clk)
    local_rst <= link_rst;

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_DESC  = 2'd2;
  localparam logic [1:0] KIND_READ  = 2'd3;

  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_READING = 2'd1;
  localparam logic [1:0] SLOT_READY   = 2'd2;
  localparam logic [1:0] SLOT_SENDING = 2'd3;

  typedef logic [23:0] word_t;

  // Words of a stored frame with its descriptor, and the same less the
  // ring size, modulo 2^25. Both come from one adder on the byte count,
  // because 4 x the ring size is a multiple of four.
  function automatic logic [9:0] span_words(input logic [10:0] bytes);
    return 10'((12'(bytes) + 12'd7) >> 2);
  endfunction

  function automatic logic [24:0] span_back(input logic [10:0] bytes, input int ring_words);
    return 25'((27'(bytes) + 27'(7 - 4 * ring_words)) >> 2);
  endfunction

  // Move a pointer on by a span. Both sums are formed side by side, and the
  // one less the ring size is taken unless it went below zero (bit 24).
  function automatic word_t advance(input word_t pointer, input logic [9:0] span, input logic [24:0] back);
    logic [24:0] over;
    over = 25'(pointer) + back;
    return over[24] ? pointer + 24'(span) : over[23:0];
  endfunction

  // SDRAM ready from ref_clk
  logic ready_seen;

  sync_bit ready_sync (
    .clk (link_clk),
    .in  (sdram_ready),
    .out (ready_seen)
  );

  assign sdram_ready_seen = ready_seen;

  // Ring state. The ring goes down when either FIFO port closes, which a
  // ref_clk reset always causes, and comes back once both have reopened.
  logic ring_up;
  logic flush;
  logic flush_coming;

  // Flush in the cycle after a port is seen closed, from a register, so
  // that the flush drives no logic straight from the FIFO states. In the
  // cycle between, a closed port takes no command and delivers no
  // completion.
  assign flush_coming = ring_up && !flush && (!command_open || !done_open);

  always_ff @(posedge link_clk)
    if (local_rst)
      flush <= 1'b0;
    else
      flush <= flush_coming;

  // Route by a copy of the pause level registered here, one cycle after the
  // MAC's own
  logic paused_seen;

  always_ff @(posedge link_clk)
    if (local_rst)
      paused_seen <= 1'b0;
    else
      paused_seen <= paused;

  // Record ring pointers and counts
  word_t             write_pointer;
  word_t             read_pointer;
  logic [24:0]       used_words;
  logic [23:0]       stored;
  logic              stored_zero;
  logic [23:0]       unread;
  logic              unread_any;
  logic [1:0][31:0]  records_written;
  logic [1:0][31:0]  records_taken;
  logic              read_in_flight;
  // Each record slot is free, being read, ready or being sent. The states
  // are kept as a flag each, so that every event sets or clears one flag
  // and no state decision feeds a wide next-state decode. A slot is free
  // when no flag is set; no event can set a second flag, because each event
  // needs the state that it leaves.
  logic [1:0]        slot_reading;
  logic [1:0]        slot_ready;
  logic [1:0]        slot_sending;
  logic [1:0]        slot_free;

  assign slot_free = ~(slot_reading | slot_ready | slot_sending);

`ifndef SYNTHESIS
  always @(posedge link_clk)
    if (!local_rst)
      for (int s = 0; s < 2; s++)
        if (32'(slot_reading[s]) + 32'(slot_ready[s]) + 32'(slot_sending[s]) > 1)
          $error("outbound_ring: record slot %0d holds two states", s);
`endif
  logic [1:0][31:0]  slot_descriptor;
  logic              issue_slot;
  logic              send_slot;

  // Snapshot ring pointers and counts
  word_t             snapshot_write_pointer;
  word_t             snapshot_read_pointer;
  logic [24:0]       snapshot_used;
  logic [23:0]       snapshot_unread;
  logic              snapshot_unread_any;
  logic              snapshot_read_in_flight;
  logic [1:0]        snapshot_slot_state;
  logic [10:0]       snapshot_bytes;

  logic record_room;
  logic snapshot_room;

  // Judge the room from registered counts, which take in a closed write two
  // cycles after it closes. The next write may start before that, so the
  // room must hold two of the longest frames. A write lasts far longer than
  // the lag, so no third frame can be missing from the count.
  always_ff @(posedge link_clk) begin
    record_room   <= used_words + 25'(2 * (FRAME_WORDS_MAX + 1)) <= 25'(RECORD_RING_WORDS) &&
                     stored < ring_frame_limit;
    snapshot_room <= snapshot_used + 25'(2 * (FRAME_WORDS_MAX + 1)) <= 25'(SNAPSHOT_RING_WORDS);
  end

  // Record intake: a frame at the head of the assembler goes to the MAC
  // when the MAC starts it, to the ring, or is discarded
  typedef enum logic [1:0] {IN_IDLE, IN_BYPASS, IN_RING, IN_DROP} intake_t;
  typedef enum logic [1:0] {SN_IDLE, SN_RING, SN_DROP} snapshot_intake_t;
  typedef enum logic [1:0] {PORT_FREE, PORT_RECORD, PORT_SNAPSHOT} port_t;
  typedef enum logic [1:0] {OUT_IDLE, OUT_BYPASS, OUT_SLOT} output_t;

  intake_t          intake;
  snapshot_intake_t snapshot_intake;
  port_t            port;
  output_t          out_state;
  logic             snapshot_out_busy;

  logic bypass_candidate;
  logic to_ring;
  logic start_record_write;
  logic start_record_drop;
  logic issue_record_read;
  logic start_snapshot_write;
  logic start_snapshot_drop;
  logic issue_snapshot_read;
  logic port_idle;

  // Command register in front of the FIFO. Every decision below is taken
  // when it is empty, and its bookkeeping is done at once. It is loaded
  // only when empty, so that no decision waits on the FIFO's full flag. A
  // command every other cycle is twice the rate at which the words of a
  // frame arrive.
  logic        command_free;
  logic        command_load;
  logic [33:0] command_next;

  assign command_free = !command_valid;

  // The arbiter starts a frame one cycle after it saw the offer, so an
  // offered frame is kept for that cycle: a bypass frame does not go to the
  // ring, and a slot is offered only when no flush follows.
  logic bypass_offered;
  logic slot_offered;

  assign bypass_candidate = intake == IN_IDLE && frame_valid && !paused_seen && stored_zero &&
                            out_state == OUT_IDLE;
  assign slot_offered     = slot_ready[send_slot] && !flush && !flush_coming;
  assign to_ring          = intake == IN_IDLE && frame_valid && (paused_seen || !stored_zero) &&
                            !bypass_offered;

  always_ff @(posedge link_clk)
    if (local_rst)
      bypass_offered <= 1'b0;
    else
      bypass_offered <= bypass_candidate;
  assign port_idle        = port == PORT_FREE && !flush && command_free;

  // The command register goes to the snapshot ring only in every other
  // cycle, and only when the record ring did not ask for it in the cycle
  // before, so that no snapshot decision waits on a record decision. A
  // record command waits at most one cycle for it.
  logic record_wants;
  logic record_quiet;
  logic snapshot_phase;
  logic snapshot_turn;

  assign snapshot_turn = snapshot_phase && record_quiet;

  assign start_record_drop  = to_ring && (flush || !ring_up || !record_room);
  assign start_record_write = to_ring && !start_record_drop && port_idle && !snapshot_turn;

  // The same write, worked out for either value of the stored flag, for the
  // flag's own next state. The flag picks between the two in the last step,
  // so that its loop through the route decision is one LUT deep and the
  // route logic may lie away from the flag.
  logic ring_write_open;
  logic write_if_zero;
  logic write_if_some;

  assign ring_write_open = !flush && ring_up && record_room && port_idle && !snapshot_turn;
  assign write_if_zero   = intake == IN_IDLE && frame_valid && paused_seen && !bypass_offered &&
                           ring_write_open;
  assign write_if_some   = intake == IN_IDLE && frame_valid && !bypass_offered && ring_write_open;

`ifndef SYNTHESIS
  always @(posedge link_clk)
    if (!local_rst && start_record_write != (stored_zero ? write_if_zero : write_if_some))
      $error("outbound_ring: the expanded ring write differs from the route decision");
`endif

  assign issue_record_read = port_idle && !snapshot_turn && !start_record_write && ring_up &&
                             unread_any && !read_in_flight && slot_free[issue_slot];

  assign record_wants = (to_ring && !start_record_drop) ||
                        (ring_up && unread_any && !read_in_flight && slot_free[issue_slot]);

  always_ff @(posedge link_clk)
    if (local_rst) begin
      snapshot_phase <= 1'b0;
      record_quiet   <= 1'b0;
    end else begin
      snapshot_phase <= !snapshot_phase;
      record_quiet   <= !record_wants;
    end

  assign start_snapshot_drop  = snapshot_intake == SN_IDLE && snapshot_valid &&
                                (flush || !ring_up || !snapshot_room);
  assign start_snapshot_write = snapshot_intake == SN_IDLE && snapshot_valid && !start_snapshot_drop &&
                                port_idle && snapshot_turn;

  assign issue_snapshot_read = port_idle && snapshot_turn && !start_snapshot_write && ring_up &&
                               snapshot_unread_any && !snapshot_read_in_flight &&
                               snapshot_slot_state == SLOT_FREE;

  // Word packing for the ring write in progress
  logic        pack_take;
  logic [7:0]  pack_byte;
  logic        pack_last;
  logic [31:0] pack_word;
  logic [1:0]  pack_count;
  logic [10:0] pack_bytes;
  logic        word_pending;
  logic        descriptor_pending;
  logic        descriptor_due;
  logic [10:0] pack_length;
  logic [31:0] descriptor_word;
  logic [9:0]  descriptor_span;
  logic [24:0] descriptor_back;

  // Parsers of the intake streams and of the frames leaving for the MAC
  logic            record_take;
  logic            snapshot_take;
  logic            out_take;
  logic            parse_take;
  logic [7:0]      parse_byte;
  logic            parse_last;
  logic [3:0]      out_header;
  logic [1:0][7:0] intake_records;
  logic            intake_snapshot_block;
  logic [15:0]     out_record_total;
  logic [1:0][7:0] out_records;

  /* verilator lint_off PINCONNECTEMPTY */
  outbound_parse intake_parse (
    .link_clk       (link_clk),
    .link_rst       (local_rst),
    .take           (record_take),
    .data           (frame_byte),
    .last           (frame_last),
    .position       (),
    .frame_type     (),
    .record_total   (),
    .block_records  (intake_records),
    .snapshot_block ()
  );

  outbound_parse snapshot_parse (
    .link_clk       (link_clk),
    .link_rst       (local_rst),
    .take           (snapshot_take),
    .data           (snapshot_byte),
    .last           (snapshot_last),
    .position       (),
    .frame_type     (),
    .record_total   (),
    .block_records  (),
    .snapshot_block (intake_snapshot_block)
  );

  outbound_parse out_parse (
    .link_clk       (link_clk),
    .link_rst       (local_rst),
    .take           (parse_take),
    .data           (parse_byte),
    .last           (parse_last),
    .position       (),
    .frame_type     (),
    .record_total   (out_record_total),
    .block_records  (out_records),
    .snapshot_block ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A ring write takes a byte while the port is its own and no word or
  // descriptor waits. The two flags are registered from the next state of
  // the port and of the pending flags, worked out beside the sequence
  // below, so that the byte handshake and the packing enables start from a
  // register and not from the port state.
  port_t port_next;
  logic  word_pending_next;
  logic  descriptor_pending_next;
  logic  record_open;
  logic  snapshot_open;
  logic  move_word;

  // Intake handshakes
  always_comb begin
    case (intake)
      IN_BYPASS: frame_ready = record_ready;
      IN_RING:   frame_ready = record_open;
      IN_DROP:   frame_ready = 1'b1;
      default:   frame_ready = 1'b0;
    endcase
    case (snapshot_intake)
      SN_RING: snapshot_ready = snapshot_open;
      SN_DROP: snapshot_ready = 1'b1;
      default: snapshot_ready = 1'b0;
    endcase
  end

  assign record_take   = frame_valid && frame_ready;
  assign snapshot_take = snapshot_valid && snapshot_ready;

  assign pack_take = port == PORT_RECORD ? (intake == IN_RING && record_take) :
                     port == PORT_SNAPSHOT ? (snapshot_intake == SN_RING && snapshot_take) : 1'b0;
  assign pack_byte = port == PORT_RECORD ? frame_byte : snapshot_byte;
  assign pack_last = port == PORT_RECORD ? frame_last : snapshot_last;

  // Command of this cycle
  assign move_word = (port == PORT_RECORD || port == PORT_SNAPSHOT) && command_free && !flush &&
                     (word_pending || descriptor_pending);

  // The five sources exclude each other: a word moves only while the port
  // is taken, the starts and reads only while it is free, the record ring
  // and the snapshot ring take turns, and a read waits for a start of its
  // own ring. The command is therefore an OR of masked sources, with no
  // priority chain.
  always_comb begin
    command_load = move_word || start_record_write || issue_record_read || start_snapshot_write ||
                   issue_snapshot_read;
    command_next =
      ({34{move_word}} & (word_pending ? {KIND_DATA, pack_word} : {KIND_DESC, descriptor_word})) |
      ({34{start_record_write}} & {KIND_START, 1'b0, 7'd0, word_t'(RECORD_RING_BASE) + write_pointer}) |
      ({34{issue_record_read}} &
       {KIND_READ, 1'b0, 1'b0, issue_slot, 5'd0, word_t'(RECORD_RING_BASE) + read_pointer}) |
      ({34{start_snapshot_write}} &
       {KIND_START, 1'b1, 7'd0, word_t'(SNAPSHOT_RING_BASE) + snapshot_write_pointer}) |
      ({34{issue_snapshot_read}} &
       {KIND_READ, 1'b1, 2'd0, 5'd0, word_t'(SNAPSHOT_RING_BASE) + snapshot_read_pointer});
  end

  always_ff @(posedge link_clk)
    if (local_rst || flush)
      command_valid <= 1'b0;
    else if (command_load)
      command_valid <= 1'b1;
    else if (command_ready)
      command_valid <= 1'b0;

  // Load the word in every cycle in which the register is free. The word
  // counts only while command_valid is set, so the decisions drive the
  // data and not the enables of 34 flip-flops.
  always_ff @(posedge link_clk)
    if (command_free)
      command_data <= command_next;
  assign done_ready   = 1'b1;

  // Completions, with the ring in bit 33 and the slot in bit 32. One that
  // arrives while the ring is down was issued before the flush, because the
  // done FIFO may close a few cycles after the command FIFO.
  logic        done_record;
  logic        done_snapshot;
  logic        done_slot;
  logic        done_held;
  logic [33:0] done_word;
  logic [9:0]  done_span;
  logic [24:0] done_back;

  // Take every completion into a register first, away from the FIFO memory,
  // with the span of its frame
  always_ff @(posedge link_clk) begin
    done_held <= done_valid && !local_rst;
    done_word <= done_data;
    done_span <= span_words(done_data[26:16]);
    done_back <= done_data[33] ? span_back(done_data[26:16], SNAPSHOT_RING_WORDS) :
                                 span_back(done_data[26:16], RECORD_RING_WORDS);
  end

  assign done_record   = done_held && ring_up && !done_word[33];
  assign done_snapshot = done_held && ring_up && done_word[33];
  assign done_slot     = done_word[32];

  // Ring writes that close in this cycle, and a write cut by the flush
  logic close_record;
  logic close_snapshot;
  logic cut_record_closed;
  logic cut_snapshot_closed;

  assign close_record        = port == PORT_RECORD && move_word && !word_pending;
  assign close_snapshot      = port == PORT_SNAPSHOT && move_word && !word_pending;
  assign cut_record_closed   = flush && intake == IN_RING && descriptor_pending;
  assign cut_snapshot_closed = flush && snapshot_intake == SN_RING && descriptor_pending;

  // Next port and pending state for the registered intake flags
  always_comb begin
    port_next               = port;
    word_pending_next       = word_pending;
    descriptor_pending_next = descriptor_pending;
    if (flush) begin
      port_next               = PORT_FREE;
      word_pending_next       = 1'b0;
      descriptor_pending_next = 1'b0;
    end else begin
      if (start_record_write)
        port_next = PORT_RECORD;
      else if (start_snapshot_write)
        port_next = PORT_SNAPSHOT;
      else if (close_record || close_snapshot)
        port_next = PORT_FREE;
      if (move_word) begin
        if (word_pending)
          word_pending_next = 1'b0;
        else
          descriptor_pending_next = 1'b0;
      end
      if (pack_take) begin
        if (pack_count == 2'd3 || pack_last)
          word_pending_next = 1'b1;
        if (pack_last)
          descriptor_pending_next = 1'b1;
      end
    end
  end

  always_ff @(posedge link_clk)
    if (local_rst) begin
      record_open   <= 1'b0;
      snapshot_open <= 1'b0;
    end else begin
      record_open   <= port_next == PORT_RECORD && !word_pending_next && !descriptor_pending_next;
      snapshot_open <= port_next == PORT_SNAPSHOT && !word_pending_next && !descriptor_pending_next;
    end

`ifndef SYNTHESIS
  always @(posedge link_clk)
    if (!local_rst && (record_open != (port == PORT_RECORD && !word_pending && !descriptor_pending) ||
                       snapshot_open != (port == PORT_SNAPSHOT && !word_pending && !descriptor_pending)))
      $error("outbound_ring: a registered intake flag differs from the port state");
`endif

  // Frames towards the MAC
  logic       reader_start;
  logic       reader_valid;
  logic [7:0] reader_byte;
  logic       reader_last;
  logic       take_slot;
  logic       take_bypass;
  logic [31:0] tx_count;
  logic [7:0] source_byte;

  assign take_slot   = record_start && out_state == OUT_IDLE && slot_ready[send_slot] && !flush;
  assign take_bypass = record_start && out_state == OUT_IDLE && !take_slot && bypass_offered;

  always_comb begin
    case (out_state)
      OUT_BYPASS: begin
        record_valid = frame_valid;
        source_byte  = frame_byte;
        record_last  = frame_last;
      end
      OUT_SLOT: begin
        record_valid = reader_valid;
        source_byte  = reader_byte;
        record_last  = reader_last;
      end
      default: begin
        record_valid = 1'b0;
        source_byte  = frame_byte;
        record_last  = 1'b0;
      end
    endcase
    // The running count replaces bytes 4-7 as the frame leaves
    case (out_header)
      4'd4:    record_byte = tx_count[31:24];
      4'd5:    record_byte = tx_count[23:16];
      4'd6:    record_byte = tx_count[15:8];
      4'd7:    record_byte = tx_count[7:0];
      default: record_byte = source_byte;
    endcase
  end

  // Offer a frame apart from the bytes of the frame in progress, so that the
  // offer drives only the arbiter's pick
  assign record_offer = out_state == OUT_IDLE && (bypass_candidate || slot_offered);
  assign out_take     = out_state != OUT_IDLE && record_valid && record_ready;

  // Parse the frames towards the MAC a cycle behind the bytes. The record
  // counts are complete at the flags byte of the last record, long before
  // the last byte, and they hold until the next record frame starts, which
  // is after the MAC has reported this one sent. records_sent is therefore
  // valid with record_frame_sent. The position of the running count is
  // counted here without the parser.
  always_ff @(posedge link_clk) begin
    parse_take <= out_take && !local_rst;
    parse_byte <= source_byte;
    parse_last <= record_last;
  end

  always_ff @(posedge link_clk)
    if (local_rst)
      out_header <= '0;
    else if (out_take)
      out_header <= record_last ? 4'd0 : out_header[3] ? out_header : out_header + 1'b1;
  assign reader_start = take_slot;

  ring_slot_reader #(.ADDRESS_BITS(10)) record_reader (
    .link_clk       (link_clk),
    .link_rst       (local_rst),
    .start          (reader_start),
    .base           ({send_slot, 9'd0}),
    .bytes          (slot_descriptor[send_slot][26:16]),
    .busy           (),
    .memory_address (record_slot_address),
    .memory_data    (record_slot_data),
    .out_valid      (reader_valid),
    .out_byte       (reader_byte),
    .out_last       (reader_last),
    .out_ready      (record_ready && out_state == OUT_SLOT)
  );

  logic snapshot_take_slot;
  logic snapshot_out_valid_reader;

  assign snapshot_take_slot = snapshot_out_start && !snapshot_out_busy &&
                              snapshot_slot_state == SLOT_READY && !flush;

  ring_slot_reader #(.ADDRESS_BITS(9)) snapshot_reader (
    .link_clk       (link_clk),
    .link_rst       (local_rst),
    .start          (snapshot_take_slot),
    .base           (9'd0),
    .bytes          (snapshot_bytes),
    .busy           (),
    .memory_address (snapshot_slot_address),
    .memory_data    (snapshot_slot_data),
    .out_valid      (snapshot_out_valid_reader),
    .out_byte       (snapshot_out_byte),
    .out_last       (snapshot_out_last),
    .out_ready      (snapshot_out_ready)
  );

  assign snapshot_out_offer = !snapshot_out_busy && snapshot_slot_state == SLOT_READY && !flush &&
                              !flush_coming;
  assign snapshot_out_valid = snapshot_out_busy && snapshot_out_valid_reader;

  // Drops, reported through a pipeline. A frame dropped at the intake is
  // registered with its records. The records stored at a flush are those
  // written less those taken since the last flush, formed a cycle after it.
  // The report adds whatever is due in its cycle.
  logic             record_frame_done;
  logic             intake_dropped;
  logic [1:0][7:0]  intake_dropped_records;
  logic             flush_seen;
  logic [1:0][31:0] flush_written;
  logic [1:0][31:0] flush_taken;
  logic             flush_due;
  logic [1:0][31:0] flush_records;
  logic [1:0][31:0] drop_now;
  logic             drop_any;

  assign record_frame_done = record_take && frame_last;

  always_ff @(posedge link_clk) begin
    intake_dropped         <= !local_rst && ((intake == IN_DROP && record_frame_done) || cut_record_closed);
    intake_dropped_records <= intake_records;
    flush_seen             <= !local_rst && flush;
    flush_written          <= records_written;
    flush_taken            <= records_taken;
    flush_due              <= !local_rst && flush_seen;
    for (int b = 0; b < 2; b++)
      flush_records[b] <= flush_written[b] - flush_taken[b];
  end

  always_comb begin
    drop_now = '0;
    for (int b = 0; b < 2; b++)
      drop_now[b] = (intake_dropped ? 32'(intake_dropped_records[b]) : 32'd0) +
                    (flush_due ? flush_records[b] : 32'd0);
    drop_any = intake_dropped || (flush_due && flush_records != '0);
  end

  always_ff @(posedge link_clk)
    if (local_rst) begin
      drop_add_valid     <= 1'b0;
      drop_add           <= '0;
      snapshot_discarded <= 1'b0;
      snapshot_block     <= 1'b0;
    end else begin
      drop_add_valid     <= drop_any;
      drop_add           <= drop_now;
      snapshot_discarded <= (snapshot_intake == SN_DROP && snapshot_take && snapshot_last) ||
                            cut_snapshot_closed;
      snapshot_block     <= intake_snapshot_block;
    end

  assign records_sent = out_records;

  // Step a count by one up, one down or not at all, with a single adder
  function automatic logic [23:0] step(input logic [23:0] count, input logic up, input logic down);
    return count + (up && !down ? 24'd1 : !up && down ? '1 : 24'd0);
  endfunction

  // Whether a count is 1 once the steps still due are taken
  function automatic logic single(input logic [23:0] count, input logic up, input logic down);
    if (up == down)
      return count == 24'd1;
    return up ? count == 24'd0 : count == 24'd2;
  endfunction

  // A ring write counts as stored from its first command, and leaves the
  // count when the MAC takes it from its slot. The stored, unread and
  // snapshot unread counts take the steps of the cycle before, from
  // registers, so that no decision drives their adders. Their flags are
  // registered and follow the steps of this cycle. The stored flag decides
  // the route in the same cycle as the MAC start.
  logic stored_add;
  logic record_read_fire;
  logic snapshot_read_fire;
  logic stored_up;
  logic stored_down;
  logic unread_up;
  logic unread_down;
  logic snapshot_unread_up;
  logic snapshot_unread_down;

  assign stored_add         = start_record_write;
  assign record_read_fire   = issue_record_read;
  assign snapshot_read_fire = issue_snapshot_read;

  always_ff @(posedge link_clk)
    if (local_rst) begin
      stored_up            <= 1'b0;
      stored_down          <= 1'b0;
      unread_up            <= 1'b0;
      unread_down          <= 1'b0;
      snapshot_unread_up   <= 1'b0;
      snapshot_unread_down <= 1'b0;
    end else begin
      stored_up            <= stored_add;
      stored_down          <= take_slot;
      unread_up            <= close_record;
      unread_down          <= record_read_fire;
      snapshot_unread_up   <= close_snapshot;
      snapshot_unread_down <= snapshot_read_fire;
    end

  // The status bit comes from a copy of the stored flag, so that the
  // register file's read does not pull the flag away from the route logic
  logic stored_zero_next;
  (* keep *) logic stored_zero_status = 1'b1;

  assign stored_zero_next = flush || (stored_zero ? !(write_if_zero && !take_slot)
                                                  : take_slot && !write_if_some &&
                                                    single(stored, stored_up, stored_down));

  (* keep *)
  always_ff @(posedge link_clk)
    if (local_rst)
      stored_zero_status <= 1'b1;
    else
      stored_zero_status <= stored_zero_next;

  assign ring_frames       = stored;
  assign ring_holds_frames = !stored_zero_status;

  // Register the changes of the used words before they reach the counts
  logic [9:0]       used_add;
  logic [9:0]       used_free;
  logic [9:0]       snapshot_add;
  logic [9:0]       snapshot_free;

  always_ff @(posedge link_clk)
    if (local_rst || flush) begin
      used_add      <= '0;
      used_free     <= '0;
      snapshot_add  <= '0;
      snapshot_free <= '0;
    end else begin
      used_add      <= close_record ? descriptor_span : '0;
      used_free     <= done_record ? done_span : '0;
      snapshot_add  <= close_snapshot ? descriptor_span : '0;
      snapshot_free <= done_snapshot ? done_span : '0;
    end

  // Sequence the streams, the ring pointers and the slots
  always_ff @(posedge link_clk)
    if (local_rst) begin
      ring_up                 <= 1'b0;
      intake                  <= IN_IDLE;
      snapshot_intake         <= SN_IDLE;
      port                    <= PORT_FREE;
      out_state               <= OUT_IDLE;
      snapshot_out_busy       <= 1'b0;
      write_pointer           <= '0;
      read_pointer            <= '0;
      used_words              <= '0;
      stored                  <= '0;
      stored_zero             <= 1'b1;
      unread                  <= '0;
      unread_any              <= 1'b0;
      records_written         <= '0;
      records_taken           <= '0;
      read_in_flight          <= 1'b0;
      slot_reading            <= '0;
      slot_ready              <= '0;
      slot_sending            <= '0;
      slot_descriptor         <= '0;
      issue_slot              <= 1'b0;
      send_slot               <= 1'b0;
      snapshot_write_pointer  <= '0;
      snapshot_read_pointer   <= '0;
      snapshot_used           <= '0;
      snapshot_unread         <= '0;
      snapshot_unread_any     <= 1'b0;
      snapshot_read_in_flight <= 1'b0;
      snapshot_slot_state     <= SLOT_FREE;
      snapshot_bytes          <= '0;
      pack_word               <= '0;
      pack_count              <= '0;
      pack_bytes              <= '0;
      word_pending            <= 1'b0;
      descriptor_pending      <= 1'b0;
      descriptor_due          <= 1'b0;
      pack_length             <= '0;
      descriptor_word         <= '0;
      descriptor_span         <= '0;
      descriptor_back         <= '0;
      tx_count                <= '0;
    end else begin
      stored      <= flush ? 24'd0 : step(stored, stored_up, stored_down);
      stored_zero <= stored_zero_next;

      // Ring up and down
      if (flush)
        ring_up <= 1'b0;
      else if (!ring_up && command_open && done_open && ready_seen)
        ring_up <= 1'b1;

      // Record intake. A ring write cut by the flush is discarded, counted
      // once its last byte has passed.
      case (intake)
        IN_IDLE:
          if (take_bypass)
            intake <= IN_BYPASS;
          else if (start_record_drop)
            intake <= IN_DROP;
          else if (start_record_write)
            intake <= IN_RING;
        IN_BYPASS, IN_DROP:
          if (record_frame_done)
            intake <= IN_IDLE;
        default:
          if (cut_record_closed || close_record)
            intake <= IN_IDLE;
          else if (flush)
            intake <= record_frame_done ? IN_IDLE : IN_DROP;
      endcase

      // Snapshot intake
      case (snapshot_intake)
        SN_IDLE:
          if (start_snapshot_drop)
            snapshot_intake <= SN_DROP;
          else if (start_snapshot_write)
            snapshot_intake <= SN_RING;
        SN_DROP:
          if (snapshot_take && snapshot_last)
            snapshot_intake <= SN_IDLE;
        default:
          if (cut_snapshot_closed || close_snapshot)
            snapshot_intake <= SN_IDLE;
          else if (flush)
            snapshot_intake <= snapshot_take && snapshot_last ? SN_IDLE : SN_DROP;
      endcase

      // Pack the bytes of a ring write into words and close with the
      // descriptor: length in bytes and the records of each block
      pack_length <= pack_bytes + 1'b1;
      if (flush) begin
        port               <= PORT_FREE;
        word_pending       <= 1'b0;
        descriptor_pending <= 1'b0;
        descriptor_due     <= 1'b0;
        pack_count         <= '0;
        pack_bytes         <= '0;
      end else begin
        if (start_record_write)
          port <= PORT_RECORD;
        else if (start_snapshot_write)
          port <= PORT_SNAPSHOT;
        else if (close_record || close_snapshot)
          port <= PORT_FREE;

        if (move_word) begin
          if (word_pending)
            word_pending <= 1'b0;
          else
            descriptor_pending <= 1'b0;
        end

        if (pack_take) begin
          pack_count <= pack_last ? 2'd0 : pack_count + 1'b1;
          pack_bytes <= pack_last ? 11'd0 : pack_bytes + 1'b1;
          // Align a short last word to the top
          case (pack_count)
            2'd0:    pack_word <= {pack_byte, 24'd0};
            2'd1:    pack_word <= {pack_word[31:24], pack_byte, 16'd0};
            2'd2:    pack_word <= {pack_word[31:16], pack_byte, 8'd0};
            default: pack_word <= {pack_word[31:8], pack_byte};
          endcase
          if (pack_count == 2'd3 || pack_last)
            word_pending <= 1'b1;
          if (pack_last)
            descriptor_pending <= 1'b1;
        end

        // Fill in the descriptor a cycle after the last byte, from
        // registers. It leaves behind the last word, two cycles after the
        // last byte at the earliest, and the records of the frame stay in
        // the parser until the port takes the next frame.
        descriptor_due <= pack_take && pack_last;
        if (descriptor_due) begin
          descriptor_word <= port == PORT_RECORD ? {5'd0, pack_length, intake_records[1], intake_records[0]} :
                                                   {5'd0, pack_length, 16'd0};
          descriptor_span <= span_words(pack_length);
          descriptor_back <= port == PORT_RECORD ? span_back(pack_length, RECORD_RING_WORDS) :
                                                   span_back(pack_length, SNAPSHOT_RING_WORDS);
        end
      end

      // Record ring bookkeeping
      if (flush) begin
        write_pointer  <= '0;
        read_pointer   <= '0;
        used_words     <= '0;
        unread         <= '0;
        unread_any     <= 1'b0;
        records_written <= '0;
        records_taken   <= '0;
        read_in_flight <= 1'b0;
        issue_slot     <= out_state == OUT_SLOT ? !send_slot : send_slot;
        slot_reading   <= '0;
        slot_ready     <= '0;
        snapshot_write_pointer  <= '0;
        snapshot_read_pointer   <= '0;
        snapshot_used           <= '0;
        snapshot_unread         <= '0;
        snapshot_unread_any     <= 1'b0;
        snapshot_read_in_flight <= 1'b0;
        if (snapshot_slot_state != SLOT_SENDING)
          snapshot_slot_state <= SLOT_FREE;
      end else begin
        unread <= step(unread, unread_up, unread_down);
        // Step the flag with the count, so that no decision waits on its sum
        if (close_record && !record_read_fire)
          unread_any <= 1'b1;
        else if (record_read_fire && !close_record)
          unread_any <= !single(unread, unread_up, unread_down);
        used_words <= used_words + 25'(used_add) - 25'(used_free);
        for (int b = 0; b < 2; b++) begin
          if (close_record)
            records_written[b] <= records_written[b] + 32'(descriptor_word[8*b +: 8]);
          if (take_slot)
            records_taken[b] <= records_taken[b] + 32'(slot_descriptor[send_slot][8*b +: 8]);
        end
        if (close_record)
          write_pointer <= advance(write_pointer, descriptor_span, descriptor_back);

        // Reads of the record ring, one in flight at a time
        if (record_read_fire) begin
          read_in_flight         <= 1'b1;
          slot_reading[issue_slot] <= 1'b1;
          issue_slot             <= !issue_slot;
        end
        if (done_record) begin
          read_in_flight             <= 1'b0;
          slot_reading[done_slot]    <= 1'b0;
          slot_ready[done_slot]      <= 1'b1;
          slot_descriptor[done_slot] <= done_word[31:0];
          read_pointer               <= advance(read_pointer, done_span, done_back);
        end
        if (take_slot) begin
          slot_ready[send_slot]   <= 1'b0;
          slot_sending[send_slot] <= 1'b1;
        end

        // Snapshot ring
        snapshot_unread <= step(snapshot_unread, snapshot_unread_up, snapshot_unread_down);
        if (close_snapshot && !snapshot_read_fire)
          snapshot_unread_any <= 1'b1;
        else if (snapshot_read_fire && !close_snapshot)
          snapshot_unread_any <= !single(snapshot_unread, snapshot_unread_up, snapshot_unread_down);
        snapshot_used   <= snapshot_used + 25'(snapshot_add) - 25'(snapshot_free);
        if (close_snapshot)
          snapshot_write_pointer <= advance(snapshot_write_pointer, descriptor_span, descriptor_back);
        if (snapshot_read_fire) begin
          snapshot_read_in_flight <= 1'b1;
          snapshot_slot_state     <= SLOT_READING;
        end
        if (done_snapshot) begin
          snapshot_read_in_flight <= 1'b0;
          snapshot_slot_state     <= SLOT_READY;
          snapshot_bytes          <= done_word[26:16];
          snapshot_read_pointer   <= advance(snapshot_read_pointer, done_span, done_back);
        end
        if (snapshot_take_slot)
          snapshot_slot_state <= SLOT_SENDING;
      end

      // Frames towards the MAC
      case (out_state)
        OUT_IDLE:
          if (take_slot)
            out_state <= OUT_SLOT;
          else if (take_bypass)
            out_state <= OUT_BYPASS;
        default:
          if (out_take && record_last) begin
            out_state <= OUT_IDLE;
            if (out_state == OUT_SLOT) begin
              slot_sending[send_slot] <= 1'b0;
              send_slot             <= !send_slot;
            end
          end
      endcase

      // Count the records of a frame into the running count once the MAC
      // reports it sent
      if (record_frame_sent)
        tx_count <= tx_count + 32'(out_record_total);

      if (snapshot_take_slot)
        snapshot_out_busy <= 1'b1;
      else if (snapshot_out_busy && snapshot_out_valid && snapshot_out_ready && snapshot_out_last) begin
        snapshot_out_busy   <= 1'b0;
        snapshot_slot_state <= SLOT_FREE;
      end
    end

endmodule
