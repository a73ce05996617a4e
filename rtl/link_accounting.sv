// Trigger accounting across resets
module link_accounting
  import courante_pkg::*;
(
  input  logic                   proc_clk,
  input  logic                   proc_rst,
  input  logic [1:0]             chain_rst,
  input  logic                   link_clk,
  input  logic                   link_rst,

  // Chain outcomes, proc_clk
  input  logic [1:0]             count_trigger,
  input  logic [1:0][1:0]        count_pileup,
  input  logic [1:0]             count_record,
  input  logic [1:0]             count_drop_coarse,
  input  logic [1:0]             count_drop_queue,
  input  logic [1:0]             count_drop_fine,
  input  logic [1:0]             count_drop_reset,

  // Merge and outbound FIFO writes, proc_clk
  input  logic [1:0]             merge_drop,
  input  logic                   stage_write,
  input  logic                   stage_taken,
  input  logic                   stage_block,
  input  logic                   fifo_write_open,

  // Outbound FIFO reads and the outbound path, link_clk
  input  logic                   fifo_read,
  input  logic                   fifo_read_block,
  input  logic                   records_sent_valid,
  input  logic [1:0][7:0]        records_sent,
  input  logic                   drop_add_valid,
  input  logic [1:0][31:0]       drop_add,

  // Counter amounts
  output logic [1:0][6:0][9:0]   count_amount,
  output logic [1:0][7:0]        records_add,
  output logic [1:0][31:0]       output_add
);

  // Every register here is cleared at power-up only, because it carries
  // counts across the resets that it accounts for.

  // Events inside each chain, and records between the energy stage and the
  // outbound FIFO. A reset destroys them, so they become reset and output
  // drops. The tallies take exactly the increments that the counters take,
  // and are emptied while the units are held in reset, when every increment
  // is zero.
  logic [1:0]                    fifo_write;
  logic [1:0]                    stage_lost = '0;
  logic signed [10:0]            chain_tally [2] = '{default: '0};
  logic signed [10:0]            chain_next [2];
  logic signed [5:0]             merge_tally [2] = '{default: '0};
  logic signed [5:0]             merge_next [2];
  logic [1:0][9:0]               reset_amount;
  logic [1:0][9:0]               output_amount;

  assign fifo_write[0] = stage_write && stage_taken && !stage_block;
  assign fifo_write[1] = stage_write && stage_taken && stage_block;

  // Count a stage write that the closing FIFO refused
  always_ff @(posedge proc_clk)
    for (int b = 0; b < 2; b++)
      stage_lost[b] <= !proc_rst && stage_write && !stage_taken && stage_block == 1'(b);

  always_comb
    for (int b = 0; b < 2; b++) begin
      chain_next[b] = chain_tally[b] + 11'(count_trigger[b]) - 11'(count_record[b])
                    - 11'(count_pileup[b]) - 11'(count_drop_coarse[b]) - 11'(count_drop_queue[b])
                    - 11'(count_drop_fine[b]) - 11'(count_drop_reset[b]);
      merge_next[b] = merge_tally[b] + 6'(count_record[b]) - 6'(fifo_write[b])
                    - 6'(merge_drop[b]) - 6'(stage_lost[b]);
      reset_amount[b]  = 10'(count_drop_reset[b]) + (chain_rst[b] ? 10'(chain_next[b]) : 10'd0);
      output_amount[b] = 10'(merge_drop[b]) + 10'(stage_lost[b])
                       + (proc_rst ? 10'(merge_next[b]) : 10'd0);
    end

  always_ff @(posedge proc_clk)
    for (int b = 0; b < 2; b++) begin
      chain_tally[b] <= chain_rst[b] ? '0 : chain_next[b];
      merge_tally[b] <= proc_rst ? '0 : merge_next[b];
    end

  always_comb
    for (int b = 0; b < 2; b++)
      count_amount[b] = {output_amount[b], reset_amount[b], 10'(count_drop_fine[b]),
                         10'(count_drop_queue[b]), 10'(count_drop_coarse[b]),
                         10'(count_pileup[b]), 10'(count_trigger[b])};

  // Records written into the outbound FIFO, counted in link_clk. The write
  // port's open flag crosses in the same stages as the counts, and a write
  // needs the port open in the cycle before, so a snapshot that shows the
  // port closed holds every count written before it closed and none written
  // after it reopened.
  logic [1:0][7:0] written_binary = '0;
  logic [1:0][7:0] written_next;
  logic [1:0][7:0] written_gray   = '0;
  logic            write_open_held = 1'b0;
  logic [16:0]     written_chain [3] = '{default: '0};
  logic [1:0][7:0] written;
  logic            closed_seen;
  logic            closed_before = 1'b0;
  logic            settled;

  always_comb
    for (int b = 0; b < 2; b++)
      written_next[b] = written_binary[b] + 1'b1;

  always_ff @(posedge proc_clk) begin
    write_open_held <= fifo_write_open;
    for (int b = 0; b < 2; b++)
      if (fifo_write[b]) begin
        written_binary[b] <= written_next[b];
        written_gray[b]   <= written_next[b] ^ (written_next[b] >> 1);
      end
  end

  always_ff @(posedge link_clk) begin
    written_chain[0] <= {write_open_held, written_gray};
    written_chain[1] <= written_chain[0];
    written_chain[2] <= written_chain[1];
  end

  always_comb begin
    closed_seen = !written_chain[2][16];
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 8; i++)
        written[b][i] = ^(written_chain[2][8*b +: 8] >> i);
  end

  // A reset of either side empties the FIFO. Two snapshots in a row that
  // show the port closed settle it, so the records written and never read
  // are the ones that the reset discarded.
  always_ff @(posedge link_clk)
    closed_before <= closed_seen;

  assign settled = closed_seen && closed_before;

  logic [1:0][7:0]  read_count = '0;
  logic [1:0][7:0]  discarded;
  logic [1:0]       entered;
  logic [1:0][31:0] in_flight = '0;
  logic [1:0][31:0] flight_next;
  logic [1:0][7:0]  sent;

  always_comb
    for (int b = 0; b < 2; b++) begin
      entered[b]     = fifo_read && fifo_read_block == 1'(b);
      sent[b]        = records_sent_valid ? records_sent[b] : 8'd0;
      discarded[b]   = settled ? written[b] - read_count[b] : 8'd0;
      flight_next[b] = in_flight[b] + 32'(entered[b]) - 32'(sent[b])
                     - (drop_add_valid ? drop_add[b] : 32'd0);
    end

  always_ff @(posedge link_clk)
    for (int b = 0; b < 2; b++) begin
      read_count[b] <= settled ? written[b] : read_count[b] + 8'(entered[b]);
      in_flight[b]  <= link_rst ? '0 : flight_next[b];
    end

  // Records that entered the link side and were neither sent nor dropped
  // are lost to a link_clk reset
  always_comb
    for (int b = 0; b < 2; b++) begin
      records_add[b] = sent[b];
      output_add[b]  = (drop_add_valid ? drop_add[b] : 32'd0) + 32'(discarded[b])
                     + (link_rst ? flight_next[b] : 32'd0);
    end

`ifndef SYNTHESIS
  always_ff @(posedge proc_clk)
    for (int b = 0; b < 2; b++)
      if (chain_next[b] < 0 || merge_next[b] < 0)
        $error("link_accounting: block %0d outcome without a trigger or record", b);

  always_ff @(posedge link_clk)
    for (int b = 0; b < 2; b++)
      if (flight_next[b][31])
        $error("link_accounting: block %0d record sent or dropped that never entered", b);
`endif

endmodule
