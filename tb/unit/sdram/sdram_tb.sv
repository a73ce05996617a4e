// SDRAM controller bench
`timescale 1ps / 1ps
module sdram_tb;

  // Planted faults: a controller parameter below the part's figure
  parameter int FAULT = 0;
  parameter int PHASE_STEPS = 20;
  parameter int SEED = 1;

  localparam int T_RCD          = FAULT == 1 ? 1 : 2;
  localparam int T_RP           = FAULT == 2 ? 1 : 2;
  localparam int T_RAS          = FAULT == 3 ? 3 : 5;
  localparam int T_RFC          = FAULT == 4 ? 5 : 7;
  localparam int REFRESH_CYCLES = FAULT == 5 ? 800 : 760;
  localparam int CAS_LATENCY    = FAULT == 6 ? 2 : 3;
  localparam int INIT_CYCLES    = FAULT == 7 ? 15000 : 20000;
  localparam int T_WR           = FAULT == 8 ? 1 : 2;

  localparam int  SDRAM_PHASE_STEPS = FAULT == 9 ? 0 : PHASE_STEPS;
  localparam real PHASE_PS = SDRAM_PHASE_STEPS * 250.0;

  logic ref_clk   = 1'b0;
  logic sdram_clk = 1'b0;
  logic ref_rst   = 1'b1;

  always #5000 ref_clk = !ref_clk;

  initial begin
    #(PHASE_PS);
    forever #5000 sdram_clk = !sdram_clk;
  end

  // Checks by name
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string message);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL: %s: %s", name, message);
    end
  endtask

  // Controller, I/O cells and part
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic        request_write = 1'b0;
  logic [23:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic        read_valid;
  logic [31:0] read_data;
  logic        ready;

  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out;
  logic        dq_drive;
  logic [31:0] dq_in;

  logic        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  logic [3:0]  sdram_dqm;

  sdram_controller #(
    .T_RCD          (T_RCD),
    .T_RP           (T_RP),
    .T_RAS          (T_RAS),
    .T_RFC          (T_RFC),
    .T_WR           (T_WR),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .CAS_LATENCY    (CAS_LATENCY),
    .INIT_CYCLES    (INIT_CYCLES)
  ) controller (
    .ref_clk         (ref_clk),
    .ref_rst         (ref_rst),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .ready           (ready),
    .sdram_cke       (cke),
    .sdram_cs_n      (cs_n),
    .sdram_ras_n     (ras_n),
    .sdram_cas_n     (cas_n),
    .sdram_we_n      (we_n),
    .sdram_ba        (ba),
    .sdram_a         (a),
    .sdram_dqm       (dqm),
    .dq_out          (dq_out),
    .dq_drive        (dq_drive),
    .dq_in           (dq_in)
  );

  sdram_io cells (
    .ref_clk     (ref_clk),
    .sdram_clk   (sdram_clk),
    .cke         (cke),
    .cs_n        (cs_n),
    .ras_n       (ras_n),
    .cas_n       (cas_n),
    .we_n        (we_n),
    .ba          (ba),
    .a           (a),
    .dqm         (dqm),
    .dq_out      (dq_out),
    .dq_drive    (dq_drive),
    .dq_in       (dq_in),
    .sdram_ck    (sdram_ck),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm)
  );

  sdram_model part (
    .ck    (sdram_ck),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dq    (sdram_dq),
    .dqm   (sdram_dqm)
  );

  // Expected memory over a pool of addresses whose low 16 bits differ, so
  // that the model's tags see every bank and row bit
  localparam int POOL = 1024;

  logic [23:0] pool_address [POOL];
  logic [31:0] pool_value   [POOL];
  bit          pool_written [POOL];

  // Expected read words in request order
  logic [31:0] expect_word  [4096];
  bit          expect_known [4096];
  int          expect_head = 0;
  int          expect_tail = 0;
  int          read_errors = 0;
  int          reads_checked = 0;
  integer      seed_state;

  function automatic logic [23:0] scatter(input int index);
    logic [15:0] low;
    logic [7:0]  high;
    low  = 16'(index * 40503 + 7);
    high = low[15:8] ^ low[7:0] ^ 8'(index >> 3);
    return {high, low};
  endfunction

  always @(posedge ref_clk)
    if (read_valid) begin
      if (expect_head == expect_tail) begin
        read_errors++;
        check("read order", 1'b0, "a read word arrived without a request");
      end else begin
        if (expect_known[expect_head % 4096]) begin
          reads_checked++;
          if (read_data !== expect_word[expect_head % 4096]) begin
            read_errors++;
            if (read_errors <= 10)
              $display("FAIL: read data: request %0d read 0x%08h, expected 0x%08h", expect_head,
                       read_data, expect_word[expect_head % 4096]);
          end
        end
        expect_head++;
      end
    end

  // Issue one access and wait until it is taken
  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] value,
                        input bit known, input logic [31:0] expected);
    request_valid   <= 1'b1;
    request_write   <= write;
    request_address <= address;
    request_wdata   <= value;
    @(posedge ref_clk);
    while (!request_ready)
      @(posedge ref_clk);
    if (!write) begin
      expect_word[expect_tail % 4096]  = expected;
      expect_known[expect_tail % 4096] = known;
      expect_tail++;
    end
    request_valid <= 1'b0;
  endtask

  task automatic wait_reads();
    int limit;
    limit = 0;
    while (expect_head != expect_tail && limit < 1000) begin
      @(posedge ref_clk);
      limit++;
    end
    check("reads complete", expect_head == expect_tail,
          $sformatf("%0d reads never answered", expect_tail - expect_head));
  endtask

  task automatic wait_ready(input string when);
    int limit;
    limit = 0;
    while (!ready && limit < 30000) begin
      @(posedge ref_clk);
      limit++;
    end
    check("ready after initialization", ready, $sformatf("not ready %0d cycles after %s", limit, when));
    $display("sdram: ready %0d cycles after %s", limit, when);
  endtask

  // Sequential words across row and bank boundaries, then read back
  task automatic sequential(input logic [23:0] base, input int count);
    for (int i = 0; i < count; i++)
      access(1'b1, base + 24'(i), 32'hC0DE_0000 ^ (base + 24'(i)) * 32'd2654435761, 1'b0, '0);
    for (int i = 0; i < count; i++)
      access(1'b0, base + 24'(i), '0, 1'b1, 32'hC0DE_0000 ^ (base + 24'(i)) * 32'd2654435761);
    wait_reads();
  endtask

  // Random reads and writes over the pool, with idle gaps
  task automatic random_traffic(input int count);
    int index;
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      index = $unsigned($random(seed_state)) % POOL;
      if ($unsigned($random(seed_state)) % 3 == 0 || !pool_written[index]) begin
        value = $random(seed_state);
        access(1'b1, pool_address[index], value, 1'b0, '0);
        pool_value[index]   = value;
        pool_written[index] = 1'b1;
      end else begin
        access(1'b0, pool_address[index], '0, 1'b1, pool_value[index]);
      end
      if ($unsigned($random(seed_state)) % 8 == 0)
        repeat ($unsigned($random(seed_state)) % 20) @(posedge ref_clk);
    end
    wait_reads();
  endtask

  initial begin
    seed_state = SEED;
    for (int i = 0; i < POOL; i++) begin
      pool_address[i] = scatter(i);
      pool_written[i] = 1'b0;
    end
    $display("sdram: fault %0d, clock phase %0d steps", FAULT, SDRAM_PHASE_STEPS);

    repeat (20) @(posedge ref_clk);
    ref_rst <= 1'b0;
    wait_ready("the reset");

    $display("sdram: sequential words across rows and banks");
    sequential(24'h3FFE00, 1100);
    sequential(24'hBFFFF0, 40);

    $display("sdram: random traffic");
    random_traffic(FAULT == 0 ? 6000 : 300);

    // Run across many refresh intervals with light traffic. A planted fault
    // needs only the first few intervals.
    $display("sdram: idle and light traffic");
    repeat (FAULT == 0 ? 30 : 6) begin
      random_traffic(20);
      repeat (180) @(posedge ref_clk);
    end

    // Reset in the middle of traffic: the part is initialized again and
    // its contents are gone
    $display("sdram: ref_clk reset in traffic");
    fork
      random_traffic(200);
      begin
        repeat (150) @(posedge ref_clk);
        ref_rst <= 1'b1;
      end
    join_any
    disable fork;
    request_valid <= 1'b0;
    repeat (10) @(posedge ref_clk);
    expect_head = expect_tail;
    for (int i = 0; i < POOL; i++)
      pool_written[i] = 1'b0;
    ref_rst <= 1'b0;
    @(posedge ref_clk);
    check("not ready during initialization", !ready, "ready at once after the reset");
    wait_ready("the second reset");
    random_traffic(FAULT == 0 ? 2000 : 300);

    check("reads compared", reads_checked > (FAULT == 0 ? 5000 : 1000), $sformatf("only %0d reads compared", reads_checked));
    check("read data", read_errors == 0, $sformatf("%0d words read wrong", read_errors));
    check("refreshes", part.refreshes > (FAULT == 0 ? 40 : 10), $sformatf("%0d refreshes", part.refreshes));
    check("sdram timing", part.violations == 0, $sformatf("%0d timing violations", part.violations));
    $display("sdram: %0d writes, %0d reads, %0d refreshes, %0d reads compared",
             part.writes, part.reads, part.refreshes, reads_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #(5.0e9);
    $display("FAIL: time-out: the bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
