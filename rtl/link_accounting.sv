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
  input  logic                   stage_drop,
  input  logic                   stage_taken,
  input  logic                   stage_block,
  input  logic                   fifo_write_open,

  // Outbound FIFO reads of the cycle before, and the outbound path, link_clk
  input  logic                   fifo_taken,
  input  logic                   fifo_taken_block,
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

  // Take every proc_clk input through two registers, and the record count,
  // which the energy stage already registers, through one. The tallies then
  // see increments and resets in their original alignment, only later, and
  // the resets reach the adders from local registers.
  logic [1:0]      trigger_near  = '0, trigger_held  = '0;
  logic [1:0][1:0] pileup_near   = '0, pileup_held   = '0;
  logic [1:0]      record_held   = '0;
  logic [1:0]      coarse_near   = '0, coarse_held   = '0;
  logic [1:0]      queue_near    = '0, queue_held    = '0;
  logic [1:0]      fine_near     = '0, fine_held     = '0;
  logic [1:0]      reset_near    = '0, reset_held    = '0;
  logic [1:0]      chain_near    = '0, chain_held    = '0;
  logic            proc_near     = 1'b0, proc_held   = 1'b0;
  logic [1:0]      merge_near    = '0, merge_held    = '0;
  logic [1:0]      written_near;
  logic [1:0]      written_held  = '0;
  logic [1:0]      lost_near     = '0, lost_held     = '0;
  logic [1:0][2:0] chain_drop_held = '0;

  // Count FIFO writes, and stage records that the closing FIFO refused or
  // the closed FIFO made the stage discard, from registered terms. A refused
  // write and a discard never fall in one cycle, because a discard needs the
  // port closed in the cycle before and a write needs it open.
  logic stage_write_near = 1'b0;
  logic stage_taken_near = 1'b0;
  logic stage_drop_near  = 1'b0;
  logic stage_block_near = 1'b0;

  always_ff @(posedge proc_clk) begin
    stage_write_near <= stage_write;
    stage_taken_near <= stage_taken;
    stage_drop_near  <= stage_drop;
    stage_block_near <= stage_block;
    for (int b = 0; b < 2; b++)
      lost_near[b] <= !proc_near && ((stage_write_near && !stage_taken_near) || stage_drop_near) &&
                      stage_block_near == 1'(b);
  end

  assign written_near[0] = stage_write_near && stage_taken_near && !stage_block_near;
  assign written_near[1] = stage_write_near && stage_taken_near && stage_block_near;

  always_ff @(posedge proc_clk) begin
    trigger_near <= count_trigger;
    pileup_near  <= count_pileup;
    coarse_near  <= count_drop_coarse;
    queue_near   <= count_drop_queue;
    fine_near    <= count_drop_fine;
    reset_near   <= count_drop_reset;
    chain_near   <= chain_rst;
    proc_near    <= proc_rst;
    merge_near   <= merge_drop;

    trigger_held <= trigger_near;
    pileup_held  <= pileup_near;
    record_held  <= count_record;
    coarse_held  <= coarse_near;
    queue_held   <= queue_near;
    fine_held    <= fine_near;
    reset_held   <= reset_near;
    // The four drops inside a chain, summed beside their own registers so
    // that the tally adds fewer terms
    for (int b = 0; b < 2; b++)
      chain_drop_held[b] <= 3'(pileup_near[b]) + 3'(coarse_near[b]) + 3'(queue_near[b]) +
                      3'(fine_near[b]);
    chain_held   <= chain_near;
    proc_held    <= proc_near;
    merge_held   <= merge_near;
    written_held <= written_near;
    lost_held    <= lost_near;
  end

  // Sum the increments of each tally one cycle ahead of the tally
  logic signed [3:0] chain_change [2] = '{default: '0};
  logic signed [3:0] chain_loss   [2] = '{default: '0};
  logic signed [2:0] merge_change [2] = '{default: '0};
  logic signed [2:0] merge_loss   [2] = '{default: '0};
  logic [1:0][1:0]   output_base  = '0;
  logic [1:0]        reset_step   = '0;
  logic [1:0]        chain_step   = '0;
  logic              proc_step    = 1'b0;
  logic [1:0]        trigger_step = '0;
  logic [1:0][1:0]   pileup_step  = '0;
  logic [1:0]        coarse_step  = '0;
  logic [1:0]        queue_step   = '0;
  logic [1:0]        fine_step    = '0;

  always_ff @(posedge proc_clk) begin
    for (int b = 0; b < 2; b++) begin
      chain_change[b] <= 4'(trigger_held[b]) - 4'(record_held[b]) - 4'(chain_drop_held[b])
                       - 4'(reset_held[b]);
      chain_loss[b]   <= 4'(trigger_held[b]) - 4'(record_held[b]) - 4'(chain_drop_held[b]);
      merge_change[b] <= 3'(record_held[b]) - 3'(written_held[b]) - 3'(merge_held[b])
                       - 3'(lost_held[b]);
      merge_loss[b]   <= 3'(record_held[b]) - 3'(written_held[b]);
      output_base[b]  <= 2'(merge_held[b]) + 2'(lost_held[b]);
    end
    reset_step   <= reset_held;
    chain_step   <= chain_held;
    proc_step    <= proc_held;
    trigger_step <= trigger_held;
    pileup_step  <= pileup_held;
    coarse_step  <= coarse_held;
    queue_step   <= queue_held;
    fine_step    <= fine_held;
  end

  // Events inside each chain, and records between the energy stage and the
  // outbound FIFO. A reset destroys them, so they become reset and output
  // drops. The tallies take exactly the increments that the counters take,
  // and are emptied while the units are held in reset.
  logic signed [10:0]   chain_tally [2] = '{default: '0};
  logic signed [10:0]   chain_next [2];
  logic signed [5:0]    merge_tally [2] = '{default: '0};
  logic signed [5:0]    merge_next [2];
  logic [1:0][6:0][9:0] amount = '0;

  always_comb
    for (int b = 0; b < 2; b++) begin
      chain_next[b] = chain_tally[b] + 11'(chain_change[b]);
      merge_next[b] = merge_tally[b] + 6'(merge_change[b]);
    end

  always_ff @(posedge proc_clk)
    for (int b = 0; b < 2; b++) begin
      chain_tally[b] <= chain_step[b] ? '0 : chain_next[b];
      merge_tally[b] <= proc_step ? '0 : merge_next[b];
    end

  // Register every amount before it leaves for the counters
  always_ff @(posedge proc_clk)
    for (int b = 0; b < 2; b++) begin
      amount[b][0] <= 10'(trigger_step[b]);
      amount[b][1] <= 10'(pileup_step[b]);
      amount[b][2] <= 10'(coarse_step[b]);
      amount[b][3] <= 10'(queue_step[b]);
      amount[b][4] <= 10'(fine_step[b]);
      amount[b][5] <= chain_step[b] ? 10'(chain_tally[b] + 11'(chain_loss[b]))
                                    : 10'(reset_step[b]);
      amount[b][6] <= proc_step ? 10'(merge_tally[b] + 6'(merge_loss[b]))
                                : 10'(output_base[b]);
    end

  always_comb
    count_amount = amount;

  // Records written into the outbound FIFO, counted in link_clk. The write
  // port's open flag crosses in the same stages as the counts, and a write
  // needs the port open in the cycle before, so a snapshot that shows the
  // port closed holds every count written before it closed and none written
  // after it reopened.
  logic [1:0][7:0] written_binary = '0;
  logic [1:0][7:0] written_next;
  logic [1:0][7:0] written_gray   = '0;
  logic            write_open_held = 1'b0;
  logic [1:0][7:0] written     = '0;
  logic            closed_seen = 1'b1;
  logic            closed_before = 1'b0;
  logic            settled;

  always_comb
    for (int b = 0; b < 2; b++)
      written_next[b] = written_binary[b] + 1'b1;

  // The writes are counted a cycle late, from registered terms, and the
  // open flag passes two registers to stay beside them
  logic write_open_near = 1'b0;

  always_ff @(posedge proc_clk) begin
    write_open_near <= fifo_write_open;
    write_open_held <= write_open_near;
    for (int b = 0; b < 2; b++)
      if (written_near[b]) begin
        written_binary[b] <= written_next[b];
        written_gray[b]   <= written_next[b] ^ (written_next[b] >> 1);
      end
  end

  // Cross in three stages, then two more, and decode into a sixth, so that
  // the snapshot keeps its alignment with the link_clk inputs, which pass
  // three registers
  logic [16:0] written_chain [5] = '{default: '0};

  always_ff @(posedge link_clk) begin
    written_chain[0] <= {write_open_held, written_gray};
    for (int i = 1; i < 5; i++)
      written_chain[i] <= written_chain[i-1];
  end

  always_ff @(posedge link_clk) begin
    closed_seen <= !written_chain[4][16];
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 8; i++)
        written[b][i] <= ^(written_chain[4][8*b +: 8] >> i);
  end

  // A reset of either side empties the FIFO. Two snapshots in a row that
  // show the port closed settle it, so the records written and never read
  // are the ones that the reset discarded.
  always_ff @(posedge link_clk)
    closed_before <= closed_seen;

  assign settled = closed_seen && closed_before;

  // Take the link_clk inputs and a local copy of link_rst through two
  // registers, and form the net change of each tally in the next. The FIFO
  // reads arrive through a register of the link engine and pass one more
  // here.
  logic [1:0]       entered_near = '0;
  logic [1:0][7:0]  sent_near    = '0;
  logic [1:0][31:0] drop_near    = '0;
  logic             link_near    = 1'b0;
  logic             sent_early   = 1'b0;
  logic [1:0][7:0]  sent_value   = '0;
  logic             drop_early   = 1'b0;
  logic [1:0][31:0] drop_value   = '0;
  logic             link_early   = 1'b0;

  always_ff @(posedge link_clk) begin
    link_early <= link_rst;
    sent_early <= records_sent_valid;
    sent_value <= records_sent;
    drop_early <= drop_add_valid;
    drop_value <= drop_add;
  end

  always_ff @(posedge link_clk) begin
    link_near <= link_early;
    for (int b = 0; b < 2; b++) begin
      entered_near[b] <= fifo_taken && fifo_taken_block == 1'(b);
      sent_near[b]    <= sent_early ? sent_value[b] : 8'd0;
      drop_near[b]    <= drop_early ? drop_value[b] : 32'd0;
    end
  end

  logic [1:0]       entered_held = '0;
  logic [1:0][7:0]  sent_held    = '0;
  logic [1:0][31:0] drop_held    = '0;
  logic [1:0][31:0] flight_change = '0;
  logic             link_held    = 1'b0;

  always_ff @(posedge link_clk) begin
    link_held <= link_near;
    for (int b = 0; b < 2; b++) begin
      entered_held[b]  <= entered_near[b];
      sent_held[b]     <= sent_near[b];
      drop_held[b]     <= drop_near[b];
      flight_change[b] <= 32'(entered_near[b]) - 32'(sent_near[b]) - drop_near[b];
    end
  end

  logic [1:0][7:0]  read_count = '0;
  logic [1:0][7:0]  discarded;
  logic [1:0][31:0] in_flight = '0;
  logic [1:0][31:0] flight_next;

  always_comb
    for (int b = 0; b < 2; b++) begin
      discarded[b]   = settled ? written[b] - read_count[b] : 8'd0;
      flight_next[b] = in_flight[b] + flight_change[b];
    end

  always_ff @(posedge link_clk)
    for (int b = 0; b < 2; b++) begin
      read_count[b] <= settled ? written[b] : read_count[b] + 8'(entered_held[b]);
      in_flight[b]  <= link_held ? '0 : flight_next[b];
    end

  // Records that entered the link side and were neither sent nor dropped
  // are lost to a link_clk reset. Add the loss in a second register stage.
  logic [1:0][7:0]  sent_late   = '0;
  logic [1:0][31:0] output_near = '0;
  logic [1:0][31:0] flight_lost = '0;
  logic [1:0][7:0]  records_out = '0;
  logic [1:0][31:0] output_out  = '0;

  always_ff @(posedge link_clk)
    for (int b = 0; b < 2; b++) begin
      sent_late[b]   <= sent_held[b];
      output_near[b] <= drop_held[b] + 32'(discarded[b]);
      flight_lost[b] <= link_held ? flight_next[b] : 32'd0;
      records_out[b] <= sent_late[b];
      output_out[b]  <= output_near[b] + flight_lost[b];
    end

  assign records_add = records_out;
  assign output_add  = output_out;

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
