// Block RAM cell model
`timescale 1ps / 1ps
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
  parameter WID                 = 0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
              DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
              DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
              DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
              DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The model covers one width on both ports, or 36 bits written on port A
  // and read on port B, without output registers. Writes of one word from
  // both ports in the same cycle are not modelled.
  localparam WIDE = DATA_WIDTH_A == 36;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD model: both ports must have the same width");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers are not modelled");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                    DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                    DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                    ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                    ADB1, ADB0};

  // Chip select against its decode string, "0bxyz"
  function [2:0] decode(input [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  wire clock_a  = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b  = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  wire clear_a  = RESETMODE == "ASYNC" && RSTA;
  wire clear_b  = RESETMODE == "ASYNC" && RSTB;

  // Contents in 18-bit words, as INITVAL gives them. Narrow words use the
  // 16 data bits and skip the parity bits 8 and 17.
  localparam [20479:0] INITIAL = {
                                  INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A,
                                  INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
                                  INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E,
                                  INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
                                  INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22,
                                  INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
                                  INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16,
                                  INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
                                  INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A,
                                  INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
                                  INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
                                 };

  reg [17:0] memory [0:1023];
  integer    word;

  initial
    for (word = 0; word < 1024; word = word + 1)
      memory[word] = INITIAL[word * 20 +: 18];

  function integer data_bit(input integer index);
    data_bit = index < 8 ? index : index + 1;
  endfunction

  // Read one port word of width 1 to 18
  function [17:0] read_word(input integer width, input [13:0] address);
    reg [17:0] stored;
    integer    slot;
    integer    index;
    begin
      stored    = memory[address[13:4]];
      read_word = 18'd0;
      if (width == 18)
        read_word = stored;
      else if (width == 9)
        read_word[8:0] = address[3] ? stored[17:9] : stored[8:0];
      else begin
        slot = width == 4 ? address[3:2] : width == 2 ? address[3:1] : address[3:0];
        for (index = 0; index < width; index = index + 1)
          read_word[index] = stored[data_bit(slot * width + index)];
      end
    end
  endfunction

  // Merge one port word of width 1 to 18 into its stored word
  function [17:0] merged_word(input integer width, input [13:0] address, input [17:0] data);
    integer slot;
    integer index;
    begin
      merged_word = memory[address[13:4]];
      if (width == 18) begin
        if (address[0])
          merged_word[8:0] = data[8:0];
        if (address[1])
          merged_word[17:9] = data[17:9];
      end else if (width == 9) begin
        if (address[3])
          merged_word[17:9] = data[8:0];
        else
          merged_word[8:0] = data[8:0];
      end else begin
        slot = width == 4 ? address[3:2] : width == 2 ? address[3:1] : address[3:0];
        for (index = 0; index < width; index = index + 1)
          merged_word[data_bit(slot * width + index)] = data[index];
      end
    end
  endfunction

  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;
  reg [35:0] out_wide = 36'd0;

  // Port A, the write side of the 36-bit mode
  always @(posedge clock_a or posedge clear_a)
    if (clear_a || RESETMODE == "SYNC" && RSTA)
      out_a <= 18'd0;
    else if (CEA && select_a) begin
      if (WIDE) begin
        if (WEA) begin
          if (ada[0]) memory[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
          if (ada[1]) memory[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
          if (ada[2]) memory[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
          if (ada[3]) memory[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
        end
      end else if (WEA) begin
        memory[ada[13:4]] <= merged_word(DATA_WIDTH_A, ada, dia);
        if (WRITEMODE_A == "WRITETHROUGH")
          out_a <= dia & ((18'd1 << DATA_WIDTH_A) - 18'd1);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          out_a <= read_word(DATA_WIDTH_A, ada);
      end else
        out_a <= read_word(DATA_WIDTH_A, ada);
    end

  // Port B, the read side of the 36-bit mode
  always @(posedge clock_b or posedge clear_b)
    if (clear_b || RESETMODE == "SYNC" && RSTB) begin
      out_b    <= 18'd0;
      out_wide <= 36'd0;
    end else if (CEB && select_b) begin
      if (WIDE)
        out_wide <= {memory[{adb[13:5], 1'b1}], memory[{adb[13:5], 1'b0}]};
      else if (WEB) begin
        memory[adb[13:4]] <= merged_word(DATA_WIDTH_B, adb, dib);
        if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= dib & ((18'd1 << DATA_WIDTH_B) - 18'd1);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          out_b <= read_word(DATA_WIDTH_B, adb);
      end else
        out_b <= read_word(DATA_WIDTH_B, adb);
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_wide[17:0] : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_wide[35:18] : out_b;

endmodule
