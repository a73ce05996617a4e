// Event counters
module link_counters #(
  parameter int BITS = 8
) (
  input  logic                 link_clk,
  input  logic                 link_rst,
  input  logic                 proc_clk,

  input  logic [1:0][6:0][9:0] proc_amount,
  input  logic [2:0][BITS-1:0] link_counts_gray,
  input  logic                 record_frame_sent,
  input  logic [1:0][7:0]      records_add,
  input  logic [1:0][31:0]     output_add,

  input  logic [4:0]           read_index,
  output logic [31:0]          read_value,
  output logic                 ready
);

  // Slots 0-13 are block counts from proc_clk, seven per block in the order
  // of proc_amount, 14 frames sent, 15, 20 and 21 the receive counts and
  // 16-19 the link_clk amounts (records A, records B, output drops A and B).
  // Two slots feed each DROPS_OUTPUT word, and they are never visited one
  // after the other.
  localparam int SLOTS = 22;
  localparam int WORDS = 32;
  localparam int KINDS = 7;

  function automatic logic is_pending(input int slot);
    return slot >= 16 && slot < 20;
  endfunction

  function automatic logic [4:0] slot_word(input int slot);
    if (slot < 14)
      return 5'(8 * (slot / KINDS) + (slot % KINDS == 0 ? 0 : slot % KINDS + 1));
    case (slot)
      14:      return 5'd16;
      15:      return 5'd17;
      16:      return 5'd1;
      17:      return 5'd9;
      18:      return 5'd7;
      19:      return 5'd15;
      20:      return 5'd18;
      default: return 5'd19;
    endcase
  endfunction

  // Hold proc_clk counts while link_clk is in reset or stopped
  logic link_absent;

  sync_bit #(.INIT(1'b1)) absent_sync (
    .clk (proc_clk),
    .in  (link_rst),
    .out (link_absent)
  );

  // Gray counts of the gray slots in link_clk
  logic [SLOTS-1:0][BITS-1:0] slot_gray;

  for (genvar b = 0; b < 2; b++) begin : block_events
    for (genvar e = 0; e < KINDS; e++) begin : event_count
      localparam int AMOUNT_BITS = e == 1 ? 2 : e >= 5 ? 10 : 1;

      link_count_source #(.BITS(BITS), .AMOUNT_BITS(AMOUNT_BITS)) source (
        .source_clk  (proc_clk),
        .dest_absent (link_absent),
        .amount      (proc_amount[b][e][AMOUNT_BITS-1:0]),
        .dest_clk    (link_clk),
        .count_gray  (slot_gray[KINDS*b + e])
      );
    end
  end

  logic [BITS-1:0] frames_sent      = '0;
  logic [BITS-1:0] frames_sent_gray = '0;
  logic [BITS-1:0] frames_sent_next;

  assign frames_sent_next = frames_sent + 1'b1;

  always_ff @(posedge link_clk)
    if (record_frame_sent) begin
      frames_sent      <= frames_sent_next;
      frames_sent_gray <= frames_sent_next ^ (frames_sent_next >> 1);
    end

  assign slot_gray[14]    = frames_sent_gray;
  assign slot_gray[15]    = link_counts_gray[0];
  assign slot_gray[19:16] = '0;
  assign slot_gray[21:20] = link_counts_gray[2:1];

  logic [31:0][4:0] word_table;
  logic [31:0]      pending_table;

  always_comb
    for (int s = 0; s < 32; s++) begin
      word_table[s]    = s < SLOTS ? slot_word(s) : 5'd0;
      pending_table[s] = is_pending(s);
    end

  // Counter words and the count last taken from each slot. Nothing here is
  // reset by link_rst, so the counters run on through it. The words are
  // cleared once after power-up.
  logic [31:0]     counter_ram [WORDS];
  logic [BITS-1:0] taken_ram [WORDS];
  logic            clearing    = 1'b1;
  logic [4:0]      clear_index = '0;
  logic [4:0]      service     = '0;
  logic [4:0]      visit;

  assign visit = clearing ? clear_index : service;

  // Link amounts wait in a register until their slot is visited
  logic [3:0][31:0] pending = '0;
  logic [3:0][31:0] pending_add;
  logic [3:0]       pending_take = '0;
  logic             clearing_next;
  logic [4:0]       service_next;

  assign pending_add = {output_add[1], output_add[0], 32'(records_add[1]), 32'(records_add[0])};

  // Decide from the next visit a cycle ahead, so that the adders see a
  // register
  assign clearing_next = clearing && clear_index != 5'(WORDS - 1);
  assign service_next  = clearing ? service : service == 5'(SLOTS - 1) ? '0 : service + 1'b1;

  always_ff @(posedge link_clk)
    for (int k = 0; k < 4; k++)
      pending_take[k] <= !clearing_next && service_next == 5'(16 + k);

  // Take the amounts into a register here first, because the accounting
  // that sends them is placed apart
  logic [3:0][31:0] pending_in = '0;

  always_ff @(posedge link_clk) begin
    pending_in <= pending_add;
    for (int k = 0; k < 4; k++)
      pending[k] <= (pending_take[k] ? 32'd0 : pending[k]) + pending_in[k];
  end

  // Visits run through five stages: a group of four slots, one slot, the
  // step since its last visit, the counter word read, and the write back
  localparam int GROUPS = (SLOTS + 3) / 4;

  logic [GROUPS-1:0][3:0][BITS-1:0] group_gray;
  logic                  pick_valid = 1'b0;
  logic                  pick_clearing;
  logic [4:0]            pick_slot;
  logic [3:0][BITS-1:0]  pick_gray;
  logic [31:0]           pick_pending;

  logic            step_valid  = 1'b0;
  logic            step_update = 1'b0;
  logic [4:0]      step_slot;
  logic [4:0]      step_word;
  logic            step_is_pending;
  logic [31:0]     step_pending;
  logic [BITS-1:0] pick_gray_one;
  logic [BITS-1:0] pick_count;
  logic [BITS-1:0] step_count;
  logic [BITS-1:0] step_delta;

  logic            add_valid = 1'b0;
  logic [4:0]      add_word;
  logic [31:0]     add_amount;

  logic            write_valid = 1'b0;
  logic [4:0]      write_word;
  logic [31:0]     write_base;
  logic [31:0]     write_amount;

  logic [4:0]      ram_address;
  logic            ram_write;
  logic [31:0]     ram_data;

  always_comb begin
    pick_gray_one = pick_gray[pick_slot[1:0]];
    for (int i = 0; i < BITS; i++)
      pick_count[i] = ^(pick_gray_one >> i);
  end

  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 4; i++)
        group_gray[g][i] = 4*g + i < SLOTS ? slot_gray[4*g + i] : '0;

  always_ff @(posedge link_clk) begin
    pick_valid        <= 1'b1;
    pick_clearing     <= clearing;
    pick_slot         <= visit;
    pick_gray         <= group_gray[visit[4:2]];
    pick_pending      <= pending[visit[1:0]];
  end

  always_ff @(posedge link_clk) begin
    step_valid      <= pick_valid;
    step_update     <= pick_valid && !pick_clearing;
    step_slot       <= pick_slot;
    step_word       <= word_table[pick_slot];
    step_is_pending <= pending_table[pick_slot];
    step_count      <= pick_count;
    step_pending    <= pick_pending;
  end

  assign step_delta = step_count - taken_ram[step_slot];

  always_ff @(posedge link_clk)
    if (clearing)
      taken_ram[clear_index] <= '0;
    else if (step_valid && !step_is_pending)
      taken_ram[step_slot] <= step_count;

  always_ff @(posedge link_clk) begin
    add_valid  <= step_valid && step_update;
    add_word   <= step_word;
    add_amount <= step_is_pending ? step_pending : 32'(step_delta);
  end

  // Read, then add and write a cycle later. Two visits in a row never share
  // a word.
  always_ff @(posedge link_clk) begin
    write_valid  <= add_valid;
    write_word   <= add_word;
    write_base   <= counter_ram[add_word];
    write_amount <= add_amount;
  end

  assign ram_address = clearing ? clear_index : write_word;
  assign ram_write   = clearing || write_valid;
  assign ram_data    = clearing ? 32'd0 : write_base + write_amount;
  assign ready       = !clearing;

  // Register the read. The index is held from the request onwards, and the
  // register file takes the value two cycles after that.
  always_ff @(posedge link_clk)
    read_value <= counter_ram[read_index];

  always_ff @(posedge link_clk)
    if (ram_write)
      counter_ram[ram_address] <= ram_data;

  // Sweep every word once after power-up, then visit one slot per cycle
  always_ff @(posedge link_clk)
    if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 5'(WORDS - 1))
        clearing <= 1'b0;
    end else begin
      service <= service_next;
    end

endmodule
