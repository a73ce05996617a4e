// SDRAM model read window bench
`timescale 1ps / 1ps
module window_tb;

  // Figure sets: 0 those of the SDRAM document, 1 CAS latency 2 with a
  // round trip shorter than a clock period
  parameter int FIGURES = 0;

  // Planted faults, each given to the model alone while the bench keeps
  // the true figures: 1 round trip one clock longer (the window a clock
  // late), 2 round trip 0.3 ns shorter, 3 tHZ 1 ns longer
  parameter int FAULT = 0;

  localparam real NS = 1000.0;
  localparam real T_CK = 10.0;

  localparam int  CAS_LATENCY = FIGURES == 1 ? 2 : 3;
  localparam real T_AC        = FIGURES == 1 ? 6.0 : 5.4;
  localparam real T_OH        = FIGURES == 1 ? 3.0 : 2.5;
  localparam real T_HZ        = FIGURES == 1 ? 6.0 : 5.4;
  localparam real BOARD_IN    = FIGURES == 1 ? 2.0 : 5.3;
  localparam real BOARD_OUT   = FIGURES == 1 ? 1.0 : 0.8;
  localparam real ROUND_TRIP  = BOARD_IN + BOARD_OUT;

  localparam real MODEL_BOARD_OUT = FAULT == 1 ? BOARD_OUT + T_CK
                                  : FAULT == 2 ? BOARD_OUT - 0.3 : BOARD_OUT;
  localparam real MODEL_T_HZ      = FAULT == 3 ? T_HZ + 1.0 : T_HZ;

  // Distance from a window edge at which the bus is sampled on either side
  localparam real MARGIN = 0.01;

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

  // Part pins, commands changed on the falling edge
  logic        ck = 1'b0;
  logic        cke = 1'b0;
  logic [3:0]  command = 4'b0111;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '1;
  logic [31:0] write_word = '0;
  logic        write_drive = 1'b0;
  wire  [31:0] dq;

  assign dq = write_drive ? write_word : 'z;

  always #(T_CK * NS / 2.0) ck = !ck;

  sdram_model #(
    .T_CK        (T_CK),
    .T_INIT      (1000.0),
    .CAS_LATENCY (CAS_LATENCY),
    .T_AC        (T_AC),
    .T_OH        (T_OH),
    .T_HZ        (MODEL_T_HZ),
    .BOARD_IN    (BOARD_IN),
    .BOARD_OUT   (MODEL_BOARD_OUT)
  ) part (
    .ck    (ck),
    .cke   (cke),
    .cs_n  (command[3]),
    .ras_n (command[2]),
    .cas_n (command[1]),
    .we_n  (command[0]),
    .ba    (ba),
    .a     (a),
    .dq    (dq),
    .dqm   (dqm)
  );

  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;

  // Place one command for the next rising edge and return after that edge
  realtime command_edge;

  task automatic issue(input logic [3:0] code, input logic [1:0] bank, input logic [12:0] address);
    @(negedge ck);
    command = code;
    ba      = bank;
    a       = address;
    @(posedge ck);
    command_edge = $realtime;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      issue(NOP, 2'd0, 13'd0);
  endtask

  // Words stored in one row, every one distinct
  localparam int WORDS = 64;
  localparam logic [1:0]  BANK = 2'd1;
  localparam logic [12:0] ROW  = 13'h0123;

  function automatic logic [31:0] stored_word(input int column);
    return 32'h9E37_79B9 * 32'(column + 1) ^ 32'h0F1E_2D3C;
  endfunction

  // Reads in issue order: the edge that took each one and its word
  realtime read_edge [1024];
  logic [31:0] read_word [1024];
  int      read_tail = 0;
  int      read_head = 0;

  // Changes of the bus at the FPGA pins
  int bus_changes = 0;

  always @(dq)
    bus_changes++;

  function automatic real window_start(input realtime edge_time);
    return edge_time / NS + (CAS_LATENCY - 1) * T_CK + T_AC + ROUND_TRIP;
  endfunction

  function automatic real window_end(input realtime edge_time);
    return edge_time / NS + CAS_LATENCY * T_CK + T_OH + ROUND_TRIP;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns * NS > $realtime)
      #(time_ns * NS - $realtime);
  endtask

  // Check every read at the edges of its window, and the bus release after
  // the last read of a run
  int windows_checked = 0;
  int releases_checked = 0;

  initial begin : window_checker
    real start;
    real stop;
    real release_time;
    int  changes;
    logic [31:0] word;
    forever begin
      wait (read_head != read_tail);
      start = window_start(read_edge[read_head]);
      stop  = window_end(read_edge[read_head]);
      word  = read_word[read_head];

      // Check the bus just outside and just inside each end of the window
      wait_until(start - MARGIN);
      check("read window", dq !== word,
            $sformatf("read at %0.2f ns: word 0x%08h already on the bus at %0.2f ns, the window opens at %0.2f ns",
                      read_edge[read_head] / NS, word, $realtime / NS, start));
      wait_until(start + MARGIN);
      check("read window", dq === word,
            $sformatf("read at %0.2f ns: bus 0x%08h at %0.2f ns, expected 0x%08h from %0.2f ns",
                      read_edge[read_head] / NS, dq, $realtime / NS, word, start));
      changes = bus_changes;
      wait_until(stop - MARGIN);
      check("read window", dq === word && bus_changes == changes,
            $sformatf("read at %0.2f ns: bus 0x%08h at %0.2f ns after %0d changes, expected 0x%08h held to %0.2f ns",
                      read_edge[read_head] / NS, dq, $realtime / NS, bus_changes - changes, word, stop));
      wait_until(stop + MARGIN);
      check("read hold", dq !== word,
            $sformatf("read at %0.2f ns: word 0x%08h still on the bus at %0.2f ns, the window closes at %0.2f ns",
                      read_edge[read_head] / NS, word, $realtime / NS, stop));
      windows_checked++;

      // Check the release when no READ was taken at the next edge. That
      // READ would have been recorded well before this point.
      if (read_head + 1 == read_tail ||
          read_edge[read_head + 1] - read_edge[read_head] > 1.5 * T_CK * NS) begin
        release_time = read_edge[read_head] / NS + CAS_LATENCY * T_CK + T_HZ + ROUND_TRIP;
        wait_until(release_time - MARGIN);
        check("bus release", part.output_on,
              $sformatf("read at %0.2f ns: bus released before %0.2f ns",
                        read_edge[read_head] / NS, release_time));
        wait_until(release_time + MARGIN);
        check("bus release", !part.output_on,
              $sformatf("read at %0.2f ns: bus still driven after %0.2f ns",
                        read_edge[read_head] / NS, release_time));
        releases_checked++;
      end
      read_head++;
    end
  end

  // Issue one READ and record it for the checker
  task automatic read(input int column);
    issue(READ, BANK, 13'(column));
    read_edge[read_tail] = command_edge;
    read_word[read_tail] = stored_word(column);
    read_tail++;
  endtask

  // Gaps in cycles between the reads of the sequence, 0 for back to back
  localparam int GAPS = 24;
  localparam logic [GAPS*4-1:0] GAP_LIST = 96'h0000_0001_0112_0230_5100_4120;

  function automatic int gap(input int index);
    return GAP_LIST[(GAPS - 1 - index) * 4 +: 4];
  endfunction

  int column;

  initial begin
    $display("window: figures %0d, fault %0d, CAS latency %0d, window %0.2f to %0.2f ns after the READ edge",
             FIGURES, FAULT, CAS_LATENCY, window_start(0.0), window_end(0.0));

    // Initialize the part
    repeat (4) @(posedge ck);
    @(negedge ck);
    cke = 1'b1;
    idle(110);
    issue(PRECHARGE, 2'd0, 13'h0400);
    idle(2);
    repeat (8) begin
      issue(REFRESH, 2'd0, 13'd0);
      idle(7);
    end
    issue(MODE, 2'd0, 13'(CAS_LATENCY << 4));
    dqm = 4'b0000;
    idle(2);

    // Fill one row
    $display("window: writing %0d words", WORDS);
    issue(ACTIVE, BANK, ROW);
    idle(2);
    for (int i = 0; i < WORDS; i++) begin
      @(negedge ck);
      write_word  = stored_word(i);
      write_drive = 1'b1;
      command     = WRITE;
      ba          = BANK;
      a           = 13'(i);
      @(posedge ck);
    end
    @(negedge ck);
    write_drive = 1'b0;
    command     = NOP;
    idle(3);

    // Read the row back in runs of back-to-back reads and single reads
    $display("window: reading with gaps of 0 to 5 cycles");
    column = 0;
    for (int round = 0; round < 8; round++)
      for (int i = 0; i < GAPS; i++) begin
        read(column);
        column = (column + 7 + round) % WORDS;
        idle(gap((i + round) % GAPS));
      end
    idle(CAS_LATENCY + 4);
    wait (read_head == read_tail);

    check("reads checked", windows_checked == read_tail && read_tail == 8 * GAPS,
          $sformatf("%0d windows checked of %0d reads", windows_checked, read_tail));
    check("releases checked", releases_checked > 40, $sformatf("only %0d releases checked", releases_checked));
    check("sdram timing", part.violations == 0, $sformatf("%0d timing violations", part.violations));
    $display("window: %0d reads, %0d windows and %0d releases checked", part.reads, windows_checked,
             releases_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #(1.0e8);
    $display("FAIL: time-out: the bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
