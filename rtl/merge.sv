// Time-ordered merge of both blocks
module merge
  import courante_pkg::*;
#(
  parameter int WATERMARK_DELAY = 5,
  parameter int DATA_BITS       = RECORD_WORD_BITS
) (
  input  logic                        proc_clk,
  input  logic                        proc_rst,

  input  logic [1:0]                  record_valid,
  output logic [1:0]                  record_ready,
  input  logic [1:0][DATA_BITS-1:0]   record_data,
  input  logic [1:0][TIME_BITS-1:0]   record_time,
  input  logic [1:0][TAG_BITS-1:0]    watermark,

  output logic                        out_valid,
  input  logic                        out_ready,
  input  logic                        out_open,
  input  logic                        outbound_full,
  output logic [DATA_BITS-1:0]        out_data,

  output logic [1:0]                  count_drop_output
);

  logic [1:0]                  head_valid;
  logic [1:0]                  head_settled;
  logic [1:0][DATA_BITS-1:0]   head_data;
  logic [1:0][TIME_BITS-1:0]   head_time;
  logic [1:0]                  head_load;

  logic [TAG_BITS-1:0] watermark_line [2][WATERMARK_DELAY];
  logic [1:0][TAG_BITS-1:0] watermark_late;

  logic signed [TIME_BITS:0] time_a;
  logic signed [TIME_BITS:0] time_b;
  logic signed [TIME_BITS:0] limit_a;
  logic signed [TIME_BITS:0] limit_b;
  logic a_first;
  logic a_passes;
  logic b_passes;
  logic release_a;
  logic release_b;
  logic moving;
  logic moving_b;
  logic out_block;
  logic out_leaving;
  logic out_drop;

  // Delay the watermarks, so that a record which the watermark has already
  // passed is visible at record_valid before the other block relies on it.
  // The record FIFO may show a record up to WATERMARK_DELAY - 1 cycles after
  // the watermark has moved past it.
  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < WATERMARK_DELAY; i++)
          watermark_line[b][i] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        watermark_line[b][0] <= watermark[b];
        for (int i = 1; i < WATERMARK_DELAY; i++)
          watermark_line[b][i] <= watermark_line[b][i-1];
      end
    end

  assign watermark_late[0] = watermark_line[0][WATERMARK_DELAY-1];
  assign watermark_late[1] = watermark_line[1][WATERMARK_DELAY-1];

  // Compare heads and watermarks in 1/1024 tick over two cycles, in parts
  // first. A head takes part only once its comparison is fresh.
  localparam int LOW_BITS = 20;

  assign time_a  = $signed({head_time[0][TIME_BITS-1], head_time[0]});
  assign time_b  = $signed({head_time[1][TIME_BITS-1], head_time[1]});
  assign limit_a = $signed({1'b0, watermark_late[0], 10'b0});
  assign limit_b = $signed({1'b0, watermark_late[1], 10'b0});

  // Three parts, the top one signed
  localparam int MIDDLE_BITS = 20;

  typedef struct packed {
    logic [2:0] less;
    logic [2:0] equal;
  } split_compare_t;

  function automatic split_compare_t split_compare(input logic signed [TIME_BITS:0] left,
                                                   input logic signed [TIME_BITS:0] right);
    split_compare_t result;
    result.less[2]  = $signed(left[TIME_BITS:LOW_BITS + MIDDLE_BITS]) <
                      $signed(right[TIME_BITS:LOW_BITS + MIDDLE_BITS]);
    result.equal[2] = left[TIME_BITS:LOW_BITS + MIDDLE_BITS] == right[TIME_BITS:LOW_BITS + MIDDLE_BITS];
    result.less[1]  = left[LOW_BITS + MIDDLE_BITS - 1:LOW_BITS] < right[LOW_BITS + MIDDLE_BITS - 1:LOW_BITS];
    result.equal[1] = left[LOW_BITS + MIDDLE_BITS - 1:LOW_BITS] == right[LOW_BITS + MIDDLE_BITS - 1:LOW_BITS];
    result.less[0]  = left[LOW_BITS-1:0] < right[LOW_BITS-1:0];
    result.equal[0] = left[LOW_BITS-1:0] == right[LOW_BITS-1:0];
    return result;
  endfunction

  function automatic logic joined_less(input split_compare_t part, input logic or_equal);
    return part.less[2] || (part.equal[2] && (part.less[1] ||
           (part.equal[1] && (part.less[0] || (or_equal && part.equal[0])))));
  endfunction

  split_compare_t a_to_b;
  split_compare_t a_to_limit;
  split_compare_t b_to_limit;

  always_ff @(posedge proc_clk) begin
    a_to_b     <= split_compare(time_a, time_b);
    a_to_limit <= split_compare(time_a, limit_b);
    b_to_limit <= split_compare(time_b, limit_a);
    a_first    <= joined_less(a_to_b, 1'b1);
    a_passes   <= joined_less(a_to_limit, 1'b1);
    b_passes   <= joined_less(b_to_limit, 1'b0);
  end

  logic [1:0] head_young;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      head_young   <= '0;
      head_settled <= '0;
    end else begin
      head_young   <= head_valid & ~{release_b, release_a};
      head_settled <= head_young & head_valid & ~{release_b, release_a};
    end

  // A block counts as present while a record waits at its FIFO output
  always_comb begin
    release_a = 1'b0;
    release_b = 1'b0;
    if (!out_valid && !moving) begin
      if (head_settled[0] && head_settled[1]) begin
        release_a = a_first;
        release_b = !a_first;
      end else if (head_settled[0] && !head_valid[1] && !record_valid[1]) begin
        release_a = a_passes;
      end else if (head_settled[1] && !head_valid[0] && !record_valid[0]) begin
        release_b = b_passes;
      end
    end
  end

  // Refill a head only when it is empty, and take nothing during reset
  assign record_ready = proc_rst ? 2'b00 : ~head_valid;
  assign head_load    = record_valid & record_ready;

  always_ff @(posedge proc_clk)
    if (proc_rst)
      head_valid <= '0;
    else
      head_valid <= (head_valid & ~{release_b, release_a}) | head_load;

  // Load an empty head in every cycle, so that its enable comes from a
  // register and not from the handshake. An empty head takes part in no
  // decision.
  always_ff @(posedge proc_clk)
    for (int b = 0; b < 2; b++)
      if (!head_valid[b]) begin
        head_data[b] <= record_data[b];
        head_time[b] <= record_time[b];
      end

  // Move the released head into the output stage on the next cycle, before
  // a new record can overwrite it
  always_ff @(posedge proc_clk)
    if (proc_rst)
      moving <= 1'b0;
    else
      moving <= release_a || release_b;

  always_ff @(posedge proc_clk)
    if (release_a || release_b)
      moving_b <= release_b;

  // Wait for FIFO space while the outbound buffer has room. Drop instead when
  // the buffer is full or the FIFO is closed by a reset, so that the chain
  // behind never stalls for long.
  assign out_drop    = out_valid && !out_ready && (outbound_full || !out_open);
  assign out_leaving = out_valid && (out_ready || out_drop);

  always_ff @(posedge proc_clk)
    if (proc_rst)
      out_valid <= 1'b0;
    else if (moving)
      out_valid <= 1'b1;
    else if (out_leaving)
      out_valid <= 1'b0;

  always_ff @(posedge proc_clk)
    if (moving) begin
      out_data  <= head_data[moving_b];
      out_block <= moving_b;
    end

  always_ff @(posedge proc_clk)
    if (proc_rst)
      count_drop_output <= '0;
    else
      count_drop_output <= {out_drop && out_block, out_drop && !out_block};

endmodule
