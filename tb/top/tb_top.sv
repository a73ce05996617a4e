// Top-level testbench
`timescale 1ps / 1ps
module tb_top;
  import tb_top_pkg::*;

`ifdef PHY_RESET_CYCLES
  localparam int      PHY_RESET_CYCLES = `PHY_RESET_CYCLES;
`else
  localparam int      PHY_RESET_CYCLES = 4096;
`endif
  localparam realtime OSC_PERIOD       = 1.0e6 / 62.0;
  localparam realtime US               = 1.0e6;
  localparam realtime LATENCY_LIMIT    = 100.0 * US;
  localparam realtime RESPONSE_LIMIT   = 30.0 * US;
  localparam int      HEADER           = 14;

  // Pins of the image
  logic [15:0] adc_a_data;
  logic [15:0] adc_b_data;
  logic        adc_a_frame;
  logic        adc_b_frame;
  logic        adc_a_bit_clk;
  logic        adc_b_bit_clk;
  logic        adc_a_sample_clk;
  logic        adc_b_sample_clk;
  logic        adc_a_spi_cs_n, adc_a_spi_sclk, adc_a_spi_mosi, adc_a_spi_miso;
  logic        adc_b_spi_cs_n, adc_b_spi_sclk, adc_b_spi_mosi, adc_b_spi_miso;
  logic        ref_clk_p = 1'b0;
  logic        sync_p    = 1'b0;
  logic        phy_clk   = 1'b0;
  logic        rgmii_rxc;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_rx_ctl;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;
  logic        phy_mdc;
  logic        phy_reset_n;
  logic        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  logic [3:0]  sdram_dqm;

  // Run settings
  string   stimulus_dir;
  string   requests_file;
  string   run_case;
  bit      inject_record;
  bit      inject_score;
  bit      inject_counter;
  bit      inject_fcs;
  bit      calibration;
  string   latency_file;
  int      first_access_edge;
  real     align_timeout_us;
  real     pause_us;
  real     outage_us;
  int      outage_block;
  string   reset_domain;
  real     reset_us;
  bit      reset_paused;
  real     phy_ppm;

  bit      phy_running = 1'b1;
  bit      awaiting_restart = 1'b0;
  int      wire_lost [2]    = '{0, 0};
  logic    adc_enable [2] = '{1'b1, 1'b1};
  logic    adc_clock_on [2] = '{1'b1, 1'b1};

  int      show_limit = 5;

  // Check results by name
  int      check_pass [string];
  int      check_fail [string];

  function automatic void check(input string name, input bit ok, input string message = "");
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
    end
    if (ok)
      check_pass[name]++;
    else begin
      check_fail[name]++;
      if (check_fail[name] <= show_limit)
        $display("tb: FAIL %s at %0.3f us: %s", name, $realtime / US, message);
      if (check_fail[name] == show_limit)
        $display("tb: further %s failures are counted only", name);
    end
  endfunction

  function automatic real now_us();
    return $realtime / US;
  endfunction

  // Image under test. Short runs shorten the lane training, which
  // otherwise takes about 3 ms of simulated time after every alignment,
  // shrink the outbound buffer, so that a pause of 150 us overflows it, and
  // shrink the SDRAM rings, so that their addresses wrap within a case. A
  // synthesized netlist has the release values built in and takes no
  // parameters, and run.py gives the bench its PHY_RESET_CYCLES.
  courante_top
`ifndef NETLIST
  #(
    .PHY_RESET_CYCLES     (PHY_RESET_CYCLES)
`ifdef CAPTURE_TRAIN_WORDS
    , .CAPTURE_TRAIN_WORDS  (`CAPTURE_TRAIN_WORDS)
    , .CAPTURE_SETTLE_WORDS (`CAPTURE_SETTLE_WORDS)
`endif
`ifdef OUTBOUND_BUFFER_LOG2
    , .OUTBOUND_BUFFER_LOG2 (`OUTBOUND_BUFFER_LOG2)
`endif
`ifdef RING_FRAME_LIMIT
    , .RING_FRAME_LIMIT     (`RING_FRAME_LIMIT)
`endif
`ifdef RECORD_RING_WORDS
    , .RECORD_RING_WORDS    (`RECORD_RING_WORDS)
    , .SNAPSHOT_RING_WORDS  (`SNAPSHOT_RING_WORDS)
`endif
  )
`endif
  dut (
    .adc_a_data_p       (adc_a_data),
    .adc_a_frame_p      (adc_a_frame),
    .adc_a_bit_clk_p    (adc_a_bit_clk),
    .adc_a_sample_clk_p (adc_a_sample_clk),
    .adc_a_spi_cs_n     (adc_a_spi_cs_n),
    .adc_a_spi_sclk     (adc_a_spi_sclk),
    .adc_a_spi_mosi     (adc_a_spi_mosi),
    .adc_a_spi_miso     (adc_a_spi_miso),
    .adc_b_data_p       (adc_b_data),
    .adc_b_frame_p      (adc_b_frame),
    .adc_b_bit_clk_p    (adc_b_bit_clk),
    .adc_b_sample_clk_p (adc_b_sample_clk),
    .adc_b_spi_cs_n     (adc_b_spi_cs_n),
    .adc_b_spi_sclk     (adc_b_spi_sclk),
    .adc_b_spi_mosi     (adc_b_spi_mosi),
    .adc_b_spi_miso     (adc_b_spi_miso),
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

  // SDRAM part with its timing checks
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

  // ADC models
  logic [191:0] analog [2];

  adc_serializer #(.BLOCK(0)) adc_a (
    .sample_clk    (adc_a_sample_clk),
    .analog        (analog[0]),
    .output_enable (adc_enable[0]),
    .clock_enable  (adc_clock_on[0]),
    .bit_clk       (adc_a_bit_clk),
    .frame         (adc_a_frame),
    .data          (adc_a_data),
    .spi_cs_n      (adc_a_spi_cs_n),
    .spi_sclk      (adc_a_spi_sclk),
    .spi_mosi      (adc_a_spi_mosi),
    .spi_miso      (adc_a_spi_miso)
  );

  adc_serializer #(.BLOCK(1)) adc_b (
    .sample_clk    (adc_b_sample_clk),
    .analog        (analog[1]),
    .output_enable (adc_enable[1]),
    .clock_enable  (adc_clock_on[1]),
    .bit_clk       (adc_b_bit_clk),
    .frame         (adc_b_frame),
    .data          (adc_b_data),
    .spi_cs_n      (adc_b_spi_cs_n),
    .spi_sclk      (adc_b_spi_sclk),
    .spi_mosi      (adc_b_spi_mosi),
    .spi_miso      (adc_b_spi_miso)
  );

  // Ethernet PHY side
  rgmii_sender host_tx (
    .rxc    (rgmii_rxc),
    .rxd    (rgmii_rxd),
    .rx_ctl (rgmii_rx_ctl)
  );

  rgmii_monitor host_rx (
    .txc    (rgmii_txc),
    .txd    (rgmii_txd),
    .tx_ctl (rgmii_tx_ctl)
  );

  // A second decoder that only the checker self-test drives
  logic       probe_txc = 1'b0;
  logic [3:0] probe_txd = '0;
  logic       probe_ctl = 1'b0;

  rgmii_monitor probe_rx (
    .txc    (probe_txc),
    .txd    (probe_txd),
    .tx_ctl (probe_ctl)
  );

  // Backplane reference, exactly 100 MHz. Every clock edge that the bench
  // drives is followed by a 1 ps slot, for the reason given in the ADC model.
  // Clearing ref_running holds the pin low while backplane time, its grid of
  // rising edges and the markers run on.
  bit     ref_running    = 1'b1;
  longint backplane_tick = 0;
  realtime grid_rise     = 0.0;

  initial begin
    bit phase;
    phase = 1'b0;
    forever begin
      #4999;
      phase     = !phase;
      ref_clk_p = phase && ref_running;
      if (phase) begin
        backplane_tick++;
        grid_rise = $realtime;
      end else
        marker_step();
      #1;
    end
  end

  // PHY clock, 125 MHz off by a few ppm. Stopping it unlocks the link PLL.
  initial begin
    real    half_period;
    real    origin;
    longint half_cycles;
    if (!$value$plusargs("phy_ppm=%f", phy_ppm))
      phy_ppm = 50.0;
    half_period = 4000.0 * (1.0 + phy_ppm * 1.0e-6);
    origin      = 1234.0;
    half_cycles = 0;
    forever begin
      if (!phy_running) begin
        phy_clk = 1'b0;
        wait (phy_running);
        origin      = $realtime;
        half_cycles = 0;
      end
      half_cycles++;
      #(origin + half_cycles * half_period - $realtime);
      phy_clk = !phy_clk;
      #1;
    end
  end

  // Settings, read by the run sequence before anything else
  function automatic void read_settings();
    if (!$value$plusargs("stimulus=%s", stimulus_dir))
      $fatal(1, "tb: give +stimulus=<directory written by model.stimulus>");
    if (!$value$plusargs("requests=%s", requests_file))
      $fatal(1, "tb: give +requests=<file of request frames>");
    if (!$value$plusargs("case=%s", run_case))
      run_case = "normal";
    inject_record  = $test$plusargs("inject_record");
    inject_score   = $test$plusargs("inject_score");
    inject_counter = $test$plusargs("inject_counter");
    inject_fcs     = $test$plusargs("inject_fcs");
    calibration    = $test$plusargs("calibration");
    if (!$value$plusargs("latency_file=%s", latency_file))
      latency_file = "";
    if (!$value$plusargs("first_access_edge=%d", first_access_edge))
      first_access_edge = 4;
    if (!$value$plusargs("align_timeout_us=%f", align_timeout_us))
      align_timeout_us = 1500.0;
    if (!$value$plusargs("pause_us=%f", pause_us))
      pause_us = 120.0;
    if (!$value$plusargs("outage_us=%f", outage_us))
      outage_us = 4.0;
    if (!$value$plusargs("outage_block=%d", outage_block))
      outage_block = 0;
    if (!$value$plusargs("reset_domain=%s", reset_domain))
      reset_domain = "";
    if (!$value$plusargs("reset_us=%f", reset_us))
      reset_us = 10.0;
    reset_paused = $test$plusargs("reset_paused");
    if (!$value$plusargs("show=%d", show_limit))
      show_limit = 5;
  endfunction

  // Testbench-only hooks: hold the reset request of one domain as the clock
  // monitor will, because no port can reset a domain alone. Everything
  // else the bench does goes through the ports.
  task automatic hold_domain(input string domain, input bit hold);
`ifdef NETLIST
    // The netlist is flat, and each request is the output net of its flop
    if (hold)
      case (domain)
        "ref":  force dut.\clocks.ref_request  = 1'b1;
        "proc": force dut.\clocks.proc_request  = 1'b1;
        "link": force dut.\clocks.link_request  = 1'b1;
        "rx":   force dut.\clocks.rx_request  = 1'b1;
        "osc":  force dut.\clocks.power_on  = 1'b1;
        default: $fatal(1, "tb: no reset hook for domain %s", domain);
      endcase
    else
      case (domain)
        "ref":  release dut.\clocks.ref_request ;
        "proc": release dut.\clocks.proc_request ;
        "link": release dut.\clocks.link_request ;
        "rx":   release dut.\clocks.rx_request ;
        "osc":  release dut.\clocks.power_on ;
        default: ;
      endcase
`else
    if (hold)
      case (domain)
        "ref":  force dut.clocks.ref_request = 1'b1;
        "proc": force dut.clocks.proc_request = 1'b1;
        "link": force dut.clocks.link_request = 1'b1;
        "rx":   force dut.clocks.rx_request = 1'b1;
        "osc":  force dut.clocks.power_on = 1'b1;
        default: $fatal(1, "tb: no reset hook for domain %s", domain);
      endcase
    else
      case (domain)
        "ref":  release dut.clocks.ref_request;
        "proc": release dut.clocks.proc_request;
        "link": release dut.clocks.link_request;
        "rx":   release dut.clocks.rx_request;
        "osc":  release dut.clocks.power_on;
        default: ;
      endcase
`endif
  endtask

  // Watch the domain resets, only to time the first access after each one
  task automatic wait_reset_end(input string domain);
    case (domain)
      "ref":   wait (dut.ref_rst === 1'b0);
      "proc":  wait (dut.proc_rst === 1'b0);
      "link":  wait (dut.link_rst === 1'b0);
      "rx":    wait (dut.rx_rst === 1'b0);
      default: wait (dut.osc_rst === 1'b0);
    endcase
  endtask

  `include "tb_top_stream.svh"
  `include "tb_top_frames.svh"
  `include "tb_top_requests.svh"
  `include "tb_top_sequence.svh"
  `include "tb_top_selftest.svh"
  `include "tb_top_units.svh"
  `include "tb_top_sync.svh"
  `include "tb_top_modes.svh"
  `include "tb_top_ring.svh"
  `include "tb_top_clocks.svh"
  `include "tb_top_registers.svh"
  `include "tb_top_replay.svh"
  `include "tb_top_link_requests.svh"
  `include "tb_top_wrap.svh"
  `include "tb_top_unit_selftest.svh"
  `include "tb_top_losses.svh"
  `include "tb_top_scores.svh"
  `include "tb_top_resets.svh"
  `include "tb_top_acquire.svh"
  `include "tb_top_phase.svh"
  `include "tb_top_link_cuts.svh"

endmodule
