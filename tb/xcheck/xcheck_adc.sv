// Serial ADC pins for the four-state run
`timescale 1ps / 1ps
module xcheck_adc #(
  parameter int BLOCK   = 0,
  parameter int LATENCY = 16
) (
  input  wire        sample_clk,
  output reg         bit_clk,
  output reg         frame,
  output reg  [15:0] data,
  input  wire        spi_cs_n,
  input  wire        spi_sclk,
  input  wire        spi_mosi
);

  // One lane group, no skew or drift, 4 ns clock and 4 ns output delay,
  // and a data jitter drawn per word, because the lane training needs some
  // words whose samples differ to find the eye edges
  localparam real UI_PS      = 20000.0 / 12.0;
  localparam real DELAY_PS   = 8000.0;
  localparam int  JITTER_PS  = 120;
  localparam int  QUEUE_SIZE = 64;

  real        slot_start [QUEUE_SIZE];
  reg  [1:0]  slot_mode  [QUEUE_SIZE];
  integer     slot_value [QUEUE_SIZE];
  integer     conversions = 0;
  integer     queued      = 0;
  integer     taken       = 0;
  integer     seed;
  reg  [1:0]  pattern_mode = 2'd0;

  initial begin
    bit_clk = 1'b0;
    frame   = 1'b0;
    data    = 16'd0;
    seed    = 11 + BLOCK;
  end

  // Queue a word LATENCY conversions after the edge that converted it
  always @(posedge sample_clk) begin
    conversions = conversions + 1;
    if (conversions > LATENCY) begin
      slot_start[queued % QUEUE_SIZE] = $realtime + DELAY_PS;
      slot_mode[queued % QUEUE_SIZE]  = pattern_mode;
      slot_value[queued % QUEUE_SIZE] = conversions;
      queued = queued + 1;
    end
  end

  // Lane word of the given mode, the frame lane last
  function automatic [11:0] lane_word(input [1:0] mode, input integer value, input integer lane);
    if (lane == 16)
      lane_word = 12'hFC0;
    else if (mode == 2'd1)
      lane_word = 12'hAAA;
    else if (mode == 2'd2)
      lane_word = 12'hFC0;
    else
      lane_word = 12'h800 + ((value * 37 + lane * 101) % 64);
  endfunction

  // Serialize one word at a time, MSB first, clock edges in mid-bit
  initial
    forever begin : serialize
      real    start;
      real    jitter;
      reg [16:0] bits;
      reg [11:0] word;
      integer bit_index;
      integer lane;
      wait (queued > taken);
      start  = slot_start[taken % QUEUE_SIZE];
      jitter = $dist_uniform(seed, -JITTER_PS, JITTER_PS);
      for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
        for (lane = 0; lane < 17; lane = lane + 1) begin
          word = lane_word(slot_mode[taken % QUEUE_SIZE], slot_value[taken % QUEUE_SIZE], lane);
          bits[lane] = word[11 - bit_index];
        end
        if (start + jitter + bit_index * UI_PS > $realtime)
          #(start + jitter + bit_index * UI_PS - $realtime);
        data  = bits[15:0];
        frame = bits[16];
        if (start + (bit_index + 0.5) * UI_PS > $realtime)
          #(start + (bit_index + 0.5) * UI_PS - $realtime);
        bit_clk = bit_index % 2 == 0;
      end
      taken = taken + 1;
    end

  // Test-mode register 0x0D over SPI, taken on SCLK rising, written when CS rises
  reg [23:0] spi_shift = 24'd0;
  integer    spi_bits  = 0;

  always @(negedge spi_cs_n)
    spi_bits = 0;

  always @(posedge spi_sclk)
    if (spi_cs_n === 1'b0) begin
      spi_shift = {spi_shift[22:0], spi_mosi};
      spi_bits  = spi_bits + 1;
    end

  always @(posedge spi_cs_n)
    if (spi_bits == 24 && spi_shift[23:16] == 8'h0D && spi_shift[15:0] <= 16'd2) begin
      pattern_mode = spi_shift[1:0];
      $display("adc %s: test mode %0d at %0.3f us", BLOCK ? "B" : "A", pattern_mode,
               $realtime / 1.0e6);
    end else if (spi_bits > 0)
      $display("adc %s: SPI write of %0d bits, %06x, ignored", BLOCK ? "B" : "A", spi_bits,
               spi_shift);

endmodule
