// SDRAM I/O cells
module sdram_io (
  input  logic        ref_clk,
  input  logic        sdram_clk,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_drive,
  output logic [31:0] dq_in,

  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // Clock from its own cell on sdram_clk. It runs from power-up, because
  // the part needs a stable clock before its initialization.
  ODDRX1F ck_cell (
    .SCLK (sdram_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_ck)
  );

  // Register command and address in the output cells, so that their delay
  // to the pin tracks the clock pin and does not depend on placement
  localparam int COMMAND_BITS = 1 + 4 + 2 + 13 + 4;

  logic [COMMAND_BITS-1:0] command_bits;
  logic [COMMAND_BITS-1:0] command_pins;

  assign command_bits = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
          sdram_dqm} = command_pins;

  for (genvar bit_index = 0; bit_index < COMMAND_BITS; bit_index++) begin : command_cell
    ODDRX1F pin_cell (
      .SCLK (ref_clk),
      .RST  (1'b0),
      .D0   (command_bits[bit_index]),
      .D1   (command_bits[bit_index]),
      .Q    (command_pins[bit_index])
    );
  end

  // Data out and capture in the I/O cells of the data pins. The output
  // enable comes from a fabric register. The controller turns it on a cycle
  // before the first write can reach the pins and off after the last write
  // has been sampled, so its path to the buffer is not critical.
  logic        drive_late = 1'b0;
  logic [31:0] dq_pin_out;
  logic [31:0] dq_pin_in;

  always_ff @(posedge ref_clk)
    drive_late <= dq_drive;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : dq_cell
    ODDRX1F out_cell (
      .SCLK (ref_clk),
      .RST  (1'b0),
      .D0   (dq_out[bit_index]),
      .D1   (dq_out[bit_index]),
      .Q    (dq_pin_out[bit_index])
    );

    BB buffer (
      .I (dq_pin_out[bit_index]),
      .T (!drive_late),
      .O (dq_pin_in[bit_index]),
      .B (sdram_dq[bit_index])
    );

    IDDRX1F in_cell (
      .D    (dq_pin_in[bit_index]),
      .SCLK (ref_clk),
      .RST  (1'b0),
      .Q0   (dq_in[bit_index]),
      .Q1   ()
    );
  end

endmodule
