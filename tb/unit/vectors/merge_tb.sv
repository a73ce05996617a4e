// Merge vector bench
module merge_tb;
  import courante_pkg::*;
  `include "bench.svh"

  typedef struct packed {
    logic [TIME_BITS-1:0]   time_key;
    logic [RECORD_BITS-1:0] record;
  } entry_t;

  typedef struct packed {
    logic                   kind;
    logic                   block;
    logic [TIME_BITS-1:0]   value;
    logic [RECORD_BITS-1:0] record;
  } line_t;

  logic proc_clk = 1'b0;
  logic proc_rst = 1'b1;

  always #4 proc_clk = ~proc_clk;

  // Unit under test
  logic [1:0]                  record_valid  = '0;
  logic [1:0]                  record_ready;
  logic [1:0][RECORD_BITS-1:0] record_data   = '0;
  logic [1:0][TIME_BITS-1:0]   record_time   = '0;
  logic [1:0][TAG_BITS-1:0]    watermark     = '0;
  logic                        out_valid;
  logic                        out_ready     = 1'b0;
  logic                        out_open      = 1'b1;
  logic                        outbound_full = 1'b0;
  logic [RECORD_BITS-1:0]      out_data;
  logic [1:0]                  count_drop_output;

  merge #(.DATA_BITS (RECORD_BITS)) dut (
    .proc_clk          (proc_clk),
    .proc_rst          (proc_rst),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .record_time       (record_time),
    .watermark         (watermark),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_open          (out_open),
    .outbound_full     (outbound_full),
    .out_data          (out_data),
    .count_drop_output (count_drop_output)
  );

  // Vectors
  line_t                  lines    [$];
  logic [RECORD_BITS-1:0] expected [$];

  task automatic read_vectors();
    int                     handle;
    logic [TAG_BITS-1:0]    tick;
    logic [7:0]             kind;
    logic [7:0]             block;
    logic [TIME_BITS-1:0]   value;
    logic [RECORD_BITS-1:0] record;

    handle = open_data("inputs.txt");
    while ($fscanf(handle, "%h %h %h %h %h", tick, kind, block, value, record) == 5)
      lines.push_back('{kind: kind[0], block: block[0], value: value, record: record});
    $fclose(handle);

    handle = open_data("outputs.txt");
    while ($fscanf(handle, "%h %h %h", block, value, record) == 3)
      expected.push_back(record);
    $fclose(handle);
  endtask

  // Record FIFOs of both blocks, presented from the negative edge
  entry_t fifo [2][$];

  always @(negedge proc_clk)
    for (int b = 0; b < 2; b++) begin
      record_valid[b] = fifo[b].size() > 0;
      if (fifo[b].size() > 0) begin
        record_data[b] = fifo[b][0].record;
        record_time[b] = fifo[b][0].time_key;
      end
    end

  int guard = 0;

  always @(posedge proc_clk) begin
    if (proc_rst)
      guard <= setting("reset_guard_after");
    else if (guard > 0)
      guard <= guard - 1;
    for (int b = 0; b < 2; b++)
      if (record_valid[b] && record_ready[b]) begin
        if (proc_rst || guard > 0)
          violation($sformatf("record of block %0d taken while the merge is in reset", b));
        void'(fifo[b].pop_front());
      end
  end

  // Output side: random stalls, records checked in order
  string segment;
  int    seen      = 0;
  int    drops [2] = '{0, 0};
  int    stall     = 0;
  bit    hold      = 1'b0;

  always @(posedge proc_clk) begin
    if (!proc_rst) begin
      if (out_valid && out_ready) begin
        if (seen < expected.size())
          compare_item({segment, " record"}, seen, 512'(expected[seen]), 512'(out_data));
        else
          note_item({segment, " record"}, seen, $sformatf("extra record %0h", out_data));
        seen++;
      end
      for (int b = 0; b < 2; b++)
        drops[b] += int'(count_drop_output[b]);
    end

    if (stall > 0)
      stall <= stall - 1;
    else if (chance(3))
      stall <= pick(5, 30);
    out_ready <= !proc_rst && !hold && stall == 0 && chance(70);
  end

  // Apply one input line
  task automatic apply(input line_t item);
    if (item.kind == 1'b0)
      fifo[item.block].push_back('{time_key: item.value, record: item.record});
    else
      watermark[item.block] <= TAG_BITS'(item.value);
  endtask

  // Apply lines from first on, the first record in the first cycle
  task automatic replay(input int first, input int last);
    bit pushed = 1'b0;
    for (int k = first; k < last; k++) begin
      apply(lines[k]);
      pushed |= lines[k].kind == 1'b0;
      if (pushed)
        repeat (pick(0, 3)) @(posedge proc_clk);
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge proc_clk);
  endtask

  task automatic drain();
    for (int k = 0; k < 100000 && seen < expected.size(); k++)
      @(posedge proc_clk);
    settle(50);
  endtask

  task automatic reset_merge(input int cycles);
    proc_rst <= 1'b1;
    settle(cycles);
    fifo[0].delete();
    fifo[1].delete();
    // Drop the valid presented at the last negative edge, so that no stale
    // record is offered in the first cycle after the reset
    record_valid = '0;
    watermark <= '0;
    proc_rst  <= 1'b0;
  endtask

  // Both blocks lose a record to a full outbound buffer
  task automatic drop_case();
    logic [TAG_BITS-1:0] top;
    line_t               item;
    hold          = 1'b1;
    outbound_full = 1'b1;
    settle(4);
    top = watermark[0] > watermark[1] ? watermark[0] : watermark[1];
    item = '{kind: 1'b0, block: 1'b0, value: TIME_BITS'(top + 10) << 10, record: expected[0]};
    apply(item);
    watermark[1] <= top + 20;
    settle(30);
    item = '{kind: 1'b0, block: 1'b1, value: TIME_BITS'(top + 30) << 10, record: expected[1]};
    apply(item);
    watermark[0] <= top + 40;
    settle(30);
    expect_count("block A records dropped on a full buffer", setting("drops_a"), drops[0]);
    expect_count("block B records dropped on a full buffer", setting("drops_b"), drops[1]);
    outbound_full = 1'b0;
    hold          = 1'b0;
  endtask

  initial begin
    start_bench("merge");
    read_vectors();
    $display("merge: %0d input lines, %0d records", lines.size(), expected.size());

    segment = "pass 1";
    settle(4);
    reset_merge(6);
    replay(0, lines.size());
    drain();
    expect_count("pass 1 records", expected.size(), seen);
    $display("merge: pass 1 done");

    // Reset in mid-traffic with records offered, then everything again
    segment = "pass 2 before reset";
    seen = 0;
    reset_merge(6);
    replay(0, setting("reset_line"));
    for (int k = setting("reset_line"); k < lines.size() && fifo[0].size() + fifo[1].size() == 0;
         k++)
      apply(lines[k]);
    proc_rst <= 1'b1;
    settle(6);
    segment = "pass 3 after reset";
    seen = 0;
    fifo[0].delete();
    fifo[1].delete();
    // Drop the valid presented at the last negative edge, so that no stale
    // record is offered in the first cycle after the reset
    record_valid = '0;
    watermark <= '0;
    proc_rst  <= 1'b0;
    replay(0, lines.size());
    drain();
    expect_count("pass 3 records", expected.size(), seen);
    expect_count("drops without a full buffer", 0, drops[0] + drops[1]);
    $display("merge: pass 3 done");

    drop_case();
    finish_bench();
  end

  initial begin
    #(64'd400_000_000);
    violation("time-out");
    finish_bench();
  end

endmodule
