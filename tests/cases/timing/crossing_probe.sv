// Crossing probe
module probe_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic [1:0] chain;

  always_ff @(posedge clk)
    chain <= {chain[0], in};

  assign out = chain[1];

endmodule

module crossing_probe (
  input  logic clk_a,
  input  logic clk_b,
  input  logic data_in,
  output logic [1:0] data_out
);

  logic source;
  logic direct;

  always_ff @(posedge clk_a) source <= data_in;

  // Enter clk_b through the synchronizer
  probe_sync synchronizer (.clk(clk_b), .in(source), .out(data_out[0]));

`ifndef CLEAN
  // Enter clk_b without one
  always_ff @(posedge clk_b) direct <= !source;
  assign data_out[1] = direct;
`else
  assign data_out[1] = 1'b0;
`endif

endmodule
