// Clock monitor testbench
`timescale 1ps / 1ps
module clock_monitor_tb;

  logic ref_in     = 1'b0;
  logic phy_clk_in = 1'b0;
  logic rgmii_rxc  = 1'b0;
  logic adc_a_bit  = 1'b0;
  logic adc_b_bit  = 1'b0;
  logic osc_clk, ref_clk, proc_clk, sdram_clk, link_clk, link_txc, rx_clk;
  logic osc_rst, ref_rst, proc_rst, link_rst, rx_rst;
  logic main_locked, link_locked, phy_reset_n;
  logic hold_ref, hold_proc, hold_link, hold_rx;

  bit ref_running = 1'b1;
  bit phy_running = 1'b1;
  bit rx_running  = 1'b1;
  bit adc_running [2] = '{1'b1, 1'b1};
  realtime ref_half = 5000.0;

  int    passed = 0;
  int    failed = 0;
  string fault;

  task automatic check(input bit condition, input string name, input string what = "");
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s %s (t=%0t)", name, what, $time);
    end
  endtask

  clock_reset #(
    .POR_CYCLES       (64),
    .PHY_RESET_CYCLES (256),
    .LOCK_CYCLES      (16)
  ) clocks (.*);

  logic [5:0]       present;
  logic [5:0][15:0] edge_count;
  logic [31:0]      losses;
  logic [1:0]       capture_hold;
  logic             reference_present;
  logic             reference_lost;
  logic [15:0]      reference_losses_gray;

  clock_monitor monitor (
    .osc_clk               (osc_clk),
    .osc_rst               (osc_rst),
    .watched               ({adc_b_bit, adc_a_bit, rx_clk, link_clk, proc_clk, ref_in}),
    .main_locked           (main_locked),
    .present               (present),
    .edge_count            (edge_count),
    .losses                (losses),
    .hold_ref              (hold_ref),
    .hold_proc             (hold_proc),
    .hold_link             (hold_link),
    .hold_rx               (hold_rx),
    .capture_hold          (capture_hold),
    .reference_present     (reference_present),
    .reference_lost        (reference_lost),
    .reference_losses_gray (reference_losses_gray)
  );

  // Registers on the extension handshake
  logic        request = 1'b0;
  logic        write   = 1'b0;
  logic [23:0] address = '0;
  logic        done;
  logic [31:0] rdata;
  logic [2:0]  status;

  monitor_registers registers (
    .link_clk   (link_clk),
    .link_rst   (link_rst),
    .request    (request),
    .write      (write),
    .address    (address),
    .done       (done),
    .rdata      (rdata),
    .status     (status),
    .osc_clk    (osc_clk),
    .osc_rst    (osc_rst),
    .present    (present),
    .edge_count (edge_count),
    .losses     (losses)
  );

  // Clocks: reference 100 MHz, PHY and RGMII 125 MHz, ADC bit clocks 300 MHz
  always #(ref_half) if (ref_running) ref_in = ~ref_in; else ref_in = 1'b0;
  always #4000 if (phy_running) phy_clk_in = ~phy_clk_in; else phy_clk_in = 1'b0;
  always #4000 if (rx_running) rgmii_rxc = ~rgmii_rxc; else rgmii_rxc = 1'b0;
  always #1667 if (adc_running[0]) adc_a_bit = ~adc_a_bit; else adc_a_bit = 1'b0;
  always #1667 if (adc_running[1]) adc_b_bit = ~adc_b_bit; else adc_b_bit = 1'b0;

  // Oscillator cycles, counted by the bench
  longint osc_cycles = 0;
  always @(posedge osc_clk) osc_cycles++;

  // Cycle of the last loss of each clock
  longint     fall_cycle [6];
  logic [5:0] present_previous = '0;

  always @(posedge osc_clk) begin
    #1;
    for (int c = 0; c < 6; c++)
      if (present_previous[c] && !present[c])
        fall_cycle[c] = osc_cycles;
    present_previous = present;
  end

  function automatic longint losses_count();
    logic [15:0] binary;
    for (int i = 0; i < 16; i++)
      binary[i] = ^(reference_losses_gray >> i);
    return longint'(binary);
  endfunction

  task automatic read_register(input logic [23:0] where, output logic [31:0] value,
                               output logic [2:0] result);
    @(posedge link_clk);
    #1;
    request = 1'b1;
    address = where;
    @(posedge link_clk);
    #1 request = 1'b0;
    while (!done)
      @(posedge link_clk);
    #1;
    value  = rdata;
    result = status;
  endtask

  // Expected CLOCK_COUNT: edges over 16,384 oscillator cycles, divided by 8
  function automatic int expected_count(input real megahertz);
    return int'(megahertz * 16384.0 * (5.0 / 310.0) / 8.0);
  endfunction

  logic [31:0] value;
  logic [2:0]  result;
  longint      stop_cycle;
  longint      start_cycle;
  longint      losses_before;
  longint      restarts_before;
  real         reference_mhz;

  // Stop one clock, check the hold of its own domain only, and restart it
  task automatic outage(input int index, input string name, input realtime length);
    losses_before = losses;
    stop_cycle = osc_cycles;
    case (index)
      0: ref_running = 1'b0;
      2: phy_running = 1'b0;
      3: rx_running = 1'b0;
      4: adc_running[0] = 1'b0;
      5: adc_running[1] = 1'b0;
      default: ;
    endcase
    fall_cycle[index] = -1;
    #(length);
    check(!present[index], {name, "_lost"}, $sformatf("after %0d oscillator cycles", osc_cycles - stop_cycle));
    check(fall_cycle[index] - stop_cycle >= 64 && fall_cycle[index] - stop_cycle <= 80, {name, "_lost"},
          $sformatf("lost %0d oscillator cycles after it stopped", fall_cycle[index] - stop_cycle));
    case (index)
      0: check(hold_ref && hold_proc && !hold_link && !hold_rx && capture_hold == 0 && ref_rst && proc_rst,
               {name, "_hold"});
      2: check(!hold_ref && !hold_proc && hold_link && !hold_rx && capture_hold == 0 && link_rst,
               {name, "_hold"});
      3: check(!hold_ref && !hold_proc && !hold_link && hold_rx && capture_hold == 0 && rx_rst,
               {name, "_hold"});
      4: check(!hold_ref && !hold_proc && !hold_link && !hold_rx && capture_hold == 2'b01, {name, "_hold"});
      5: check(!hold_ref && !hold_proc && !hold_link && !hold_rx && capture_hold == 2'b10, {name, "_hold"});
      default: ;
    endcase
    case (index)
      0: ref_running = 1'b1;
      2: phy_running = 1'b1;
      3: rx_running = 1'b1;
      4: adc_running[0] = 1'b1;
      5: adc_running[1] = 1'b1;
      default: ;
    endcase
    start_cycle = osc_cycles;
    wait (present[index]);
    check(osc_cycles - start_cycle >= 4096 && osc_cycles - start_cycle <= 4120, {name, "_present"},
          $sformatf("present %0d oscillator cycles after it started", osc_cycles - start_cycle));
    #2000000;
    check(!hold_ref && !hold_proc && !hold_link && !hold_rx && capture_hold == 0, {name, "_released"});
    check(!ref_rst && !proc_rst && !link_rst && !rx_rst, {name, "_released"});
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (fault != "")
      $display("clock monitor: planted fault %s", fault);
    if (fault == "frequency")
      ref_half = 5000.0 * 100.0 / 90.0;

    $display("clock monitor: power-up");
    wait (!osc_rst);
    #1000000;
    check(present == 0 && !hold_ref && !hold_proc && !hold_link && !hold_rx && capture_hold == 0,
          "power_up", "no clock present and no hold before 4,096 cycles");
    wait (present == 6'h3F);
    $display("clock monitor: all clocks present after %0d oscillator cycles", osc_cycles);
    check(losses == 0 && losses_count() == 0, "power_up", "no loss counted at power-up");

    $display("clock monitor: counts over one window");
    wait (!ref_rst && !proc_rst && !link_rst && !rx_rst);
    #600000000;
    read_register(24'h40, value, result);
    check(result == 0 && value == 32'h3F, "clocks_register", $sformatf("CLOCKS %h status %0d", value, result));
    reference_mhz = 100.0;
    foreach (edge_count[c]) begin
      real megahertz;
      int  expected;
      megahertz = c == 0 ? reference_mhz : c <= 3 ? 125.0 : 1.0e6 / 3334.0;
      expected  = expected_count(megahertz);
      read_register(24'h41 + 24'(c), value, result);
      check(result == 0 && int'(value) >= expected - 2 && int'(value) <= expected + 2,
            c == 0 ? "reference_count" : "clock_count",
            $sformatf("CLOCK_COUNT[%0d] %0d, expected %0d", c, value, expected));
    end
    read_register(24'h48, value, result);
    check(result == 2, "bad_address");

    $display("clock monitor: reference lost and back");
    restarts_before = losses_count();
    outage(0, "reference", fault == "short" ? 500000.0 : 5000000.0);
    check(losses_count() == restarts_before + 1, "reference_losses",
          $sformatf("%0d losses counted", losses_count() - restarts_before));
    read_register(24'h47, value, result);
    check(result == 0 && value == 32'(losses_before) + 2, "clock_losses",
          $sformatf("CLOCK_LOSSES %0d, reference and proc_clk expected", value));

    $display("clock monitor: PHY clock lost and back");
    outage(2, "link", 5000000.0);
    $display("clock monitor: receive clock lost and back");
    outage(3, "rx", 5000000.0);
    $display("clock monitor: ADC bit clocks lost and back");
    outage(4, "adc_a", 3000000.0);
    outage(5, "adc_b", 3000000.0);
    read_register(24'h47, value, result);
    check(result == 0 && value == 32'd6, "clock_losses", $sformatf("CLOCK_LOSSES %0d", value));
    check(losses_count() == restarts_before + 1, "reference_losses", "only reference outages count");

    $display("clock monitor: read in the first cycle after a link_clk reset");
    force link_rst = 1'b1;
    repeat (5) @(negedge link_clk);
    release link_rst;
    read_register(24'h47, value, result);
    check(result == 0 && value == 32'd6, "first_access_after_reset",
          $sformatf("CLOCK_LOSSES %0d status %0d", value, result));

    $display("clock monitor: short reference gap");
    restarts_before = losses_count();
    losses_before = losses;
    ref_running = 1'b0;
    #500000;
    ref_running = 1'b1;
    #2000000;
    check(present[0] && losses == losses_before, "short_gap", "a 0.5 us gap is not a loss");
    wait (!ref_rst);
    check(losses_count() == restarts_before + 1, "short_gap", "the PLL unlock restarts local time and counts");

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #100ms;
    $display("clock monitor: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
