// Clock monitor registers
module monitor_registers (
  input  logic             link_clk,
  input  logic             link_rst,

  // Extension slave, link_clk
  input  logic             request,
  input  logic             write,
  // The decoder has matched the upper bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]      address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             done,
  output logic [31:0]      rdata,
  output logic [2:0]       status,

  // Clock monitor, osc_clk
  input  logic             osc_clk,
  input  logic             osc_rst,
  input  logic [5:0]       present,
  input  logic [5:0][15:0] edge_count,
  input  logic [31:0]      losses
);

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_BAD  = 3'd2;

  localparam int WORD_BITS = 6 + 6 * 16 + 32;

  // Fetch all monitor values together, again and again
  logic [WORD_BITS-1:0] word;
  logic                 word_valid;
  logic [5:0]           present_seen;
  logic [5:0][15:0]     count_seen;
  logic [31:0]          losses_seen;

  link_status_fetch #(.WIDTH(WORD_BITS)) fetch (
    .request_clk  (link_clk),
    .request_hold (link_rst),
    .invalidate   (1'b0),
    .word         (word),
    .word_valid   (word_valid),
    .source_clk   (osc_clk),
    .source_hold  (osc_rst),
    .source_word  ({present, edge_count, losses})
  );

  assign {present_seen, count_seen, losses_seen} = word;

  // Answer once a fetched copy exists, which is a few cycles after a reset
  logic        pending;
  logic        held_write;
  logic [3:0]  held_index;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      pending    <= 1'b0;
      held_write <= 1'b0;
      held_index <= '0;
      done       <= 1'b0;
      rdata      <= '0;
      status     <= STATUS_DONE;
    end else begin
      done <= 1'b0;
      if (request && !pending) begin
        pending    <= 1'b1;
        held_write <= write;
        held_index <= address[3:0];
      end else if (pending && word_valid) begin
        pending <= 1'b0;
        done    <= 1'b1;
        rdata   <= '0;
        status  <= held_write || held_index > 4'd7 ? STATUS_BAD : STATUS_DONE;
        if (!held_write)
          case (held_index)
            4'd0:    rdata <= 32'(present_seen);
            4'd7:    rdata <= losses_seen;
            default: if (held_index <= 4'd6) rdata <= 32'(count_seen[held_index - 4'd1]);
          endcase
      end
    end

endmodule
