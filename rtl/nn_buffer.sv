// Ping-pong activation buffer
module nn_buffer #(
  parameter int BANKS = 1,
  parameter int DEPTH = 64,
  parameter bit EBR   = 1'b0
) (
  input  logic                             clk,

  input  logic                             write_valid,
  input  logic                             write_half,
  input  logic [7:0]                       write_index,
  input  logic signed [15:0]               write_data,

  input  logic                             read_half,
  input  logic [$clog2(DEPTH)-1:0]         read_offset,
  output logic [BANKS-1:0][15:0]           read_data
);

  localparam int OFFSET_BITS = $clog2(DEPTH);

  if (DEPTH != 2**OFFSET_BITS) begin : depth_check
    $fatal(1, "nn_buffer needs a power-of-two DEPTH");
  end

  // One bank per reading column, both halves in one memory. The frame
  // schedule never reads an entry in the cycle it is written (nn_array
  // checks the margins at elaboration), so Yosys need not build a collision
  // bypass after an EBR. EBR forces the banks into EBR, which needs the
  // reading layer to register read_data at once, so that Yosys can fold
  // that register into the read port.
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    (* no_rw_check, ram_style = EBR ? "block" : "auto" *) logic [15:0] entries [2*DEPTH];
    logic        selected;

    assign selected = 32'(write_index) / DEPTH == bank;

    always_ff @(posedge clk)
      if (write_valid && selected)
        entries[{write_half, write_index[OFFSET_BITS-1:0]}] <= write_data;

    assign read_data[bank] = entries[{read_half, read_offset}];
  end

endmodule
