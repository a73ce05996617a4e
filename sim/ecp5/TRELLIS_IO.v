// I/O buffer model
`timescale 1ps / 1ps
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  // The library model compares T with Z and does not build. Here an
  // unconnected T reads as 0, so the buffer drives.
  if (DIR == "INPUT") begin : input_buffer
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_buffer
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
