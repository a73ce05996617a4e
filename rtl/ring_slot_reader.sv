// Ring slot reader
module ring_slot_reader #(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    link_clk,
  input  logic                    link_rst,

  // Start a frame of the given length at a slot base
  input  logic                    start,
  input  logic [ADDRESS_BITS-1:0] base,
  input  logic [10:0]             bytes,
  output logic                    busy,

  output logic [ADDRESS_BITS-1:0] memory_address,
  input  logic [31:0]             memory_data,

  output logic                    out_valid,
  output logic [7:0]              out_byte,
  output logic                    out_last,
  input  logic                    out_ready
);

  logic [10:0] bytes_left;
  logic        at_last;
  logic [8:0]  words_left;
  logic        fetch_valid;
  logic        word_valid;
  logic [31:0] word_data;

  // Word queue in front of the byte output
  logic [31:0] queue_word [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  byte_index;
  logic        issue;
  logic        take;
  logic        pop;

  // Take the start and its frame into registers first, so that the start
  // decision of the arbiter drives no more than these. The frame begins a
  // cycle later, long before the MAC needs its first payload byte.
  logic                    starting;
  logic [ADDRESS_BITS-1:0] start_base;
  logic [10:0]             start_bytes;

  always_ff @(posedge link_clk) begin
    starting    <= start && !link_rst;
    start_base  <= base;
    start_bytes <= bytes;
  end

  assign issue = busy && words_left != 0 && queue_count + fetch_valid + word_valid <= 3;
  assign take  = out_valid && out_ready;
  assign pop   = take && (byte_index == 2'd3 || at_last);

  assign out_valid = busy && queue_count != 0;
  assign out_byte  = queue_word[queue_head][31 - 8*byte_index -: 8];
  assign out_last  = at_last;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      busy           <= 1'b0;
      bytes_left     <= '0;
      at_last        <= 1'b0;
      words_left     <= '0;
      memory_address <= '0;
      fetch_valid    <= 1'b0;
      word_valid     <= 1'b0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      byte_index     <= '0;
    end else begin
      // Register the block RAM output once more, its clock-to-output is long
      fetch_valid <= issue;
      word_valid  <= fetch_valid;

      // The queue is empty between frames, because a frame fetches exactly
      // its own words, so a start loads only the frame
      if (starting) begin
        busy           <= 1'b1;
        bytes_left     <= start_bytes;
        at_last        <= start_bytes == 11'd1;
        words_left     <= 9'((start_bytes + 11'd3) >> 2);
        memory_address <= start_base;
      end else begin
        if (issue) begin
          words_left     <= words_left - 1'b1;
          memory_address <= memory_address + 1'b1;
        end
        if (take) begin
          bytes_left <= bytes_left - 1'b1;
          at_last    <= bytes_left == 11'd2;
          if (at_last)
            busy <= 1'b0;
        end
      end

      if (word_valid)
        queue_tail <= queue_tail + 1'b1;
      if (pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(word_valid) - 3'(pop);
      if (take)
        byte_index <= pop ? 2'd0 : byte_index + 1'b1;
    end

  always_ff @(posedge link_clk) begin
    word_data <= memory_data;
    if (word_valid)
      queue_word[queue_tail] <= word_data;
  end

endmodule
