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
  logic [BITS-1:0] gray_chain [3] = '{default: '0};

  // Register the amount, and the amount less one, at the entry. The backlog
  // then takes one of two sums, both from registers, and a flag registered
  // beside it tells whether it holds a count, so the step comes from two
  // registers. An amount reaches the gray count two cycles later than it
  // would without the entry register and the flag.
  logic [AMOUNT_BITS-1:0] amount_held  = '0;
  logic [31:0]            amount_less  = '1;
  logic [31:0]            plus_empty   = '0;
  logic [31:0]            less_empty   = 32'd1;
  logic                   absent_held  = 1'b1;
  logic                   holding      = 1'b0;
  logic [31:0]            backlog_plus;
  logic [31:0]            backlog_less;

  // Keep the backlog values at which each sum is zero, so that the flag
  // takes two compares and no adder
  always_ff @(posedge source_clk) begin
    amount_held <= amount;
    amount_less <= 32'(amount) - 32'd1;
    plus_empty  <= 32'd0 - 32'(amount);
    less_empty  <= 32'd1 - 32'(amount);
  end

  // Give every source its own copy of the absent flag. Yosys would merge
  // the copies of all sources into one register, whose net then spans them.
  (* keep *)
  always_ff @(posedge source_clk)
    absent_held <= dest_absent;

  // Keep both compares whole, so that the step selects between them in the
  // last LUT and does not run through the compare trees
  (* keep *) logic left_after_less;
  (* keep *) logic left_after_plus;

  assign step            = !absent_held && holding;
  assign source_next     = source_count + 1'b1;
  assign backlog_plus    = backlog + 32'(amount_held);
  assign backlog_less    = backlog + amount_less;
  assign left_after_less = backlog != less_empty;
  assign left_after_plus = backlog != plus_empty;

  always_ff @(posedge source_clk) begin
    backlog <= step ? backlog_less : backlog_plus;
    holding <= step ? left_after_less : left_after_plus;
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
