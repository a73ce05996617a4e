// DSP multiplier wrapper bench
`timescale 1ns / 1ps
module dsp_multiply_tb;

  localparam int LATENCY      = 3;
  localparam int NARROW_A     = 16;
  localparam int NARROW_B     = 9;
  localparam int ALL_PAIRS    = 1 << (NARROW_A + NARROW_B);
  localparam int REPORT_LIMIT = 8;

  // Pair in flight
  typedef struct packed {
    logic        valid;
    logic [17:0] a;
    logic [17:0] b;
    logic [35:0] product;
  } pair_t;

  logic clk = 1'b0;

  always #2 clk = ~clk;

  // Network widths
  logic signed [17:0] narrow_a = '0;
  logic signed [17:0] narrow_b = '0;
  logic signed [35:0] narrow_product;

  nn_multiply #(.A_WIDTH (NARROW_A), .B_WIDTH (NARROW_B)) narrow (
    .clk     (clk),
    .a       (narrow_a),
    .b       (narrow_b),
    .product (narrow_product)
  );

  // Energy stage widths
  logic signed [17:0] wide_a = '0;
  logic signed [17:0] wide_b = '0;
  logic signed [35:0] wide_product;

  nn_multiply wide (
    .clk     (clk),
    .a       (wide_a),
    .b       (wide_b),
    .product (wide_product)
  );

  // Unsigned wrapper
  logic [17:0] unsigned_a = '0;
  logic [17:0] unsigned_b = '0;
  logic [35:0] unsigned_product;

  unsigned_multiply unsigned_unit (
    .clk     (clk),
    .a       (unsigned_a),
    .b       (unsigned_b),
    .product (unsigned_product)
  );

  // Corner operands
  localparam logic [17:0] SIGNED_CORNERS [5] = '{18'h00000, 18'h00001, 18'h3ffff, 18'h20000, 18'h1ffff};
  localparam logic [17:0] UNSIGNED_CORNERS [4] = '{18'h00000, 18'h00001, 18'h20000, 18'h3ffff};
  localparam int SIGNED_CORNER_PAIRS   = 5 * 5;
  localparam int UNSIGNED_CORNER_PAIRS = 4 * 4;

  // Check tallies by unit
  localparam int NARROW   = 0;
  localparam int WIDE     = 1;
  localparam int UNSIGNED = 2;
  localparam string UNIT_NAMES [3] = '{"narrow", "wide", "unsigned"};

  longint passed = 0;
  longint failed = 0;
  int     unit_failed [3] = '{0, 0, 0};

  // Pairs in flight, oldest last
  pair_t narrow_sent [LATENCY];
  pair_t wide_sent [LATENCY];
  pair_t unsigned_sent [LATENCY];

  int          pairs = ALL_PAIRS;
  int          cycle = 0;
  logic [63:0] seed = 64'h5eed_c0ffee_0001;
  logic [63:0] random_state;

  // Step the operand generator
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Compare one product with its pair
  task automatic compare(input int unit, input pair_t sent, input logic [35:0] actual);
    if (!sent.valid)
      return;
    if (actual == sent.product) begin
      passed++;
      return;
    end
    failed++;
    unit_failed[unit]++;
    if (unit_failed[unit] > REPORT_LIMIT)
      return;
    if (unit == UNSIGNED)
      $display("FAIL %s a=%0d b=%0d expected %0d got %0d (pair %0d)", UNIT_NAMES[unit],
               sent.a, sent.b, sent.product, actual, cycle - LATENCY);
    else
      $display("FAIL %s a=%0d b=%0d expected %0d got %0d (pair %0d)", UNIT_NAMES[unit],
               $signed(sent.a), $signed(sent.b), $signed(sent.product), $signed(actual),
               cycle - LATENCY);
  endtask

  initial begin
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("seed=%h", seed));
    if (seed == '0)
      $fatal(1, "dsp_multiply: the seed must be nonzero");
    random_state = seed;
    for (int i = 0; i < LATENCY; i++) begin
      narrow_sent[i]   = '0;
      wide_sent[i]     = '0;
      unsigned_sent[i] = '0;
    end
    $display("dsp_multiply: %0d pairs per unit, %0dx%0d exhaustive at %0d, seed %h",
             pairs, NARROW_A, NARROW_B, ALL_PAIRS, seed);
  end

  // Drive and sample on the falling edge, half a period clear of the cell's registers
  always @(negedge clk) begin
    logic [NARROW_A-1:0] narrow_value_a;
    logic [NARROW_B-1:0] narrow_value_b;
    logic [63:0]         draw;

    // Compare the pairs sent three edges ago
    compare(NARROW, narrow_sent[LATENCY-1], narrow_product);
    compare(WIDE, wide_sent[LATENCY-1], wide_product);
    compare(UNSIGNED, unsigned_sent[LATENCY-1], unsigned_product);

    // Advance the pairs in flight
    for (int i = LATENCY - 1; i > 0; i--) begin
      narrow_sent[i]   = narrow_sent[i-1];
      wide_sent[i]     = wide_sent[i-1];
      unsigned_sent[i] = unsigned_sent[i-1];
    end
    narrow_sent[0]   = '0;
    wide_sent[0]     = '0;
    unsigned_sent[0] = '0;

    // Enumerate the network widths
    if (cycle < pairs) begin
      narrow_value_a = cycle[NARROW_A-1:0];
      // Fold the low bits of a into b so that both operands change every
      // cycle. The map stays one to one, so every pair is still sent once.
      narrow_value_b = cycle[NARROW_A+NARROW_B-1:NARROW_A] ^ cycle[NARROW_B-1:0];
      narrow_a = {{(18 - NARROW_A){narrow_value_a[NARROW_A-1]}}, narrow_value_a};
      narrow_b = {{(18 - NARROW_B){narrow_value_b[NARROW_B-1]}}, narrow_value_b};
      narrow_sent[0] = '{1'b1, narrow_a, narrow_b, 36'(longint'(narrow_a) * longint'(narrow_b))};

      // Send corners first, then random pairs
      random_state = xorshift(random_state);
      draw = random_state;
      if (cycle < SIGNED_CORNER_PAIRS) begin
        wide_a = SIGNED_CORNERS[cycle / 5];
        wide_b = SIGNED_CORNERS[cycle % 5];
      end else begin
        wide_a = draw[17:0];
        wide_b = draw[49:32];
      end
      wide_sent[0] = '{1'b1, wide_a, wide_b, 36'(longint'(wide_a) * longint'(wide_b))};

      random_state = xorshift(random_state);
      draw = random_state;
      if (cycle < UNSIGNED_CORNER_PAIRS) begin
        unsigned_a = UNSIGNED_CORNERS[cycle / 4];
        unsigned_b = UNSIGNED_CORNERS[cycle % 4];
      end else begin
        unsigned_a = draw[17:0];
        unsigned_b = draw[49:32];
      end
      unsigned_sent[0] = '{1'b1, unsigned_a, unsigned_b,
                           36'(longint'(unsigned_a) * longint'(unsigned_b))};
    end

    // Count the cycle
    cycle++;
    if (cycle % (1 << 23) == 0)
      $display("dsp_multiply: %0d of %0d pairs sent", cycle, pairs);

    // Summarize once the last pair is out
    if (cycle == pairs + LATENCY) begin
      if (passed + failed != 3 * longint'(pairs)) begin
        $display("FAIL %0d products compared, %0d sent", passed + failed, 3 * longint'(pairs));
        failed++;
      end
      $display("dsp_multiply: failures narrow %0d, wide %0d, unsigned %0d",
               unit_failed[NARROW], unit_failed[WIDE], unit_failed[UNSIGNED]);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

endmodule
