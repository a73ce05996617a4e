// Registered 18x18 multiplier
module nn_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic               clk,
  // Bits above A_WIDTH and B_WIDTH are sign copies and go unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [35:0] product
);

`ifdef SYNTHESIS

  // Move narrow operands to the top of the cell's inputs. Their low bits are
  // then constant zero, which the cell selects without a route, whereas a
  // sign extension would route the sign bit to every upper input pin. The
  // product is shifted back by the same number of bits, so it is exact.
  localparam int SHIFT = 36 - A_WIDTH - B_WIDTH;

  logic signed [17:0] a_top;
  logic signed [17:0] b_top;
  logic signed [35:0] cell_product;

  assign a_top   = a <<< (18 - A_WIDTH);
  assign b_top   = b <<< (18 - B_WIDTH);
  assign product = cell_product >>> SHIFT;

  // Use the input, pipeline and output registers of the DSP cell. Yosys
  // only infers the combinational cell, whose 3 ns array delay leaves too
  // little of the 6 ns period at 167 MHz. Every register takes CLK0, CE0
  // and RST0, so the other clock, enable and reset pins stay unconnected
  // and need no constant routed to them.
  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_PIPELINE_CLK ("CLK0"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .GSR              ("DISABLED"),
    .RESETMODE        ("SYNC")
  ) dsp (
    .A0 (a_top[0]),  .A1 (a_top[1]),  .A2 (a_top[2]),  .A3 (a_top[3]),  .A4 (a_top[4]),  .A5 (a_top[5]),
    .A6 (a_top[6]),  .A7 (a_top[7]),  .A8 (a_top[8]),  .A9 (a_top[9]),  .A10(a_top[10]),  .A11(a_top[11]),
    .A12(a_top[12]),  .A13(a_top[13]),  .A14(a_top[14]),  .A15(a_top[15]),  .A16(a_top[16]),  .A17(a_top[17]),
    .B0 (b_top[0]),  .B1 (b_top[1]),  .B2 (b_top[2]),  .B3 (b_top[3]),  .B4 (b_top[4]),  .B5 (b_top[5]),
    .B6 (b_top[6]),  .B7 (b_top[7]),  .B8 (b_top[8]),  .B9 (b_top[9]),  .B10(b_top[10]),  .B11(b_top[11]),
    .B12(b_top[12]),  .B13(b_top[13]),  .B14(b_top[14]),  .B15(b_top[15]),  .B16(b_top[16]),  .B17(b_top[17]),
    .C0 (1'b0),  .C1 (1'b0),  .C2 (1'b0),  .C3 (1'b0),  .C4 (1'b0),  .C5 (1'b0),
    .C6 (1'b0),  .C7 (1'b0),  .C8 (1'b0),  .C9 (1'b0),  .C10(1'b0),  .C11(1'b0),
    .C12(1'b0),  .C13(1'b0),  .C14(1'b0),  .C15(1'b0),  .C16(1'b0),  .C17(1'b0),
    .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (clk),  .CLK1 (), .CLK2 (), .CLK3 (),
    .CE0  (1'b1), .CE1  (), .CE2  (), .CE3  (),
    .RST0 (1'b0), .RST1 (), .RST2 (), .RST3 (),
    .P0 (cell_product[0]),  .P1 (cell_product[1]),  .P2 (cell_product[2]),  .P3 (cell_product[3]),
    .P4 (cell_product[4]),  .P5 (cell_product[5]),  .P6 (cell_product[6]),  .P7 (cell_product[7]),
    .P8 (cell_product[8]),  .P9 (cell_product[9]),  .P10(cell_product[10]), .P11(cell_product[11]),
    .P12(cell_product[12]), .P13(cell_product[13]), .P14(cell_product[14]), .P15(cell_product[15]),
    .P16(cell_product[16]), .P17(cell_product[17]), .P18(cell_product[18]), .P19(cell_product[19]),
    .P20(cell_product[20]), .P21(cell_product[21]), .P22(cell_product[22]), .P23(cell_product[23]),
    .P24(cell_product[24]), .P25(cell_product[25]), .P26(cell_product[26]), .P27(cell_product[27]),
    .P28(cell_product[28]), .P29(cell_product[29]), .P30(cell_product[30]), .P31(cell_product[31]),
    .P32(cell_product[32]), .P33(cell_product[33]), .P34(cell_product[34]), .P35(cell_product[35]),
    .SRIA0(), .SRIA1(), .SRIA2(), .SRIA3(), .SRIA4(), .SRIA5(),
    .SRIA6(), .SRIA7(), .SRIA8(), .SRIA9(), .SRIA10(), .SRIA11(),
    .SRIA12(), .SRIA13(), .SRIA14(), .SRIA15(), .SRIA16(), .SRIA17(),
    .SRIB0(), .SRIB1(), .SRIB2(), .SRIB3(), .SRIB4(), .SRIB5(),
    .SRIB6(), .SRIB7(), .SRIB8(), .SRIB9(), .SRIB10(), .SRIB11(),
    .SRIB12(), .SRIB13(), .SRIB14(), .SRIB15(), .SRIB16(), .SRIB17(),
    .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(), .ROA6(), .ROA7(), .ROA8(),
    .ROA9(), .ROA10(), .ROA11(), .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
    .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(), .ROB6(), .ROB7(), .ROB8(),
    .ROB9(), .ROB10(), .ROB11(), .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
    .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(), .ROC6(), .ROC7(), .ROC8(),
    .ROC9(), .ROC10(), .ROC11(), .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
    .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(), .SROA6(), .SROA7(), .SROA8(),
    .SROA9(), .SROA10(), .SROA11(), .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
    .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(), .SROB6(), .SROB7(), .SROB8(),
    .SROB9(), .SROB10(), .SROB11(), .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
    .SIGNEDP()
  );

`else

  // Model the three register stages of the cell. Like the cell, the model
  // reads only the low A_WIDTH and B_WIDTH bits of the operands.
  logic signed [17:0] a_reg;
  logic signed [17:0] b_reg;
  logic signed [35:0] pipeline;

  always_ff @(posedge clk) begin
    a_reg    <= 18'($signed(a[A_WIDTH-1:0]));
    b_reg    <= 18'($signed(b[B_WIDTH-1:0]));
    pipeline <= a_reg * b_reg;
    product  <= pipeline;
  end

`endif

endmodule
