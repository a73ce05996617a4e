// Four-state run of the top level
`timescale 1ps / 1ps
module tb_xcheck;

  localparam real US = 1.0e6;

  // Pins of the image
  wire  [15:0] adc_a_data, adc_b_data;
  wire         adc_a_frame, adc_b_frame;
  wire         adc_a_bit_clk, adc_b_bit_clk;
  wire         adc_a_sample_clk, adc_b_sample_clk;
  wire         adc_a_spi_cs_n, adc_a_spi_sclk, adc_a_spi_mosi;
  wire         adc_b_spi_cs_n, adc_b_spi_sclk, adc_b_spi_mosi;
  reg          ref_clk_p    = 1'b0;
  reg          sync_p       = 1'b0;
  reg          phy_clk      = 1'b0;
  reg          rgmii_rxc    = 1'b0;
  reg   [3:0]  rgmii_rxd    = 4'd0;
  reg          rgmii_rx_ctl = 1'b0;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         phy_mdc;
  wire         phy_reset_n;
  wire         sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  // The design is elaborated with the release parameters
  courante_top dut (
    .adc_a_data_p       (adc_a_data),
    .adc_a_frame_p      (adc_a_frame),
    .adc_a_bit_clk_p    (adc_a_bit_clk),
    .adc_a_sample_clk_p (adc_a_sample_clk),
    .adc_a_spi_cs_n     (adc_a_spi_cs_n),
    .adc_a_spi_sclk     (adc_a_spi_sclk),
    .adc_a_spi_mosi     (adc_a_spi_mosi),
    .adc_a_spi_miso     (1'b0),
    .adc_b_data_p       (adc_b_data),
    .adc_b_frame_p      (adc_b_frame),
    .adc_b_bit_clk_p    (adc_b_bit_clk),
    .adc_b_sample_clk_p (adc_b_sample_clk),
    .adc_b_spi_cs_n     (adc_b_spi_cs_n),
    .adc_b_spi_sclk     (adc_b_spi_sclk),
    .adc_b_spi_mosi     (adc_b_spi_mosi),
    .adc_b_spi_miso     (1'b0),
    .ref_clk_p          (ref_clk_p),
    .sync_p             (sync_p),
    .phy_clk            (phy_clk),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .phy_mdc            (phy_mdc),
    .phy_mdio           (1'b1),
    .phy_reset_n        (phy_reset_n),
    .sdram_ck           (sdram_ck),
    .sdram_cke          (sdram_cke),
    .sdram_cs_n         (sdram_cs_n),
    .sdram_ras_n        (sdram_ras_n),
    .sdram_cas_n        (sdram_cas_n),
    .sdram_we_n         (sdram_we_n),
    .sdram_ba           (sdram_ba),
    .sdram_a            (sdram_a),
    .sdram_dq           (sdram_dq),
    .sdram_dqm          (sdram_dqm)
  );

  sdram_model sdram (
    .ck    (sdram_ck),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dq    (sdram_dq),
    .dqm   (sdram_dqm)
  );

  xcheck_adc #(.BLOCK(0)) adc_a (
    .sample_clk (adc_a_sample_clk),
    .bit_clk    (adc_a_bit_clk),
    .frame      (adc_a_frame),
    .data       (adc_a_data),
    .spi_cs_n   (adc_a_spi_cs_n),
    .spi_sclk   (adc_a_spi_sclk),
    .spi_mosi   (adc_a_spi_mosi)
  );

  xcheck_adc #(.BLOCK(1)) adc_b (
    .sample_clk (adc_b_sample_clk),
    .bit_clk    (adc_b_bit_clk),
    .frame      (adc_b_frame),
    .data       (adc_b_data),
    .spi_cs_n   (adc_b_spi_cs_n),
    .spi_sclk   (adc_b_spi_sclk),
    .spi_mosi   (adc_b_spi_mosi)
  );

  // Reference 100 MHz, PHY clock 125 MHz + 50 ppm, RXC 125 MHz - 70 ppm
  bit phy_running = 1'b1;

  always #5000 ref_clk_p = !ref_clk_p;

  initial
    forever begin
      #4000.2;
      phy_clk = phy_running && !phy_clk;
    end

  always #3999.72 rgmii_rxc = !rgmii_rxc;

  // Request frames, one a line: byte count, then the bytes in hex
  integer request_file;
  integer frame_length [0:7];
  reg [7:0] frame_bytes [0:7][0:127];
  integer frames_loaded = 0;

  task automatic load_requests(input string path);
    integer count;
    integer index;
    integer value;
    request_file = $fopen(path, "r");
    if (request_file == 0)
      $fatal(1, "xcheck: cannot open %s", path);
    while (frames_loaded < 8 && $fscanf(request_file, "%d", count) == 1) begin
      if (count > 128)
        $fatal(1, "xcheck: request %0d is longer than 128 bytes", frames_loaded);
      for (index = 0; index < count; index = index + 1) begin
        if ($fscanf(request_file, "%h", value) != 1)
          $fatal(1, "xcheck: request %0d ends early", frames_loaded);
        frame_bytes[frames_loaded][index] = value;
      end
      frame_length[frames_loaded] = count;
      frames_loaded = frames_loaded + 1;
    end
    $fclose(request_file);
    $display("xcheck: %0d request frames from %s", frames_loaded, path);
  endtask

  // Send one frame with preamble and SFD, each nibble centred on the RXC
  // edge that takes it: the low one on the rising edge, the high one on
  // the falling edge
  task automatic send_frame(input integer number);
    integer index;
    reg [7:0] value;
    for (index = -8; index < frame_length[number]; index = index + 1) begin
      value = index < -1 ? 8'h55 : index == -1 ? 8'hD5 : frame_bytes[number][index];
      @(negedge rgmii_rxc);
      #2000;
      rgmii_rxd    = value[3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #2000;
      rgmii_rxd = value[7:4];
    end
    @(negedge rgmii_rxc);
    #2000;
    rgmii_rxd    = 4'd0;
    rgmii_rx_ctl = 1'b0;
  endtask

  // Count the frames that the image sends
  integer frames_sent = 0;

  always @(posedge rgmii_tx_ctl)
    frames_sent = frames_sent + 1;

  task automatic request(input integer number);
    integer earlier;
    earlier = frames_sent;
    $display("xcheck: request %0d at %0.3f us", number, $realtime / US);
    send_frame(number);
    fork : answer
      wait (frames_sent > earlier);
      #(20.0 * US);
    join_any
    disable answer;
    if (frames_sent > earlier)
      $display("CHECK response_%0d PASS at %0.3f us", number, $realtime / US);
    else
      $display("CHECK response_%0d FAIL no frame within 20 us", number);
  endtask

  // Reset releases, for the log
  always @(negedge dut.osc_rst)  $display("xcheck: osc_clk out of reset at %0.3f us", $realtime / US);
  always @(negedge dut.ref_rst)  $display("xcheck: ref_clk out of reset at %0.3f us", $realtime / US);
  always @(negedge dut.proc_rst) $display("xcheck: proc_clk out of reset at %0.3f us", $realtime / US);
  always @(negedge dut.link_rst) $display("xcheck: link_clk out of reset at %0.3f us", $realtime / US);
  always @(negedge dut.rx_rst)   $display("xcheck: rx_clk out of reset at %0.3f us", $realtime / US);
  always @(posedge dut.link_rst) $display("xcheck: link_clk into reset at %0.3f us", $realtime / US);
  always @(negedge dut.\chain[0].capture .sclk_rst)
    $display("xcheck: ADC A gearing out of reset at %0.3f us", $realtime / US);
  always @(negedge dut.\chain[1].capture .sclk_rst)
    $display("xcheck: ADC B gearing out of reset at %0.3f us", $realtime / US);
  always @(posedge dut.capture_ready[0])
    $display("xcheck: ADC A aligned at %0.3f us", $realtime / US);
  always @(posedge dut.capture_ready[1])
    $display("xcheck: ADC B aligned at %0.3f us", $realtime / US);

  // Run sequence
  reg  report = 1'b0;
  reg  sequence_done = 1'b0;
  real end_us;
  string requests_path;

  initial begin
    if (!$value$plusargs("requests=%s", requests_path))
      $fatal(1, "xcheck: give +requests=<file>");
    if (!$value$plusargs("end_us=%f", end_us))
      end_us = 17200.0;
    load_requests(requests_path);
    if (frames_loaded < 3)
      $fatal(1, "xcheck: three request frames are needed");
    fork
      run_sequence();
    join_none

    // End at end_us whether or not the sequence is done. A request not yet
    // made then has no verdict, which fails the run.
    #(end_us * US);
    if (!sequence_done)
      $display("xcheck: run sequence unfinished at %0.3f us", $realtime / US);
    $display("xcheck: end of run at %0.3f us, %0d frames sent by the image", $realtime / US,
             frames_sent);
    report = 1'b1;
    #1;
    $finish;
  end

  // Progress every 500 us
  initial
    forever begin
      #(500.0 * US);
      $display("xcheck: at %0.0f us", $realtime / US);
    end

  always @(posedge phy_reset_n)
    $display("xcheck: PHY reset released at %0.3f us", $realtime / US);

  task automatic run_sequence();
    // Power-up, then one zeroing pulse of 16 ticks
    wait (dut.ref_rst === 1'b0);
    #(2.0 * US);
    sync_p = 1'b1;
    #160000;
    sync_p = 1'b0;

    // First requests once the PHY is out of reset
    wait (phy_reset_n === 1'b1);
    #(2.0 * US);
    request(0);
    request(1);

    // Once the clock monitor counts link_clk as present, stop the PHY clock
    // for 3 us. The monitor then holds link_clk in reset until the clock has
    // been back for its presence time. Greet the module again after that.
    wait (dut.clock_present[2] === 1'b1);
    $display("xcheck: PHY clock stopped at %0.3f us", $realtime / US);
    phy_running = 1'b0;
    #(3.0 * US);
    phy_running = 1'b1;
    wait (dut.link_rst === 1'b1);
    wait (dut.link_rst === 1'b0);
    #(2.0 * US);
    request(2);
    sequence_done = 1'b1;
    $display("xcheck: run sequence done at %0.3f us", $realtime / US);
  endtask

  // Chain signals under plain names, because Icarus does not take escaped
  // names through macro arguments
  wire a_sample_valid = dut.\chain[0].sample_valid ;
  wire a_event_valid = dut.\chain[0].event_valid ;
  wire a_event_ready = dut.\chain[0].event_ready ;
  wire a_trigger_push = dut.\chain[0].trigger_push ;
  wire a_fate_pop_frontend = dut.\chain[0].fate_pop_frontend ;
  wire a_fate_pop_record = dut.\chain[0].fate_pop_record ;
  wire a_newest_valid = dut.\chain[0].newest_valid ;
  wire a_net_valid = dut.\chain[0].net_valid ;
  wire a_net_ready = dut.\chain[0].net_ready ;
  wire a_position_valid = dut.\chain[0].position_valid ;
  wire a_position_ready = dut.\chain[0].position_ready ;
  wire a_sclk = dut.\chain[0].capture .sclk;
  wire a_sclk_rst = dut.\chain[0].capture .sclk_rst;
  wire b_sample_valid = dut.\chain[1].sample_valid ;
  wire b_event_valid = dut.\chain[1].event_valid ;
  wire b_event_ready = dut.\chain[1].event_ready ;
  wire b_trigger_push = dut.\chain[1].trigger_push ;
  wire b_fate_pop_frontend = dut.\chain[1].fate_pop_frontend ;
  wire b_fate_pop_record = dut.\chain[1].fate_pop_record ;
  wire b_newest_valid = dut.\chain[1].newest_valid ;
  wire b_net_valid = dut.\chain[1].net_valid ;
  wire b_net_ready = dut.\chain[1].net_ready ;
  wire b_position_valid = dut.\chain[1].position_valid ;
  wire b_position_ready = dut.\chain[1].position_ready ;
  wire b_sclk = dut.\chain[1].capture .sclk;
  wire b_sclk_rst = dut.\chain[1].capture .sclk_rst;

  // Watched signals, by domain
  `define WATCH(name, width, clock, reset, value) \
    xcheck_watch #(.NAME(`"name`"), .WIDTH(width)) watch_``name \
      (clock, reset, value, 1'b1, report);

  `define WATCH_WHEN(name, width, clock, reset, value, enable) \
    xcheck_watch #(.NAME(`"name`"), .WIDTH(width)) watch_``name \
      (clock, reset, value, enable, report);

  `define WATCH_Z(name, width, clock, reset, value) \
    xcheck_watch #(.NAME(`"name`"), .WIDTH(width), .ALLOW_Z(1'b1)) watch_``name \
      (clock, reset, value, 1'b1, report);

  // osc_clk
  `WATCH(phy_reset_n, 1, dut.osc_clk, dut.osc_rst, phy_reset_n)
  `WATCH(phy_mdc, 1, dut.osc_clk, dut.osc_rst, phy_mdc)
  `WATCH(hold_ref, 1, dut.osc_clk, dut.osc_rst, dut.hold_ref)
  `WATCH(hold_proc, 1, dut.osc_clk, dut.osc_rst, dut.hold_proc)
  `WATCH(hold_link, 1, dut.osc_clk, dut.osc_rst, dut.hold_link)
  `WATCH(hold_rx, 1, dut.osc_clk, dut.osc_rst, dut.hold_rx)
  `WATCH(capture_clock_hold, 2, dut.osc_clk, dut.osc_rst, dut.capture_clock_hold)
  `WATCH(clock_present, 6, dut.osc_clk, dut.osc_rst, dut.clock_present)
  `WATCH(reference_present, 1, dut.osc_clk, dut.osc_rst, dut.reference_present)

  // ref_clk
  `WATCH(adc_a_sample_clk_p, 1, dut.ref_clk, dut.ref_rst, adc_a_sample_clk)
  `WATCH(adc_b_sample_clk_p, 1, dut.ref_clk, dut.ref_rst, adc_b_sample_clk)
  `WATCH(sdram_ck, 1, dut.ref_clk, dut.ref_rst, sdram_ck)
  `WATCH(sdram_cke, 1, dut.ref_clk, dut.ref_rst, sdram_cke)
  `WATCH(sdram_cs_n, 1, dut.ref_clk, dut.ref_rst, sdram_cs_n)
  `WATCH(sdram_ras_n, 1, dut.ref_clk, dut.ref_rst, sdram_ras_n)
  `WATCH(sdram_cas_n, 1, dut.ref_clk, dut.ref_rst, sdram_cas_n)
  `WATCH(sdram_we_n, 1, dut.ref_clk, dut.ref_rst, sdram_we_n)
  `WATCH(sdram_ba, 2, dut.ref_clk, dut.ref_rst, sdram_ba)
  `WATCH(sdram_a, 13, dut.ref_clk, dut.ref_rst, sdram_a)
  `WATCH(sdram_dqm, 4, dut.ref_clk, dut.ref_rst, sdram_dqm)
  `WATCH_Z(sdram_dq, 32, dut.ref_clk, dut.ref_rst, sdram_dq)
  `WATCH(zero_pulse, 1, dut.ref_clk, dut.ref_rst, dut.zero_pulse)
  `WATCH(marker_pulse, 1, dut.ref_clk, dut.ref_rst, dut.marker_pulse)
  `WATCH(invalid_pulse, 1, dut.ref_clk, dut.ref_rst, dut.invalid_pulse)
  `WATCH(pulse_open, 1, dut.ref_clk, dut.ref_rst, dut.pulse_open)
  `WATCH(unsynchronized, 1, dut.ref_clk, dut.ref_rst, dut.unsynchronized)
  `WATCH(resync_toggle, 1, dut.ref_clk, dut.ref_rst, dut.resync_toggle)
  `WATCH(sync_command_valid, 1, dut.ref_clk, dut.ref_rst, dut.sync_command_valid)
  `WATCH(sync_command_ready, 1, dut.ref_clk, dut.ref_rst, dut.sync_command_ready)

  // proc_clk
  `WATCH(time_read_valid, 1, dut.proc_clk, dut.proc_rst, dut.time_read_valid)
  `WATCH(time_read_open, 1, dut.proc_clk, dut.proc_rst, dut.time_read_open)
  `WATCH(record_valid, 2, dut.proc_clk, dut.proc_rst, dut.record_valid)
  `WATCH(record_ready, 2, dut.proc_clk, dut.proc_rst, dut.record_ready)
  `WATCH(chain_rst, 2, dut.proc_clk, dut.proc_rst, dut.chain_rst)
  `WATCH(capture_ready, 2, dut.proc_clk, dut.proc_rst, dut.capture_ready)
  `WATCH(snapshot_held, 2, dut.proc_clk, dut.proc_rst, dut.snapshot_held)
  `WATCH(histogram_acknowledge, 2, dut.proc_clk, dut.proc_rst, dut.histogram_acknowledge)
  `WATCH(a_sample_valid, 1, dut.proc_clk, dut.proc_rst, a_sample_valid)
  `WATCH(a_event_valid, 1, dut.proc_clk, dut.proc_rst, a_event_valid)
  `WATCH(a_event_ready, 1, dut.proc_clk, dut.proc_rst, a_event_ready)
  `WATCH(a_trigger_push, 1, dut.proc_clk, dut.proc_rst, a_trigger_push)
  `WATCH(a_fate_pop_frontend, 1, dut.proc_clk, dut.proc_rst, a_fate_pop_frontend)
  `WATCH(a_fate_pop_record, 1, dut.proc_clk, dut.proc_rst, a_fate_pop_record)
  `WATCH(a_newest_valid, 1, dut.proc_clk, dut.proc_rst, a_newest_valid)
  `WATCH(a_net_valid, 1, dut.proc_clk, dut.proc_rst, a_net_valid)
  `WATCH(a_net_ready, 1, dut.proc_clk, dut.proc_rst, a_net_ready)
  `WATCH(a_position_valid, 1, dut.proc_clk, dut.proc_rst, a_position_valid)
  `WATCH(a_position_ready, 1, dut.proc_clk, dut.proc_rst, a_position_ready)
  `WATCH(b_sample_valid, 1, dut.proc_clk, dut.proc_rst, b_sample_valid)
  `WATCH(b_event_valid, 1, dut.proc_clk, dut.proc_rst, b_event_valid)
  `WATCH(b_event_ready, 1, dut.proc_clk, dut.proc_rst, b_event_ready)
  `WATCH(b_trigger_push, 1, dut.proc_clk, dut.proc_rst, b_trigger_push)
  `WATCH(b_fate_pop_frontend, 1, dut.proc_clk, dut.proc_rst, b_fate_pop_frontend)
  `WATCH(b_fate_pop_record, 1, dut.proc_clk, dut.proc_rst, b_fate_pop_record)
  `WATCH(b_newest_valid, 1, dut.proc_clk, dut.proc_rst, b_newest_valid)
  `WATCH(b_net_valid, 1, dut.proc_clk, dut.proc_rst, b_net_valid)
  `WATCH(b_net_ready, 1, dut.proc_clk, dut.proc_rst, b_net_ready)
  `WATCH(b_position_valid, 1, dut.proc_clk, dut.proc_rst, b_position_valid)
  `WATCH(b_position_ready, 1, dut.proc_clk, dut.proc_rst, b_position_ready)

  // link_clk, and TXC from the 90 degree clock
  `WATCH(rgmii_txc, 1, dut.link_txc, dut.link_rst, rgmii_txc)
  `WATCH(rgmii_txd, 4, dut.link_clk, dut.link_rst, rgmii_txd)
  `WATCH(rgmii_tx_ctl, 1, dut.link_clk, dut.link_rst, rgmii_tx_ctl)
  `WATCH(extension_request, 1, dut.link_clk, dut.link_rst, dut.extension_request)
  `WATCH_WHEN(extension_write, 1, dut.link_clk, dut.link_rst, dut.extension_write, dut.extension_request)
  `WATCH(extension_done, 1, dut.link_clk, dut.link_rst, dut.extension_done)
  `WATCH(slave_request, 4, dut.link_clk, dut.link_rst, dut.slave_request)
  `WATCH(slave_done, 4, dut.link_clk, dut.link_rst, dut.slave_done)
  `WATCH(weight_write, 2, dut.link_clk, dut.link_rst, dut.weight_write)
  `WATCH(map_write, 2, dut.link_clk, dut.link_rst, dut.map_write)
  `WATCH(snapshot_valid, 1, dut.link_clk, dut.link_rst, dut.snapshot_valid)
  `WATCH(snapshot_ready, 1, dut.link_clk, dut.link_rst, dut.snapshot_ready)
  `WATCH_WHEN(snapshot_last, 1, dut.link_clk, dut.link_rst, dut.snapshot_last, dut.snapshot_valid)
  `WATCH(snapshot_taken, 2, dut.link_clk, dut.link_rst, dut.snapshot_taken)
  `WATCH(histogram_request, 2, dut.link_clk, dut.link_rst, dut.histogram_request)
  `WATCH_WHEN(histogram_clear, 1, dut.link_clk, dut.link_rst, dut.histogram_clear, |dut.histogram_request)
  `WATCH(capture_train, 2, dut.link_clk, dut.link_rst, dut.capture_train)
  `WATCH(active_set, 2, dut.link_clk, dut.link_rst, dut.active_set)

  // ADC gearing of each block, where the SPI port runs
  `WATCH(adc_a_spi_cs_n, 1, a_sclk, a_sclk_rst, adc_a_spi_cs_n)
  `WATCH(adc_a_spi_sclk, 1, a_sclk, a_sclk_rst, adc_a_spi_sclk)
  `WATCH(adc_a_spi_mosi, 1, a_sclk, a_sclk_rst, adc_a_spi_mosi)
  `WATCH(adc_b_spi_cs_n, 1, b_sclk, b_sclk_rst, adc_b_spi_cs_n)
  `WATCH(adc_b_spi_sclk, 1, b_sclk, b_sclk_rst, adc_b_spi_sclk)
  `WATCH(adc_b_spi_mosi, 1, b_sclk, b_sclk_rst, adc_b_spi_mosi)

endmodule
