// Records per block in transmitted record frames
module record_frame_tally (
  input  logic            link_clk,
  input  logic            link_rst,

  input  logic            byte_valid,
  input  logic [7:0]      byte_data,
  input  logic            byte_last,

  output logic            records_sent_valid,
  output logic [1:0][7:0] records_sent
);

  // Follow the payload of each record frame that the transmitter takes. The
  // frame type gives the record size, and bit 0 of record byte 11 the block.
  // The counts are reported with the last byte of the frame.
  localparam logic [7:0] TYPE_CALIBRATION = 8'h02;
  localparam int         HEADER_BYTES     = 12;

  logic [3:0]      header_left;
  logic [5:0]      record_byte;
  logic            calibration;
  logic [1:0][7:0] tally;
  logic            flag_byte;

  assign flag_byte = header_left == 0 && record_byte == 6'd11;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      header_left        <= 4'(HEADER_BYTES);
      record_byte        <= '0;
      calibration        <= 1'b0;
      tally              <= '0;
      records_sent_valid <= 1'b0;
      records_sent       <= '0;
    end else begin
      records_sent_valid <= 1'b0;
      if (byte_valid) begin
        if (header_left == 4'(HEADER_BYTES))
          calibration <= byte_data == TYPE_CALIBRATION;
        if (header_left != 0)
          header_left <= header_left - 1'b1;
        else
          record_byte <= record_byte == (calibration ? 6'd63 : 6'd23) ? '0 : record_byte + 1'b1;
        if (byte_last) begin
          records_sent_valid <= 1'b1;
          records_sent[0]    <= tally[0] + 8'(flag_byte && !byte_data[0]);
          records_sent[1]    <= tally[1] + 8'(flag_byte && byte_data[0]);
          tally              <= '0;
          header_left        <= 4'(HEADER_BYTES);
          record_byte        <= '0;
        end else if (flag_byte) begin
          tally[byte_data[0]] <= tally[byte_data[0]] + 1'b1;
        end
      end
    end

endmodule
