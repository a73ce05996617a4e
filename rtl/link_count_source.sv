// Event count source with a held backlog
module link_count_source #(
  parameter int BITS        = 8,
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   source_clk,
  input  logic                   dest_absent,
  input  logic [AMOUNT_BITS-1:0] amount,

  input  logic                   dest_clk,
  output logic [BITS-1:0]        count_gray
);

  // Every amount enters the backlog, and the gray count takes one step of it
  // per cycle while the destination runs. The backlog is 32 bits, so a
  // destination that is absent for any time still receives every count
  // modulo 2**32 when it returns. Nothing here is reset after power-up.
  logic [31:0]     backlog      = '0;
  logic [BITS-1:0] source_count = '0;
  logic [BITS-1:0] source_gray  = '0;
  logic [BITS-1:0] source_next;
  logic            step;
  logic signed [AMOUNT_BITS+1:0] change;
  logic [BITS-1:0] gray_chain [3] = '{default: '0};

  assign step        = !dest_absent && (amount != '0 || backlog != '0);
  assign source_next = source_count + 1'b1;

  // Form the small net change first, so that the backlog needs one adder
  assign change = $signed({2'b00, amount}) - $signed((AMOUNT_BITS+2)'(step));

  always_ff @(posedge source_clk) begin
    backlog <= backlog + 32'(change);
    if (step) begin
      source_count <= source_next;
      source_gray  <= source_next ^ (source_next >> 1);
    end
  end

  // Three stages into the destination
  always_ff @(posedge dest_clk) begin
    gray_chain[0] <= source_gray;
    gray_chain[1] <= gray_chain[0];
    gray_chain[2] <= gray_chain[1];
  end

  assign count_gray = gray_chain[2];

endmodule
