// Tagged sample output
module adc_output (
  input  logic         proc_clk,
  input  logic         rst,

  input  logic         tag_valid,
  input  logic [47:0]  tag_base,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [191:0] read_data,

  output logic         sample_valid,
  output logic [191:0] samples,
  output logic [47:0]  sample_tag,
  output logic         capture_ready
);

  logic        tag_ready;
  logic        started;
  logic [47:0] next_tag;

  // tag_base is held from before tag_valid rises until the next capture reset
  sync_bit tag_sync (.clk(proc_clk), .in(tag_valid), .out(tag_ready));

  // Take at most one vector every other cycle. The FIFO fills while the tag
  // is measured, and the front end needs a free cycle after every sample.
  assign read_ready = started && !sample_valid;

  always_ff @(posedge proc_clk) begin
    if (rst) begin
      started       <= 1'b0;
      next_tag      <= '0;
      sample_valid  <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      sample_valid  <= read_valid && read_ready;
      capture_ready <= started;
      if (!started && tag_ready) begin
        started  <= 1'b1;
        next_tag <= tag_base;
      end else if (sample_valid) begin
        next_tag <= next_tag + 48'd2;
      end
    end
  end

  // Load the vector and its tag on every cycle, because they count only
  // with sample_valid. The tag counter steps in the cycle after the read,
  // with sample_valid, which is early enough because the next read waits
  // for that cycle to pass.
  always_ff @(posedge proc_clk) begin
    samples    <= read_data;
    sample_tag <= next_tag;
  end

endmodule
