// Histogram and mode register vector bench
module histogram_tb;
  import courante_pkg::*;
  `include "bench.svh"

  logic proc_clk = 1'b0;
  logic link_clk = 1'b0;
  logic proc_rst = 1'b1;
  logic link_rst = 1'b1;

  always #4 proc_clk = ~proc_clk;
  always #3.97 link_clk = ~link_clk;

  localparam logic [23:0] BLOCK_B_BASE   = 24'h001400;
  localparam logic [23:0] BLOCK_A_BASE   = 24'h001000;
  localparam logic [23:0] WINDOW_B       = 24'h110000;
  localparam logic [23:0] WINDOW_A       = 24'h100000;
  localparam logic [23:0] ENERGY_OFFSET  = 24'h00C000;
  localparam logic [23:0] POSITION_OFFSET = 24'h00D000;

  // Units under test: block B is fed, block A stays empty
  logic                   bus_request = 1'b0;
  logic                   bus_write   = 1'b0;
  logic [23:0]            bus_address = '0;
  logic [31:0]            bus_wdata   = '0;
  logic                   bus_done;
  logic [31:0]            bus_rdata;
  logic [2:0]             bus_status;
  logic [1:0][15:0]       snapshot_divider;
  logic [1:0]             histogram_enable;
  logic [1:0][3:0]        histogram_shift;
  logic [1:0]             histogram_request;
  logic                   histogram_clear;
  logic                   histogram_position;
  logic [9:0]             histogram_bin;
  logic [1:0]             histogram_acknowledge;
  logic [1:0][31:0]       histogram_value;

  mode_registers registers (
    .link_clk              (link_clk),
    .link_rst              (link_rst),
    .proc_clk              (proc_clk),
    .proc_rst              (proc_rst),
    .request               (bus_request),
    .write                 (bus_write),
    .address               (bus_address),
    .wdata                 (bus_wdata),
    .done                  (bus_done),
    .rdata                 (bus_rdata),
    .status                (bus_status),
    .snapshot_count        ({32'hA5A50002, 32'h5A5A0001}),
    .snapshot_discarded    (1'b0),
    .snapshot_block        (1'b0),
    .snapshot_divider      (snapshot_divider),
    .histogram_enable      (histogram_enable),
    .histogram_shift       (histogram_shift),
    .histogram_request     (histogram_request),
    .histogram_clear       (histogram_clear),
    .histogram_position    (histogram_position),
    .histogram_bin         (histogram_bin),
    .histogram_acknowledge (histogram_acknowledge),
    .histogram_value       (histogram_value)
  );

  logic                          energy_valid   = 1'b0;
  logic signed [ENERGY_BITS-1:0] energy         = '0;
  logic                          position_valid = 1'b0;
  logic signed [15:0]            position_x     = '0;
  logic signed [15:0]            position_y     = '0;

  for (genvar b = 0; b < 2; b++) begin : block
    histogram unit (
      .proc_clk         (proc_clk),
      .proc_rst         (proc_rst),
      .count_enable     (histogram_enable[b]),
      .energy_shift     (histogram_shift[b]),
      .energy_valid     (b == 1 && energy_valid),
      .energy           (energy),
      .position_valid   (b == 1 && position_valid),
      .position_x       (position_x),
      .position_y       (position_y),
      .request          (histogram_request[b]),
      .request_clear    (histogram_clear),
      .request_position (histogram_position),
      .request_bin      (histogram_bin),
      .acknowledge      (histogram_acknowledge[b]),
      .read_value       (histogram_value[b])
    );
  end

  // Vectors
  logic [ENERGY_BITS-1:0] energies       [$];
  logic [31:0]            position_pairs [$];
  logic [31:0]            energy_first   [1024];
  logic [31:0]            energy_second  [1024];
  logic [31:0]            position_bins  [1024];
  int                     config_values  [string];

  task automatic read_counts(input string name, inout logic [31:0] counts [1024]);
    int          handle;
    logic [31:0] value;
    int          k;
    handle = open_data(name);
    k = 0;
    while ($fscanf(handle, "%h", value) == 1 && k < 1024)
      counts[k++] = value;
    $fclose(handle);
    if (k != 1024)
      $fatal(1, "histogram: %s has %0d bins", name, k);
  endtask

  task automatic read_vectors();
    int                     handle;
    string                  name;
    logic [31:0]            value;
    logic [ENERGY_BITS-1:0] level;
    logic [15:0]            x;
    logic [15:0]            y;

    handle = open_data("config.txt");
    while ($fscanf(handle, "%s %h", name, value) == 2)
      config_values[name] = int'(value);
    $fclose(handle);

    handle = open_data("energies.txt");
    while ($fscanf(handle, "%h", level) == 1)
      energies.push_back(level);
    $fclose(handle);

    handle = open_data("positions.txt");
    while ($fscanf(handle, "%h %h", x, y) == 2)
      position_pairs.push_back({x, y});
    $fclose(handle);

    read_counts($sformatf("energy_shift%0d.txt", config_values["SHIFT_FIRST"]), energy_first);
    read_counts($sformatf("energy_shift%0d.txt", config_values["SHIFT_SECOND"]), energy_second);
    read_counts("position.txt", position_bins);
  endtask

  // One register operation on the extension port
  task automatic bus(input bit write, input logic [23:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic [2:0] status);
    int cycles;
    @(posedge link_clk);
    bus_request <= 1'b1;
    bus_write   <= write;
    bus_address <= address;
    bus_wdata   <= wdata;
    @(posedge link_clk);
    bus_request <= 1'b0;
    cycles = 0;
    while (!bus_done && cycles < 20000) begin
      @(posedge link_clk);
      cycles++;
    end
    if (!bus_done)
      violation($sformatf("no answer to %s of %06h", write ? "write" : "read", address));
    rdata  = bus_rdata;
    status = bus_status;
  endtask

  task automatic expect_access(input string what, input bit write, input logic [23:0] address,
                               input logic [31:0] wdata, input logic [2:0] status_expected,
                               input logic [31:0] value_expected, input bit check_value);
    logic [31:0] value;
    logic [2:0]  status;
    bus(write, address, wdata, value, status);
    compare_item({what, " status"}, 0, 512'(status_expected), 512'(status));
    if (check_value)
      compare_item({what, " value"}, 0, 512'(value_expected), 512'(value));
  endtask

  // Feed energies and positions with random gaps of at least ten cycles
  task automatic feed_energies();
    foreach (energies[k]) begin
      @(posedge proc_clk);
      energy_valid <= 1'b1;
      energy       <= energies[k];
      @(posedge proc_clk);
      energy_valid <= 1'b0;
      repeat (pick(setting("gap_min"), 30)) @(posedge proc_clk);
    end
  endtask

  task automatic feed_positions();
    foreach (position_pairs[k]) begin
      @(posedge proc_clk);
      position_valid <= 1'b1;
      position_x     <= position_pairs[k][31:16];
      position_y     <= position_pairs[k][15:0];
      @(posedge proc_clk);
      position_valid <= 1'b0;
      repeat (pick(setting("gap_min"), 25)) @(posedge proc_clk);
    end
  endtask

  task automatic read_histogram(input string what, input logic [23:0] base,
                                input logic [31:0] counts [1024]);
    logic [31:0] value;
    logic [2:0]  status;
    for (int k = 0; k < 1024; k++) begin
      bus(1'b0, base + 24'(k), '0, value, status);
      if (status != 3'd0)
        note_item(what, k, $sformatf("status %0d", status));
      else
        compare_item(what, k, 512'(counts[k]), 512'(value));
    end
  endtask

  task automatic wait_clear(input logic [23:0] control);
    logic [31:0] value;
    logic [2:0]  status;
    for (int k = 0; k < 2000; k++) begin
      bus(1'b0, control, '0, value, status);
      if (!value[1])
        return;
    end
    violation("histogram clear never finished");
  endtask

  logic [31:0] zero_counts [1024];
  logic [31:0] scratch;
  logic [2:0]  scratch_status;

  initial begin
    start_bench("histogram");
    read_vectors();
    foreach (zero_counts[k])
      zero_counts[k] = '0;
    $display("histogram: %0d energies, %0d positions", energies.size(), position_pairs.size());

    // Reset values, then let the power-up clear run
    repeat (4) @(posedge proc_clk);
    proc_rst <= 1'b0;
    link_rst <= 1'b0;
    repeat (1200) @(posedge proc_clk);
    expect_access("SNAPSHOT_DIVIDER reset", 0, BLOCK_B_BASE + 24'h1A, 0, 3'd0, 999, 1);
    expect_access("HISTOGRAM_CONTROL reset", 0, BLOCK_B_BASE + 24'h1B, 0, 3'd0, 1, 1);
    expect_access("HISTOGRAM_SHIFT reset", 0, BLOCK_B_BASE + 24'h1C, 0, 3'd0, 7, 1);
    expect_access("SNAPSHOTS", 0, BLOCK_B_BASE + 24'h18, 0, 3'd0, 32'hA5A50002, 1);
    expect_access("SNAPSHOT_DROPS", 0, BLOCK_A_BASE + 24'h19, 0, 3'd0, 0, 1);
    expect_access("SNAPSHOTS write", 1, BLOCK_A_BASE + 24'h18, 5, 3'd2, 0, 0);
    expect_access("histogram write", 1, WINDOW_B + ENERGY_OFFSET, 5, 3'd2, 0, 0);
    expect_access("gap in the window", 0, WINDOW_B + 24'h00C400, 0, 3'd2, 0, 0);
    expect_access("unused offset", 0, BLOCK_B_BASE + 24'h1D, 0, 3'd2, 0, 0);
    expect_access("divider write", 1, BLOCK_A_BASE + 24'h1A, 32'hABCD1234, 3'd0, 0, 0);
    expect_access("divider keeps 16 bits", 0, BLOCK_A_BASE + 24'h1A, 0, 3'd0, 32'h1234, 1);
    repeat (20) @(posedge proc_clk);
    compare_item("divider in proc_clk", 0, 512'(16'h1234), 512'(snapshot_divider[0]));

    // Preload one bin just below saturation through the hierarchy
    block[1].unit.bank[0].counts[config_values["PRELOAD_BIN"]] = 32'(config_values["PRELOAD"]);

    // Count both histograms while reading them
    fork
      feed_energies();
      feed_positions();
      begin
        bus(1'b0, WINDOW_B + ENERGY_OFFSET + 24'(config_values["PRELOAD_BIN"]), '0, scratch,
            scratch_status);
        compare_item("read during counting status", 0, 512'(0), 512'(scratch_status));
      end
    join
    repeat (20) @(posedge proc_clk);
    read_histogram("energy histogram", WINDOW_B + ENERGY_OFFSET, energy_first);
    read_histogram("position histogram", WINDOW_B + POSITION_OFFSET, position_bins);
    read_histogram("block A energy histogram", WINDOW_A + ENERGY_OFFSET, zero_counts);
    $display("histogram: first pass read");

    // New shift, clear, count again
    expect_access("shift write", 1, BLOCK_B_BASE + 24'h1C, 32'hFFFFFFF0 | 32'(config_values["SHIFT_SECOND"]),
                  3'd0, 0, 0);
    expect_access("clear", 1, BLOCK_B_BASE + 24'h1B, 3, 3'd0, 0, 0);
    wait_clear(BLOCK_B_BASE + 24'h1B);
    read_histogram("cleared position histogram", WINDOW_B + POSITION_OFFSET, zero_counts);
    feed_energies();
    feed_positions();
    repeat (20) @(posedge proc_clk);
    read_histogram("energy histogram after the clear", WINDOW_B + ENERGY_OFFSET, energy_second);
    read_histogram("position histogram after the clear", WINDOW_B + POSITION_OFFSET,
                   position_bins);

    // Count enable off: nothing changes
    expect_access("count off", 1, BLOCK_B_BASE + 24'h1B, 0, 3'd0, 0, 0);
    repeat (20) @(posedge proc_clk);
    feed_energies();
    repeat (20) @(posedge proc_clk);
    read_histogram("energy histogram with counting off", WINDOW_B + ENERGY_OFFSET, energy_second);

    // proc_clk reset: window reads and clears report status 3, settings answer
    proc_rst <= 1'b1;
    repeat (8) @(posedge link_clk);
    expect_access("histogram read in reset", 0, WINDOW_B + ENERGY_OFFSET, 0, 3'd3, 0, 0);
    expect_access("clear in reset", 1, BLOCK_B_BASE + 24'h1B, 3, 3'd3, 0, 0);
    expect_access("setting in reset", 0, BLOCK_B_BASE + 24'h1C, 0, 3'd0,
                  config_values["SHIFT_SECOND"], 1);
    @(posedge proc_clk);
    proc_rst <= 1'b0;

    // The first read after the reset may still see it, later reads must not
    bus(1'b0, WINDOW_B + ENERGY_OFFSET, '0, scratch, scratch_status);
    if (scratch_status == 3'd0)
      compare_item("first read after proc_rst", 0, 512'(energy_second[0]), 512'(scratch));
    else
      compare_item("first read after proc_rst status", 0, 512'(3), 512'(scratch_status));
    read_histogram("energy histogram kept by proc_rst", WINDOW_B + ENERGY_OFFSET, energy_second);

    // link_clk reset keeps the settings
    link_rst <= 1'b1;
    repeat (6) @(posedge link_clk);
    link_rst <= 1'b0;
    expect_access("divider after link_rst", 0, BLOCK_A_BASE + 24'h1A, 0, 3'd0, 32'h1234, 1);
    expect_access("control after link_rst", 0, BLOCK_B_BASE + 24'h1B, 0, 3'd0, 0, 1);

    finish_bench();
  end

  initial begin
    #(64'd400_000_000);
    violation("time-out");
    finish_bench();
  end

endmodule
