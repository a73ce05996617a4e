// Dual-clock FIFO
module cdc_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH_LOG2  = 4,
  parameter int SYNC_STAGES = 2,
  parameter bit WRITE_STAGE = 1'b0,
  parameter bit EBR         = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_open,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_open
);

  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  // Port states, a gray cycle so that every step changes one bit
  localparam logic [1:0] OPEN    = 2'b00;
  localparam logic [1:0] CLOSING = 2'b01;
  localparam logic [1:0] ZEROED  = 2'b11;
  localparam logic [1:0] WAITING = 2'b10;

  function automatic logic closing(input logic [1:0] state);
    return state == CLOSING || state == ZEROED;
  endfunction

  function automatic logic [1:0] port_next(input logic [1:0] state, input logic rst,
                                           input logic [1:0] peer);
    case (state)
      OPEN:    return (rst || closing(peer)) ? CLOSING : OPEN;
      CLOSING: return closing(peer) ? ZEROED : CLOSING;
      ZEROED:  return (!rst && (peer == ZEROED || peer == WAITING)) ? WAITING : ZEROED;
      default: begin
        if (rst || peer == CLOSING)
          return ZEROED;
        return (peer == WAITING || peer == OPEN) ? OPEN : WAITING;
      end
    endcase
  endfunction

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  if (DEPTH_LOG2 < 2) begin : depth_check
    $error("cdc_fifo needs DEPTH_LOG2 of at least 2");
  end

  (* ram_style = EBR ? "block" : "auto" *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  // Write side
  logic [1:0]          write_state;
  logic [1:0]          write_state_next;
  logic                write_state_low  = 1'b1;
  logic                write_state_high = 1'b0;
  logic [1:0]          read_state_seen;
  logic [PTR_BITS-1:0] write_binary = '0;
  logic [PTR_BITS-1:0] write_gray   = '0;
  logic [PTR_BITS-1:0] read_gray_seen;
  logic [SYNC_STAGES:0][PTR_BITS-1:0] read_gray_chain = '0;
  logic                write_fire;
  logic                write_zero;
  logic                full = 1'b0;

  // Read side
  logic [1:0]          read_state;
  logic [1:0]          read_state_next;
  logic                read_state_low  = 1'b1;
  logic                read_state_high = 1'b0;
  logic [1:0]          write_state_seen;
  logic [PTR_BITS-1:0] read_binary = '0;
  logic [PTR_BITS-1:0] read_gray   = '0;
  logic [PTR_BITS-1:0] write_gray_seen;
  logic [SYNC_STAGES:0][PTR_BITS-1:0] write_gray_chain = '0;
  logic                read_fire;
  logic                read_zero;
  logic                filled = 1'b0;

  // Set bit 0 at once on reset, which moves OPEN to CLOSING and WAITING to
  // ZEROED in a single bit, so the peer never samples a state that was not
  // taken. Bit 1 and the pointers keep running, so a side can still zero its
  // pointer while its reset is held.
  assign write_state_next = port_next(write_state, write_rst, read_state_seen);

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst)
      write_state_low <= 1'b1;
    else
      write_state_low <= write_state_next[0];

  always_ff @(posedge write_clk)
    write_state_high <= write_state_next[1];

  assign write_state = {write_state_high, write_state_low};

  sync_bit #(.STAGES(SYNC_STAGES), .WIDTH(2)) read_state_sync (
    .clk (write_clk),
    .in  (read_state),
    .out (read_state_seen)
  );

  // Take the peer pointer one stage later than its state, so that a pointer
  // disturbed by an asynchronous reset is never used before the peer's
  // CLOSING state has arrived.
  always_ff @(posedge write_clk) begin
    read_gray_chain[0] <= write_state == OPEN ? read_gray : '0;
    for (int i = 1; i <= SYNC_STAGES; i++)
      read_gray_chain[i] <= write_state == OPEN ? read_gray_chain[i-1] : '0;
  end

  assign read_gray_seen = read_gray_chain[SYNC_STAGES];
  assign write_open     = write_state == OPEN && !closing(read_state_seen);
  assign write_ready    = write_open && !full;
  assign write_fire     = write_valid && write_ready;
  assign write_zero     = write_state == CLOSING && closing(read_state_seen);

  // Words go into the memory in the cycle they are accepted, or with
  // WRITE_STAGE one cycle later from a register, so that the accept term
  // drives one register and no memory enable or pointer.
  logic                store_fire;
  logic [WIDTH-1:0]    store_data;

  if (WRITE_STAGE) begin : staged_write
    logic                stored = 1'b0;
    logic [WIDTH-1:0]    stored_data;
    logic [PTR_BITS-1:0] read_binary_seen;
    logic [PTR_BITS-1:0] used;

    always_ff @(posedge write_clk) begin
      stored      <= write_fire;
      stored_data <= write_data;
    end

    assign store_fire = stored;
    assign store_data = stored_data;

    // Convert the seen read pointer in a register of its own, which only
    // delays it, and count the words stored or on their way. The flag
    // assumes a word accepted in this cycle, so it never needs the accept
    // term and the FIFO holds at most one word less.
    always_ff @(posedge write_clk)
      for (int i = 0; i < PTR_BITS; i++)
        read_binary_seen[i] <= ^(read_gray_seen >> i);

    assign used = write_binary - read_binary_seen + PTR_BITS'(store_fire);

    always_ff @(posedge write_clk)
      full <= used >= PTR_BITS'(2**DEPTH_LOG2 - 1);
  end else begin : direct_write
    logic [PTR_BITS-1:0] read_gray_full;
    logic                full_after_write;
    logic                full_after_hold;

    assign store_fire = write_fire;
    assign store_data = write_data;

    // Register the full flag from the next write pointer and the read
    // pointer seen now. The read pointer only moves on, so the flag can only
    // be early, never late, and the write enable no longer waits for the
    // compare. Both compares are prepared from registers, and the write
    // term only selects one.
    assign read_gray_full   = {~read_gray_seen[PTR_BITS-1 -: 2], read_gray_seen[PTR_BITS-3:0]};
    assign full_after_write = to_gray(write_binary + 1'b1) == read_gray_full;
    assign full_after_hold  = write_gray == read_gray_full;

    always_ff @(posedge write_clk)
      full <= write_zero ? read_gray_full == '0 : write_fire ? full_after_write : full_after_hold;
  end

  always_ff @(posedge write_clk)
    if (write_zero) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (store_fire) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end

  always_ff @(posedge write_clk)
    if (store_fire)
      memory[write_binary[DEPTH_LOG2-1:0]] <= store_data;

  // Read port
  assign read_state_next = port_next(read_state, read_rst, write_state_seen);

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst)
      read_state_low <= 1'b1;
    else
      read_state_low <= read_state_next[0];

  always_ff @(posedge read_clk)
    read_state_high <= read_state_next[1];

  assign read_state = {read_state_high, read_state_low};

  sync_bit #(.STAGES(SYNC_STAGES), .WIDTH(2)) write_state_sync (
    .clk (read_clk),
    .in  (write_state),
    .out (write_state_seen)
  );

  always_ff @(posedge read_clk) begin
    write_gray_chain[0] <= read_state == OPEN ? write_gray : '0;
    for (int i = 1; i <= SYNC_STAGES; i++)
      write_gray_chain[i] <= read_state == OPEN ? write_gray_chain[i-1] : '0;
  end

  assign write_gray_seen = write_gray_chain[SYNC_STAGES];
  assign read_open       = read_state == OPEN && !closing(write_state_seen);
  assign read_valid      = read_open && filled;
  assign read_fire       = read_valid && read_ready;
  assign read_zero       = read_state == CLOSING && closing(write_state_seen);

  // Compare the pointers that the coming edge loads, so that read_valid
  // leaves a register and the read term does not wait for the compare. A
  // read takes one of two compares prepared from registers. An
  // asynchronous reset clears the flag together with the port state.
  logic [PTR_BITS-1:0] write_gray_coming;
  logic [PTR_BITS-1:0] read_binary_after;
  logic [PTR_BITS-1:0] read_gray_after;
  logic                filled_after_read;
  logic                filled_after_hold;

  assign write_gray_coming = read_state == OPEN ? write_gray_chain[SYNC_STAGES-1] : '0;
  assign read_binary_after = read_binary + 1'b1;
  assign read_gray_after   = to_gray(read_binary_after);
  assign filled_after_read = read_gray_after != write_gray_coming;
  assign filled_after_hold = read_gray != write_gray_coming;

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst)
      filled <= 1'b0;
    else if (read_zero)
      filled <= write_gray_coming != '0;
    else
      filled <= read_fire ? filled_after_read : filled_after_hold;

`ifndef SYNTHESIS
  always @(posedge read_clk)
    if (!read_rst && read_open && filled != (read_gray != write_gray_seen))
      $error("cdc_fifo: registered fill flag differs from the pointer compare");
`endif

  // Read the EBR at the pointer that the edge will load, so that read_data
  // still belongs to read_binary without a cycle more. An entry becomes
  // valid only after its gray pointer has crossed, so the read that sees it
  // was taken at least SYNC_STAGES read cycles after its write.
  if (EBR) begin : registered_read
    logic [DEPTH_LOG2-1:0] read_next;

    assign read_next = read_zero ? '0 : read_fire ? read_binary_after[DEPTH_LOG2-1:0] :
                                                    read_binary[DEPTH_LOG2-1:0];

    always_ff @(posedge read_clk)
      read_data <= memory[read_next];
  end else begin : direct_read
    assign read_data = memory[read_binary[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge read_clk)
    if (read_zero) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_fire) begin
      read_binary <= read_binary_after;
      read_gray   <= read_gray_after;
    end

endmodule
