// Register extension decoder
module register_extension #(
  parameter logic [3:0] PRESENT = 4'b0000
) (
  input  logic            link_clk,
  input  logic            link_rst,

  input  logic            request,
  input  logic [23:0]     address,
  output logic            done,
  output logic [31:0]     rdata,
  output logic [2:0]      status,

  // Slaves: 0 sync, 1 clock monitors, 2 outbound rings, 3 modes and histograms
  output logic [3:0]      slave_request,
  input  logic [3:0]      slave_done,
  input  logic [3:0][31:0] slave_rdata,
  input  logic [3:0][2:0] slave_status
);

  localparam logic [2:0] STATUS_BAD = 3'd2;

  localparam int SYNC    = 0;
  localparam int MONITOR = 1;
  localparam int RING    = 2;
  localparam int MODES   = 3;

  // Pick the slave of the forwarded ranges
  logic [3:0] target;

  always_comb begin
    target = '0;
    if (address[23:7] == '0 && address[6:0] >= 7'h30 && address[6:0] <= 7'h3A)
      target[SYNC] = 1'b1;
    if (address[23:7] == '0 && address[6:0] >= 7'h40 && address[6:0] <= 7'h47)
      target[MONITOR] = 1'b1;
    if (address[23:7] == '0 && address[6:0] >= 7'h48 && address[6:0] <= 7'h4A)
      target[RING] = 1'b1;
    if ((address[23:11] == 13'd2 && address[9:3] == 7'h03 && address[2:0] <= 3'h4) ||
        (address[23:17] == 7'd8 && address[15:13] == 3'b110))
      target[MODES] = 1'b1;
  end

  // Register the request with its target before the slaves see it. The
  // address stays stable until done.
  logic       request_taken;
  logic [3:0] target_taken;

  always_ff @(posedge link_clk)
    if (link_rst)
      request_taken <= 1'b0;
    else
      request_taken <= request;

  always_ff @(posedge link_clk)
    target_taken <= target & PRESENT;

  // Answer an address that no built slave claims at once
  logic unclaimed;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      slave_request <= '0;
      unclaimed     <= 1'b0;
    end else begin
      slave_request <= request_taken ? target_taken : '0;
      unclaimed     <= request_taken && target_taken == '0;
    end

  always_comb begin
    done   = unclaimed;
    rdata  = '0;
    status = STATUS_BAD;
    for (int s = 0; s < 4; s++)
      if (slave_done[s] && PRESENT[s]) begin
        done   = 1'b1;
        rdata  = slave_rdata[s];
        status = slave_status[s];
      end
  end

endmodule
