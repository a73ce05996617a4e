// Ring registers
module ring_registers (
  input  logic        link_clk,
  input  logic        link_rst,

  // One operation from the extension decoder, address and write held
  input  logic        request,
  input  logic        write,
  input  logic [23:0] address,
  output logic        done,
  output logic [31:0] rdata,
  output logic [2:0]  status,

  input  logic [23:0] ring_frames,
  input  logic        snapshot_sent
);

  // Local copy of link_rst, so that no logic here waits on the reset net
  // of the whole link. Everything below acts on it a cycle after link_rst.
  logic local_rst = 1'b1;

  (* keep *)
  always_ff @(posedge link_clk)
    local_rst <= link_rst;

  localparam logic [23:0] RING_FRAMES     = 24'h000048;
  localparam logic [23:0] RING_PEAK       = 24'h000049;
  localparam logic [23:0] SNAPSHOT_FRAMES = 24'h00004A;
  localparam logic [2:0]  STATUS_DONE     = 3'd0;
  localparam logic [2:0]  STATUS_BAD      = 3'd2;

  // SNAPSHOT_FRAMES is a counter, cleared at power-up only
  logic [31:0] snapshot_frames = '0;
  logic [23:0] peak;

  always_ff @(posedge link_clk)
    if (snapshot_sent)
      snapshot_frames <= snapshot_frames + 1'b1;

  // Decode the address a cycle ahead. It is held from before the request
  // reaches the decoder, two cycles before it reaches this slave, until
  // done.
  logic names_frames;
  logic names_peak;
  logic names_snapshots;

  always_ff @(posedge link_clk) begin
    names_frames    <= address == RING_FRAMES;
    names_peak      <= address == RING_PEAK;
    names_snapshots <= address == SNAPSHOT_FRAMES;
  end

  // A read of RING_PEAK starts the next peak from the present count
  always_ff @(posedge link_clk)
    if (local_rst)
      peak <= '0;
    else if (request && !write && names_peak)
      peak <= ring_frames;
    else if (ring_frames > peak)
      peak <= ring_frames;

  always_ff @(posedge link_clk)
    if (local_rst) begin
      done   <= 1'b0;
      rdata  <= '0;
      status <= STATUS_DONE;
    end else begin
      done   <= request;
      status <= write || !(names_frames || names_peak || names_snapshots) ? STATUS_BAD : STATUS_DONE;
      rdata  <= ({32{names_frames}} & 32'(ring_frames)) |
                ({32{names_peak}} & 32'(ring_frames > peak ? ring_frames : peak)) |
                ({32{names_snapshots}} & snapshot_frames);
    end

endmodule
