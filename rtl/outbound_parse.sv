// Outbound frame parser
module outbound_parse (
  input  logic            link_clk,
  input  logic            link_rst,

  // One byte of a frame, payload byte 0 first
  input  logic            take,
  input  logic [7:0]      data,
  input  logic            last,

  output logic [10:0]     position,
  output logic [7:0]      frame_type,
  output logic [15:0]     record_total,
  output logic [1:0][7:0] block_records,
  output logic            snapshot_block
);

  localparam logic [7:0] TYPE_RECORDS     = 8'h01;
  localparam logic [7:0] TYPE_CALIBRATION = 8'h02;
  localparam int         HEADER_BYTES     = 12;
  localparam int         FLAGS_BYTE       = 11;

  logic       counting;
  logic       calibration;
  logic [5:0] record_offset;
  logic [5:0] record_last_offset;

  assign record_last_offset = calibration ? 6'd63 : 6'd23;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      position       <= '0;
      frame_type     <= '0;
      record_total   <= '0;
      block_records  <= '0;
      snapshot_block <= 1'b0;
      counting       <= 1'b0;
      calibration    <= 1'b0;
      record_offset  <= '0;
    end else if (take) begin
      position <= last ? 11'd0 : position + 1'b1;

      // Header fields
      if (position == 0) begin
        frame_type    <= data;
        counting      <= data == TYPE_RECORDS || data == TYPE_CALIBRATION;
        calibration   <= data == TYPE_CALIBRATION;
        block_records <= '0;
        record_offset <= '0;
      end
      if (position == 5)
        snapshot_block <= data[0];
      if (position == 8)
        record_total[15:8] <= data;
      if (position == 9)
        record_total[7:0] <= data;

      // Count each record by the block bit of its flags byte
      if (position >= 11'(HEADER_BYTES)) begin
        record_offset <= record_offset == record_last_offset ? 6'd0 : record_offset + 1'b1;
        if (counting && record_offset == 6'(FLAGS_BYTE))
          block_records[data[0]] <= block_records[data[0]] + 1'b1;
      end
    end

endmodule
