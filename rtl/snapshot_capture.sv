// Snapshot ring of one block
module snapshot_capture
  import courante_pkg::*;
(
  input  logic                            proc_clk,
  input  logic                            proc_rst,
  input  logic                            link_clk,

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

  // Read port in link_clk, four cycles from address to code, valid only
  // while held is high
  input  logic [4:0]                      read_sample,
  input  logic [3:0]                      read_channel,
  output logic [SAMPLE_BITS-1:0]          read_code
);

  localparam int RING_SAMPLES = 32;
  localparam int AFTER        = 23;
  localparam int BEFORE       = 8;

  logic holding = 1'b0;

  assign held = holding;

  // Local copy of the settings. The keep attribute stops Yosys from merging
  // it with the copy of the other block, which sits on the far side of the die.
  logic        enable_local;
  logic [15:0] divider_local;

  (* keep *) always_ff @(posedge proc_clk) begin
    enable_local  <= enable;
    divider_local <= divider;
  end

  // Delay the stream by one cycle, because the front end decides its block
  // trigger one cycle after stage B. The ring then sees trigger_push at the
  // same distance from its sample as it did when the decision was in stage B.
  // The keep attribute stops Yosys from merging these flags with the front
  // end's own input register, which fans out over all sixteen channels.
  logic                            early_valid;
  logic                            early_ready;
  logic [CHANNELS*SAMPLE_BITS-1:0] early_samples;

  (* keep *) always_ff @(posedge proc_clk)
    if (proc_rst) begin
      early_valid <= 1'b0;
      early_ready <= 1'b0;
    end else begin
      early_valid <= sample_valid && capture_ready;
      early_ready <= capture_ready;
    end

  always_ff @(posedge proc_clk)
    early_samples <= samples;

  // Input register, in step with the front end
  logic                            in_valid;
  logic [CHANNELS*SAMPLE_BITS-1:0] in_samples;

  (* keep *) always_ff @(posedge proc_clk)
    if (proc_rst)
      in_valid <= 1'b0;
    else
      in_valid <= early_valid;

  always_ff @(posedge proc_clk)
    in_samples <= early_samples;

  logic [4:0] held_start;

  // Ring of the last 32 sample vectors in EBR. It is not written while a
  // snapshot is held, so the link side reads it through its own port.
  (* ram_style = "block" *) logic [CHANNELS*SAMPLE_BITS-1:0] ring [RING_SAMPLES];
  logic [4:0]                      write_pointer = '0;
  logic [4:0]                      memory_pointer = '0;
  logic                            ring_write;
  logic                            memory_write;
  logic                            holding_next;

  // Register the write enable, once for the control and once for the ring
  // memory, so that neither copy carries the fanout of the other
  (* keep *) always_ff @(posedge proc_clk)
    if (proc_rst) begin
      ring_write   <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      ring_write   <= early_valid && !holding_next;
      memory_write <= early_valid && !holding_next;
    end

  always_ff @(posedge proc_clk)
    if (ring_write)
      write_pointer <= write_pointer + 1'b1;

  always_ff @(posedge proc_clk)
    if (memory_write) begin
      ring[memory_pointer] <= in_samples;
      memory_pointer       <= memory_pointer + 1'b1;
    end

  // Read the ring in link_clk: take the address in from the link band,
  // read the vector at the offset address, register it, then select the
  // channel. The EBR output goes straight into a register, because its
  // clock-to-output leaves no time for the channel select.
  logic [4:0]                      sample_near;
  logic [3:0]                      channel_near;
  logic [3:0]                      channel_address;
  logic [CHANNELS*SAMPLE_BITS-1:0] ring_vector;
  logic [CHANNELS*SAMPLE_BITS-1:0] read_vector;
  logic [3:0]                      channel_vector;

  always_ff @(posedge link_clk) begin
    sample_near     <= read_sample;
    channel_near    <= read_channel;
    ring_vector     <= ring[held_start + sample_near];
    channel_address <= channel_near;
    read_vector     <= ring_vector;
    channel_vector  <= channel_address;
    read_code       <= read_vector[SAMPLE_BITS*channel_vector +: SAMPLE_BITS];
  end

  // Samples written since capture came up or the ring was released. The
  // trigger sample needs eight before it.
  logic [3:0] history;
  logic       capture_up;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      history    <= '0;
      capture_up <= 1'b0;
    end else begin
      capture_up <= early_ready;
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
  assign start = trigger_push && enable_local && due && !filling && !holding && !taken_seen
                 && history == 4'(BEFORE + 1);

  always_ff @(posedge proc_clk)
    if (proc_rst || !enable_local) begin
      wait_count <= '0;
    end else if (trigger_push) begin
      if (start)
        wait_count <= divider_local;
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

  always_comb
    if (taken_seen)
      holding_next = 1'b0;
    else if (filling && capture_up && ring_write && remaining == 5'd1)
      holding_next = 1'b1;
    else
      holding_next = holding;

  always_ff @(posedge proc_clk) begin
    holding <= holding_next;

    if (start) begin
      held_start          <= trigger_address - 5'(BEFORE);
      held_timestamp      <= 64'($signed({1'b0, trigger_tag}) - $signed({1'b0, offset}));
      held_unsynchronized <= unsynchronized;
    end
  end

endmodule
