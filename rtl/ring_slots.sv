// Ring read slots, written in ref_clk and read in link_clk
module ring_slots #(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,

  input  logic                    read_clk,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

  // The link side reads a slot only after its completion has crossed in a
  // FIFO behind the last write, so a read never meets a write on one word.
  (* no_rw_check *)
  logic [31:0] memory [2**ADDRESS_BITS];

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    read_data <= memory[read_address];

endmodule
