// ADC lane capture and alignment
module adc_capture
  import courante_pkg::*;
#(
  // Block index, kept for the top-level interface only
  /* verilator lint_off UNUSEDPARAM */
  parameter int BLOCK           = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int TRAIN_WORDS     = 64,
  parameter int MIN_EYE_TAPS    = 16,
  parameter int SETTLE_WORDS    = 256,
  parameter int SEARCH_WORDS    = 16,
  parameter int SPI_HALF_PERIOD = 8
) (
  input  logic                            bit_clk_pin,
  input  logic                            frame_pin,
  input  logic [CHANNELS-1:0]             data_pins,

  input  logic                            ref_clk,
  input  logic                            ref_rst,
  input  logic [TAG_BITS-1:0]             local_time,
  input  logic                            sample_phase,

  input  logic                            proc_clk,
  input  logic                            proc_rst,

  input  logic                            osc_clk,
  input  logic                            osc_rst,
  input  logic                            clock_hold,

  output logic                            adc_spi_cs_n,
  output logic                            adc_spi_sclk,
  output logic                            adc_spi_mosi,
  // The ADC is only written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            adc_spi_miso,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                            capture_rst_out,

  output logic                            sample_valid,
  output logic [CHANNELS*SAMPLE_BITS-1:0] samples,
  output logic [TAG_BITS-1:0]             sample_tag,
  output logic                            capture_ready,

  input  logic [15:0]                     latency_ticks,
  input  logic                            train_request,
  output logic [31:0]                     status
);

  localparam int LANES = CHANNELS + 1;

  // Clocks and resets
  logic eclk;
  logic sclk;
  logic sclk_rst;
  logic ref_capture_rst;
  logic ref_side_rst;
  logic proc_capture_rst;
  logic proc_side_rst;
  logic eclk_stop;
  logic gearing_rst;
  logic capture_hold;
  logic clock_present;

  // Lanes
  logic [LANES-1:0]   pins;
  logic [LANES-1:0]   delayed;
  logic [3:0]         groups   [LANES];
  logic [11:0]        words    [LANES];
  logic [LANES-1:0]   unstable;
  logic [LANES-1:0]   pattern_match;
  logic [LANES-1:0]   delay_loadn;
  logic [LANES-1:0]   delay_move;
  logic               delay_direction;
  logic [4*LANES-1:0] slips;

  // Alignment state
  logic       write_valid;
  logic       write_ready;
  logic       mark_toggle;
  logic       fault;
  logic [1:0] fault_cause;
  logic       trained;
  logic       aligned;
  logic       truncated;
  logic [4:0] narrow_lane;
  logic [6:0] narrow_width;
  logic [3:0] frame_trial;

  // Edge clock and gearing clock from the bit clock pin
  ECLKSYNCB edge_sync (
    .ECLKI (bit_clk_pin),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) gearing_divider (
    .CLKI    (eclk),
    .RST     (gearing_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // Check that sclk runs. The counter has no reset, because sclk must be
  // seen before its own reset can be released.
  logic [3:0] probe_count = '0;

  always_ff @(posedge sclk)
    probe_count <= probe_count + 1'b1;

  // Start the gearing and hold capture in reset
  logic train_last   = 1'b0;
  logic train_toggle = 1'b0;

  always_ff @(posedge proc_clk) begin
    train_last <= train_request;
    if (train_request && !train_last)
      train_toggle <= ~train_toggle;
  end

  logic [3:0] fault_count_gray;
  logic [3:0] loss_count_gray;
  logic [1:0] last_cause;

  adc_sequencer sequencer (
    .osc_clk          (osc_clk),
    .osc_rst          (osc_rst),
    .ref_rst          (ref_rst || clock_hold),
    .proc_rst         (proc_rst),
    .clock_lost       (clock_hold),
    .fault            (fault),
    .fault_cause      (fault_cause),
    .train_toggle     (train_toggle),
    .probe            (probe_count[3]),
    .eclk_stop        (eclk_stop),
    .gearing_rst      (gearing_rst),
    .capture_hold     (capture_hold),
    .clock_present    (clock_present),
    .fault_count_gray (fault_count_gray),
    .loss_count_gray  (loss_count_gray),
    .last_cause       (last_cause)
  );

  reset_sync sclk_reset_sync (.clk(sclk), .request(capture_hold), .rst(sclk_rst));

  assign capture_rst_out = sclk_rst;

  // Carry the capture reset into ref_clk and proc_clk
  reset_sync ref_capture_sync  (.clk(ref_clk),  .request(sclk_rst), .rst(ref_capture_rst));
  reset_sync proc_capture_sync (.clk(proc_clk), .request(sclk_rst), .rst(proc_capture_rst));

  assign ref_side_rst  = ref_rst || ref_capture_rst;
  assign proc_side_rst = proc_rst || proc_capture_rst;

  // Delay, deserialize and slip every lane
  assign pins = {frame_pin, data_pins};

  for (genvar c = 0; c < LANES; c++) begin : lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (pins[c]),
      .LOADN     (delay_loadn[c]),
      .MOVE      (delay_move[c]),
      .DIRECTION (delay_direction),
      .Z         (delayed[c]),
      .CFLAG     ()
    );

    IDDRX2F gearing (
      .D       (delayed[c]),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (gearing_rst),
      .ALIGNWD (1'b0),
      .Q0      (groups[c][3]),
      .Q1      (groups[c][2]),
      .Q2      (groups[c][1]),
      .Q3      (groups[c][0])
    );

    adc_gearbox gearbox (
      .clk           (sclk),
      .group_in      (groups[c]),
      .slip          (slips[4*c +: 4]),
      .unstable      (unstable[c]),
      .word          (words[c]),
      .pattern_match (pattern_match[c])
    );
  end

  // Train the lanes and find the words
  adc_align #(
    .TRAIN_WORDS     (TRAIN_WORDS),
    .MIN_EYE_TAPS    (MIN_EYE_TAPS),
    .SETTLE_WORDS    (SETTLE_WORDS),
    .SEARCH_WORDS    (SEARCH_WORDS),
    .SPI_HALF_PERIOD (SPI_HALF_PERIOD)
  ) align (
    .clk             (sclk),
    .rst             (sclk_rst),
    .unstable        (unstable),
    .pattern_match   (pattern_match),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .slips           (slips),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .mark_toggle     (mark_toggle),
    .spi_cs_n        (adc_spi_cs_n),
    .spi_clk         (adc_spi_sclk),
    .spi_mosi        (adc_spi_mosi),
    .fault           (fault),
    .fault_cause     (fault_cause),
    .trained         (trained),
    .aligned         (aligned),
    .truncated       (truncated),
    .narrow_lane     (narrow_lane),
    .narrow_width    (narrow_width),
    .frame_trial     (frame_trial)
  );

  // Hand the vectors to proc_clk
  logic [CHANNELS*SAMPLE_BITS-1:0] vector;
  logic                            read_valid;
  logic                            read_ready;
  logic [CHANNELS*SAMPLE_BITS-1:0] read_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : pack
    assign vector[SAMPLE_BITS*c +: SAMPLE_BITS] = words[c];
  end

  // Write through a register, so that the accept term of the gearing clock
  // drives one register and neither the memory enable nor the pointers
  cdc_fifo #(
    .WIDTH(CHANNELS*SAMPLE_BITS), .DEPTH_LOG2(4), .WRITE_STAGE(1'b1), .EBR(1'b1)
  ) vectors (
    .write_clk   (sclk),
    .write_rst   (sclk_rst),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (vector),
    .write_open  (),
    .read_clk    (proc_clk),
    .read_rst    (proc_side_rst),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data),
    .read_open   ()
  );

  // Measure the tag of word zero and count from it
  logic [TAG_BITS-1:0] tag_base;
  logic                tag_valid;

  adc_tag tag (
    .proc_clk      (proc_clk),
    .latency_ticks (latency_ticks),
    .ref_clk       (ref_clk),
    .rst           (ref_side_rst),
    .local_time    (local_time),
    .sample_phase  (sample_phase),
    .mark_toggle   (mark_toggle),
    .tag_base      (tag_base),
    .tag_valid     (tag_valid)
  );

  adc_output out (
    .proc_clk      (proc_clk),
    .rst           (proc_side_rst),
    .tag_valid     (tag_valid),
    .tag_base      (tag_base),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_data     (read_data),
    .sample_valid  (sample_valid),
    .samples       (samples),
    .sample_tag    (sample_tag),
    .capture_ready (capture_ready)
  );

  // Status, copied bit by bit. Counters are gray coded, the other fields
  // change only while training.
  logic       aligned_seen;
  logic       trained_seen;
  logic       truncated_seen;
  logic [4:0] narrow_lane_seen;
  logic [6:0] narrow_width_seen;
  logic [3:0] frame_trial_seen;
  logic       present_seen;
  logic [3:0] fault_count_seen;
  logic [3:0] loss_count_seen;
  logic [1:0] last_cause_seen;

  sync_bit #(.WIDTH(19)) sclk_status_sync (
    .clk (proc_clk),
    .in  ({aligned, trained, truncated, narrow_lane, narrow_width, frame_trial}),
    .out ({aligned_seen, trained_seen, truncated_seen, narrow_lane_seen, narrow_width_seen,
           frame_trial_seen})
  );

  sync_bit #(.WIDTH(11)) osc_status_sync (
    .clk (proc_clk),
    .in  ({clock_present, fault_count_gray, loss_count_gray, last_cause}),
    .out ({present_seen, fault_count_seen, loss_count_seen, last_cause_seen})
  );

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    for (int i = 0; i < 4; i++)
      from_gray[i] = ^(gray >> i);
  endfunction

  always_ff @(posedge proc_clk)
    status <= {last_cause_seen, from_gray(loss_count_seen), from_gray(fault_count_seen),
               frame_trial_seen, narrow_width_seen, narrow_lane_seen, truncated_seen,
               present_seen, proc_capture_rst, trained_seen, aligned_seen, capture_ready};

endmodule
