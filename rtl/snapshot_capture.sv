// Snapshot ring of one block
module snapshot_capture
  import courante_pkg::*;
(
  input  logic                            proc_clk,
  input  logic                            proc_rst,

  input  logic                            enable,
  input  logic [15:0]                     divider,

  // Same samples as the front end, and its block triggers
  input  logic                            sample_valid,
  input  logic [CHANNELS*SAMPLE_BITS-1:0] samples,
  input  logic                            capture_ready,
  input  logic                            trigger_push,
  input  logic [TAG_BITS-1:0]             trigger_tag,
  input  logic [TAG_BITS-1:0]             offset,
  input  logic                            unsynchronized,

  // Held snapshot towards link_clk, stable while held is high
  output logic                            held,
  input  logic                            taken,
  output logic [63:0]                     held_timestamp,
  output logic                            held_unsynchronized,

  // Read port for link_clk, valid only while held is high
  input  logic [4:0]                      read_sample,
  input  logic [3:0]                      read_channel,
  output logic [SAMPLE_BITS-1:0]          read_code
);

  localparam int RING_SAMPLES = 32;
  localparam int AFTER        = 23;
  localparam int BEFORE       = 8;

  logic holding = 1'b0;

  assign held = holding;

  // Input register, in step with the front end
  logic                            in_valid;
  logic [CHANNELS*SAMPLE_BITS-1:0] in_samples;

  always_ff @(posedge proc_clk) begin
    if (proc_rst)
      in_valid <= 1'b0;
    else
      in_valid <= sample_valid && capture_ready;
    in_samples <= samples;
  end

  logic [4:0] held_start;

  // Ring of the last 32 sample vectors in LUT RAM. It is not written while a
  // snapshot is held, so the link side reads it through its own address.
  logic [CHANNELS*SAMPLE_BITS-1:0] ring [RING_SAMPLES];
  logic [4:0]                      write_pointer = '0;
  logic                            ring_write;

  assign ring_write = in_valid && !holding;

  always_ff @(posedge proc_clk)
    if (ring_write) begin
      ring[write_pointer] <= in_samples;
      write_pointer       <= write_pointer + 1'b1;
    end

  logic [CHANNELS*SAMPLE_BITS-1:0] read_vector;

  assign read_vector = ring[held_start + read_sample];
  assign read_code   = read_vector[SAMPLE_BITS*read_channel +: SAMPLE_BITS];

  // Samples written since capture came up or the ring was released. The
  // trigger sample needs eight before it.
  logic [3:0] history;
  logic       capture_up;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      history    <= '0;
      capture_up <= 1'b0;
    end else begin
      capture_up <= capture_ready;
      if (!capture_up || holding)
        history <= '0;
      else if (ring_write && history != 4'(BEFORE + 1))
        history <= history + 1'b1;
    end

  // The trigger sample was written two cycles before trigger_push, and the
  // next sample can be written in the cycle of trigger_push at the earliest
  logic        taken_seen;
  logic        due;
  logic [15:0] wait_count;
  logic        filling;
  logic [4:0]  remaining;
  logic        start;

  sync_bit taken_sync (
    .clk (proc_clk),
    .in  (taken),
    .out (taken_seen)
  );

  assign due   = wait_count == '0;
  assign start = trigger_push && enable && due && !filling && !holding && !taken_seen
                 && history == 4'(BEFORE + 1);

  always_ff @(posedge proc_clk)
    if (proc_rst || !enable) begin
      wait_count <= '0;
    end else if (trigger_push) begin
      if (start)
        wait_count <= divider;
      else if (!due)
        wait_count <= wait_count - 1'b1;
    end

  // Fill the 23 samples after the trigger, then hold the ring. A capture
  // reset abandons the snapshot being filled.
  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      filling   <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      filling   <= 1'b1;
      remaining <= in_valid ? 5'(AFTER - 1) : 5'(AFTER);
    end else if (filling && !capture_up) begin
      filling <= 1'b0;
    end else if (filling && ring_write) begin
      remaining <= remaining - 1'b1;
      if (remaining == 5'd1)
        filling <= 1'b0;
    end

  // A held snapshot is configuration-like state, so proc_rst keeps it and it
  // is still sent. The link side raises taken once it has sent it.
  logic [4:0] trigger_address;

  assign trigger_address = write_pointer - 1'b1;

  always_ff @(posedge proc_clk) begin
    if (taken_seen)
      holding <= 1'b0;
    else if (filling && capture_up && ring_write && remaining == 5'd1)
      holding <= 1'b1;

    if (start) begin
      held_start          <= trigger_address - 5'(BEFORE);
      held_timestamp      <= 64'($signed({1'b0, trigger_tag}) - $signed({1'b0, offset}));
      held_unsynchronized <= unsynchronized;
    end
  end

endmodule
