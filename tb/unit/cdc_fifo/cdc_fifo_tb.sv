// Dual-clock FIFO testbench
`timescale 1ps / 1ps
module cdc_fifo_tb;

  parameter real    WRITE_PERIOD = 8000.0;
  parameter real    READ_PERIOD  = 10300.0;
  parameter int     SEED         = 1;
  parameter int     RESETS       = 200;
  parameter bit     WRITE_STAGE  = 1'b0;
  parameter bit     EBR          = 1'b0;

  localparam int DEPTH_LOG2  = 3;
  localparam int SYNC_STAGES = 2;
  localparam int WINDOW      = SYNC_STAGES + 1;

  // Word: generation of the write port in bits 31:24, sequence in 23:0
  logic        write_clk = 1'b0;
  logic        read_clk  = 1'b0;
  logic        write_request = 1'b1;
  logic        read_request  = 1'b1;
  logic        write_rst;
  logic        read_rst;
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [31:0] write_data  = '0;
  logic        write_open;
  logic        read_valid;
  logic        read_ready  = 1'b0;
  logic [31:0] read_data;
  logic        read_open;

  int passed   = 0;
  int failed   = 0;
  int random_state;

  always #(WRITE_PERIOD / 2) write_clk = ~write_clk;
  always #(READ_PERIOD / 2) read_clk = ~read_clk;

  reset_sync write_reset (.clk(write_clk), .request(write_request), .rst(write_rst));
  reset_sync read_reset  (.clk(read_clk),  .request(read_request),  .rst(read_rst));

  cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .SYNC_STAGES(SYNC_STAGES),
             .WRITE_STAGE(WRITE_STAGE), .EBR(EBR)) dut (.*);

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      if (failed < 20)
        $display("FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // Writer: every open period of the write port is a new generation, and
  // its words are numbered from 0
  logic [7:0]  generation = '0;
  logic [23:0] sequence_number = '0;
  logic        write_open_before = 1'b0;
  int          written = 0;
  int          read_reset_cycles = 0;
  logic        write_rst_before = 1'b1;
  int          write_first_cycles = 0;

  always @(posedge write_clk) begin
    read_reset_cycles = read_rst ? read_reset_cycles + 1 : 0;
    check(!$isunknown(write_ready) && !$isunknown(write_open), "write control known");
    if (write_valid && write_ready) begin
      check(!write_rst, "write accepted during write reset");
      check(read_reset_cycles <= WINDOW, "write accepted while read side held in reset");
      written++;
      sequence_number <= sequence_number + 1'b1;
    end
    if (write_rst_before && !write_rst) begin
      write_first_cycles++;
      check(write_valid && !write_ready, "no write in the first cycle after write reset");
    end
    if (write_open_before && !write_open) begin
      generation      <= generation + 1'b1;
      sequence_number <= '0;
    end
    write_rst_before  <= write_rst;
    write_open_before <= write_open;
  end

  // Offer a word on most cycles, and always right after reset
  always @(negedge write_clk) begin
    write_valid = write_rst || write_rst_before || ($urandom(random_state) % 100) < 70;
    write_data  = {generation, sequence_number};
  end

  // Reader: the words of one open period of the read port all belong to
  // the generation that the writer had when the read port opened, start
  // at 0 and have no gap
  logic [31:0] expected = '0;
  logic        expecting = 1'b0;
  logic [7:0]  open_generation = '0;
  logic        read_open_before = 1'b0;
  int          read_count = 0;
  int          write_reset_cycles = 0;
  logic        read_rst_before = 1'b1;
  int          read_first_cycles = 0;

  always @(posedge read_clk) begin
    write_reset_cycles = write_rst ? write_reset_cycles + 1 : 0;
    check(!$isunknown(read_valid) && !$isunknown(read_open), "read control known");
    if (read_rst_before && !read_rst) begin
      read_first_cycles++;
      check(!read_valid, "no read in the first cycle after read reset");
    end
    if (read_open && !read_open_before) begin
      open_generation = generation;
      expecting       = 1'b0;
    end
    if (read_valid && read_ready) begin
      read_count++;
      check(!read_rst, "read during read reset");
      check(write_reset_cycles <= WINDOW, "read while write side held in reset");
      check(read_data[31:24] == open_generation,
            $sformatf("word %h read in an open period of generation %0d", read_data, open_generation));
      if (expecting)
        check(read_data == expected, $sformatf("word %h read, %h expected", read_data, expected));
      else
        check(read_data[23:0] == 24'd0, $sformatf("first word of an open period is %h", read_data));
      expected  = read_data + 1'b1;
      expecting = 1'b1;
    end
    read_rst_before  <= read_rst;
    read_open_before <= read_open;
  end

  always @(negedge read_clk)
    read_ready = ($urandom(random_state) % 100) < 60;

  // Resets of either side alone, of both, short and long, at random times
  int choice;
  int length;
  int pause;
  int count_before;

  initial begin
    random_state = SEED;
    $display("cdc_fifo: write period %0.1f ns, read period %0.1f ns, seed %0d, write stage %0d, EBR %0d",
             WRITE_PERIOD / 1000.0, READ_PERIOD / 1000.0, SEED, WRITE_STAGE, EBR);
    #(50 * READ_PERIOD);
    write_request = 1'b0;
    read_request  = 1'b0;
    #(200 * READ_PERIOD);
    check(read_count > 20, "traffic after power-up reset");
    for (int event_index = 0; event_index < RESETS; event_index++) begin
      choice       = $urandom(random_state) % 4;
      length       = 1 + $urandom(random_state) % 3000;
      pause        = 200 + $urandom(random_state) % 3000;
      count_before = read_count;
      #(pause * 100);
      if (choice != 1) write_request = 1'b1;
      if (choice != 0) read_request  = 1'b1;
      #(length * 10);
      write_request = 1'b0;
      if (choice == 3) #(($urandom(random_state) % 50) * 1000);
      read_request = 1'b0;
      #(100 * (WRITE_PERIOD + READ_PERIOD));
      check(read_count > count_before, $sformatf("traffic resumes after reset %0d", event_index));
      if (event_index % 50 == 49)
        $display("cdc_fifo: %0d resets, %0d words written, %0d read", event_index + 1, written, read_count);
    end
    check(write_first_cycles > RESETS / 2 && read_first_cycles > RESETS / 2, "first cycles after reset seen");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
