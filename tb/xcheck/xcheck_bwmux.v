// Indexed write multiplexer
module xcheck_bwmux #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input  [WIDTH-1:0] S,
  output [WIDTH-1:0] Y
);

  genvar i;

  for (i = 0; i < WIDTH; i = i + 1) begin : slices
    assign Y[i] = S[i] === 1'b1 ? B[i] : A[i];
  end

endmodule
