// Hold and clock relation probe
module hold_probe (
  input  logic clk_in,
  input  logic data_in,
  output logic [2:0] data_out
);

  logic main_clk;
  logic fast_clk;
  logic late_clk;
  logic [7:0] delay_chain;

  // Two outputs of one PLL, 100 and 125 MHz
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0)
  ) pll (
    .CLKI(clk_in), .CLKFB(main_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(main_clk), .CLKOS(fast_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Delay main_clk through eight LUTs, so that late_clk shares its driver
  // and lags it by several nanoseconds
  for (genvar i = 0; i < 8; i++) begin : stage
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
      .A(i == 0 ? main_clk : delay_chain[i - 1]), .B(1'b0), .C(1'b0), .D(1'b0),
      .Z(delay_chain[i])
    );
  end
  assign late_clk = delay_chain[7];

  logic launch_main, capture_late;
  logic launch_late, capture_main;
  logic launch_fast, capture_fast_main;
  logic [7:0] main_count, fast_count;

  // Count on both PLL outputs, so that each clock has interior paths
  always_ff @(posedge main_clk) main_count <= main_count + 1'b1;
  always_ff @(posedge fast_clk) fast_count <= fast_count + 1'b1;

`ifdef CLEAN
  always_ff @(posedge main_clk) launch_main <= data_in ^ main_count[7];
  always_ff @(posedge main_clk) capture_late <= launch_main;
  always_ff @(posedge main_clk) launch_late <= data_in;
  always_ff @(posedge main_clk) capture_main <= launch_late;
`else
  // Launch on main_clk, capture on the late copy
  always_ff @(posedge main_clk) launch_main <= data_in ^ main_count[7];
  always_ff @(posedge late_clk) capture_late <= launch_main;

  // Launch on the late copy, capture on main_clk: the hold check must fail
  always_ff @(posedge late_clk) launch_late <= data_in;
  always_ff @(posedge main_clk) capture_main <= launch_late;
`endif

  // Cross from the 125 MHz output to the 100 MHz output of the same PLL
  always_ff @(posedge fast_clk) launch_fast <= data_in ^ fast_count[7];
  always_ff @(posedge main_clk) capture_fast_main <= launch_fast;

  assign data_out = {capture_late, capture_main, capture_fast_main};

endmodule
