// Event-processing image top level
module courante_top
  import courante_pkg::*;
#(
  parameter int POR_CYCLES       = 1024,
  parameter int PHY_RESET_CYCLES = 1048576,
  parameter int LOCK_CYCLES      = 256,
  parameter int CAPTURE_TRAIN_WORDS  = 64,
  parameter int CAPTURE_SETTLE_WORDS = 256,
  parameter int OUTBOUND_BUFFER_LOG2 = 12,
  // SDRAM clock 5 ns after ref_clk, from the interface budget of the SDRAM
  // document
  parameter int SDRAM_PHASE_STEPS    = 20,
  parameter int RING_FRAME_LIMIT     = 'hFFFFFF,
  // Ring sizes in SDRAM words, 48 MB and the 16 MB behind it
  parameter int RECORD_RING_WORDS    = 'hC00000,
  parameter int SNAPSHOT_RING_WORDS  = 'h400000
) (
  // ADC A, bank 7
  input  logic [15:0] adc_a_data_p,
  input  logic        adc_a_frame_p,
  input  logic        adc_a_bit_clk_p,
  output logic        adc_a_sample_clk_p,
  output logic        adc_a_spi_cs_n,
  output logic        adc_a_spi_sclk,
  output logic        adc_a_spi_mosi,
  input  logic        adc_a_spi_miso,

  // ADC B, bank 2
  input  logic [15:0] adc_b_data_p,
  input  logic        adc_b_frame_p,
  input  logic        adc_b_bit_clk_p,
  output logic        adc_b_sample_clk_p,
  output logic        adc_b_spi_cs_n,
  output logic        adc_b_spi_sclk,
  output logic        adc_b_spi_mosi,
  input  logic        adc_b_spi_miso,

  // Backplane, bank 3
  input  logic        ref_clk_p,
  input  logic        sync_p,

  // Ethernet PHY, bank 1
  input  logic        phy_clk,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        phy_mdio,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        phy_reset_n,

  // SDRAM clock, command and address, bank 4
  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,

  // SDRAM data, bank 6
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // Clocks and resets
  logic osc_clk, ref_clk, proc_clk, sdram_clk, link_clk, link_txc, rx_clk;
  logic osc_rst, ref_rst, proc_rst, link_rst, rx_rst;
  logic main_locked, link_locked;
  logic hold_ref, hold_proc, hold_link, hold_rx;

  clock_reset #(
    .POR_CYCLES        (POR_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .LOCK_CYCLES       (LOCK_CYCLES),
    .SDRAM_PHASE_STEPS (SDRAM_PHASE_STEPS)
  ) clocks (
    .ref_in      (ref_clk_p),
    .phy_clk_in  (phy_clk),
    .rgmii_rxc   (rgmii_rxc),
    .hold_ref    (hold_ref),
    .hold_proc   (hold_proc),
    .hold_link   (hold_link),
    .hold_rx     (hold_rx),
    .osc_clk     (osc_clk),
    .ref_clk     (ref_clk),
    .proc_clk    (proc_clk),
    .sdram_clk   (sdram_clk),
    .link_clk    (link_clk),
    .link_txc    (link_txc),
    .rx_clk      (rx_clk),
    .osc_rst     (osc_rst),
    .ref_rst     (ref_rst),
    .proc_rst    (proc_rst),
    .link_rst    (link_rst),
    .rx_rst      (rx_rst),
    .main_locked (main_locked),
    .link_locked (link_locked),
    .phy_reset_n (phy_reset_n)
  );

  // Clock monitors on the oscillator. The reference and the ADC bit clocks
  // are watched at their pins, so that a free-running PLL or a capture held
  // in reset does not hide their loss.
  logic [5:0]       clock_present;
  logic [5:0][15:0] clock_count;
  logic [31:0]      clock_losses;
  logic [1:0]       capture_clock_hold;
  logic             reference_present;
  logic [15:0]      reference_losses_gray;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             reference_lost;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_monitor monitor (
    .osc_clk               (osc_clk),
    .osc_rst               (osc_rst),
    .watched               ({adc_b_bit_clk_p, adc_a_bit_clk_p, rx_clk, link_clk, proc_clk, ref_clk_p}),
    .main_locked           (main_locked),
    .present               (clock_present),
    .edge_count            (clock_count),
    .losses                (clock_losses),
    .hold_ref              (hold_ref),
    .hold_proc             (hold_proc),
    .hold_link             (hold_link),
    .hold_rx               (hold_rx),
    .capture_hold          (capture_clock_hold),
    .reference_present     (reference_present),
    .reference_lost        (reference_lost),
    .reference_losses_gray (reference_losses_gray)
  );

  // Local time, sync and ADC sample clocks
  logic [47:0] local_time;
  logic [47:0] offset;
  logic        unsynchronized;

  logic        zero_pulse;
  logic        marker_pulse;
  logic        invalid_pulse;
  logic [47:0] pulse_time;
  logic        pulse_open;
  logic [47:0] open_start;
  logic        sync_level;
  logic [1:0]  adc_clock;

  timebase time_base (
    .ref_clk       (ref_clk),
    .ref_rst       (ref_rst),
    .sync_level    (sync_level),
    .sample_phase  (offset[0]),
    .adc_clock     (adc_clock),
    .local_time    (local_time),
    .zero_pulse    (zero_pulse),
    .marker_pulse  (marker_pulse),
    .invalid_pulse (invalid_pulse),
    .pulse_time    (pulse_time),
    .pulse_open    (pulse_open),
    .open_start    (open_start)
  );

  // Marker check, with period and global-time writes from link_clk
  logic        sync_command_valid;
  logic        sync_command_ready;
  logic        sync_command_resync;
  logic [23:0] sync_command_period;
  logic [47:0] sync_command_offset;
  logic [47:0] sync_command_marker_time;
  logic [31:0] marker_number;
  logic [47:0] marker_time;
  logic [3:0]  sync_status;
  logic [31:0] sync_errors;
  logic        resync_toggle;

  sync_check marker_check (
    .ref_clk             (ref_clk),
    .ref_rst             (ref_rst),
    .local_time          (local_time),
    .zero_pulse          (zero_pulse),
    .marker_pulse        (marker_pulse),
    .invalid_pulse       (invalid_pulse),
    .pulse_time          (pulse_time),
    .pulse_open          (pulse_open),
    .open_start          (open_start),
    .command_valid       (sync_command_valid),
    .command_ready       (sync_command_ready),
    .command_resync      (sync_command_resync),
    .command_period      (sync_command_period),
    .command_offset      (sync_command_offset),
    .command_marker_time (sync_command_marker_time),
    .offset              (offset),
    .unsynchronized      (unsynchronized),
    .marker_number       (marker_number),
    .marker_time         (marker_time),
    .sync_status         (sync_status),
    .sync_errors         (sync_errors),
    .resync_toggle       (resync_toggle)
  );

  // Sample the sync pair in the I/O cell, so that the sampling point does
  // not move with placement. Only the rising-edge bit is used.
  IDDRX1F sync_cell (
    .D    (sync_p),
    .SCLK (ref_clk),
    .RST  (1'b0),
    .Q0   (sync_level),
    .Q1   ()
  );

  // Forward the ADC clocks
  sample_clock_cell sample_clock_a_cell (
    .ref_clk (ref_clk),
    .toggle  (adc_clock[0]),
    .pin     (adc_a_sample_clk_p)
  );

  sample_clock_cell sample_clock_b_cell (
    .ref_clk (ref_clk),
    .toggle  (adc_clock[1]),
    .pin     (adc_b_sample_clk_p)
  );

  // Carry local time, offset and flag into proc_clk as one word, so that
  // the copies always belong together. A word is offered on every ref_clk
  // cycle and every word is taken, so the copy lags by a few ticks and never
  // runs ahead.
  // While the crossing is closed the copies hold, and the flag is set
  // because the time base may be in reset.
  localparam int TIME_WORD_BITS = 48 + 48 + 1;

  logic                      time_read_open;
  logic                      time_read_valid;
  logic [TIME_WORD_BITS-1:0] time_read_data;
  logic [47:0]               local_time_proc;
  logic [47:0]               offset_proc;
  logic                      unsynchronized_proc;

  cdc_fifo #(.WIDTH(TIME_WORD_BITS), .DEPTH_LOG2(2)) time_to_proc (
    .write_clk   (ref_clk),
    .write_rst   (ref_rst),
    .write_valid (1'b1),
    .write_ready (),
    .write_data  ({local_time, offset, unsynchronized}),
    .write_open  (),
    .read_clk    (proc_clk),
    .read_rst    (proc_rst),
    .read_valid  (time_read_valid),
    .read_ready  (1'b1),
    .read_data   (time_read_data),
    .read_open   (time_read_open)
  );

  // Take the FIFO's flags and word into a stage register first, so that
  // its read flag drives its own pointers and one register, not the enables
  // of the copies, which sit far from it. The copies follow one proc_clk
  // cycle later.
  logic                      time_stage_open  = 1'b0;
  logic                      time_stage_valid = 1'b0;
  logic [TIME_WORD_BITS-1:0] time_stage_data;

  always_ff @(posedge proc_clk) begin
    time_stage_open  <= time_read_open;
    time_stage_valid <= time_read_valid;
    time_stage_data  <= time_read_data;
  end

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      local_time_proc     <= '0;
      offset_proc         <= '0;
      unsynchronized_proc <= 1'b1;
    end else if (!time_stage_open) begin
      unsynchronized_proc <= 1'b1;
    end else if (time_stage_valid) begin
      {local_time_proc, offset_proc, unsynchronized_proc} <= time_stage_data;
    end

  // Train both captures again when bit 0 of the offset changes, because the
  // time base then slips the ADC clocks by one tick. The first word after
  // the crossing opens only arms the check, since the reset that closed it
  // trains the captures anyway. The request stays high for four cycles, so
  // that two changes in quick succession give the sequencer one edge.
  logic       phase_word;
  logic       phase_armed = 1'b0;
  logic       phase_last  = 1'b0;
  logic       phase_moved;
  logic [1:0] phase_hold  = '0;
  logic       phase_train = 1'b0;

  assign phase_word  = time_stage_data[1];
  assign phase_moved = phase_armed && time_stage_valid && phase_word != phase_last;

  always_ff @(posedge proc_clk) begin
    if (proc_rst || !time_stage_open)
      phase_armed <= 1'b0;
    else if (time_stage_valid)
      phase_armed <= 1'b1;
    if (time_stage_valid)
      phase_last <= phase_word;

    if (phase_moved)
      phase_hold <= 2'd3;
    else if (phase_hold != '0)
      phase_hold <= phase_hold - 1'b1;
    phase_train <= phase_moved || phase_hold != '0;
  end

  // RGMII transmit: data and control on link_clk, TXC from the 90 degree
  // clock so that it is centred in the data eye at the PHY
  logic [7:0] txd;
  logic       tx_en;
  logic       tx_er;

  // Carry the transmit bytes to the top edge in two register stages,
  // because the link sits beside the SDRAM pins at the bottom of the die
  // (doc/floorplan.rst). The stages add 16 ns to every frame.
  logic [1:0][9:0] tx_pipe;

  always_ff @(posedge link_clk)
    tx_pipe <= {tx_pipe[0], tx_en, tx_en ^ tx_er, txd};

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : tx_data
    ODDRX1F txd_cell (
      .SCLK (link_clk),
      .RST  (1'b0),
      .D0   (tx_pipe[1][bit_index]),
      .D1   (tx_pipe[1][bit_index + 4]),
      .Q    (rgmii_txd[bit_index])
    );
  end

  ODDRX1F tx_ctl_cell (
    .SCLK (link_clk),
    .RST  (1'b0),
    .D0   (tx_pipe[1][9]),
    .D1   (tx_pipe[1][8]),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F txc_cell (
    .SCLK (link_txc),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  // RGMII receive, with the receive delay inside the PHY
  logic [7:0] rxd;
  logic [7:0] rxd_cells;
  logic       rx_dv;
  logic       rx_er;
  logic       rx_ctl_rise;
  logic       rx_ctl_fall;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : rx_data
    rgmii_rx_cell rxd_cell (
      .pin    (rgmii_rxd[bit_index]),
      .rx_clk (rx_clk),
      .rise   (rxd_cells[bit_index]),
      .fall   (rxd_cells[bit_index + 4])
    );
  end

  rgmii_rx_cell rx_ctl_cell (
    .pin    (rgmii_rx_ctl),
    .rx_clk (rx_clk),
    .rise   (rx_ctl_rise),
    .fall   (rx_ctl_fall)
  );

  // Carry the received bytes down to the link in two register stages
  logic [1:0][9:0] rx_pipe;

  always_ff @(posedge rx_clk)
    rx_pipe <= {rx_pipe[0], rx_ctl_rise, rx_ctl_fall, rxd_cells};

  assign rxd   = rx_pipe[1][7:0];
  assign rx_dv = rx_pipe[1][9];
  assign rx_er = rx_pipe[1][9] ^ rx_pipe[1][8];

  // Management is not used yet: MDC low, MDIO only listened to
  assign phy_mdc = 1'b0;

  // SDRAM clock, command, address and data in the I/O cells
  logic        sdram_cke_next;
  logic        sdram_cs_n_next;
  logic        sdram_ras_n_next;
  logic        sdram_cas_n_next;
  logic        sdram_we_n_next;
  logic [1:0]  sdram_ba_next;
  logic [12:0] sdram_a_next;
  logic [3:0]  sdram_dqm_next;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_drive;
  logic [31:0] sdram_dq_in;

  sdram_io sdram_cells (
    .ref_clk     (ref_clk),
    .sdram_clk   (sdram_clk),
    .cke         (sdram_cke_next),
    .cs_n        (sdram_cs_n_next),
    .ras_n       (sdram_ras_n_next),
    .cas_n       (sdram_cas_n_next),
    .we_n        (sdram_we_n_next),
    .ba          (sdram_ba_next),
    .a           (sdram_a_next),
    .dqm         (sdram_dqm_next),
    .dq_out      (sdram_dq_out),
    .dq_drive    (sdram_dq_drive),
    .dq_in       (sdram_dq_in),
    .sdram_ck    (sdram_ck),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm)
  );

  // Settings and status from the link side
  block_config_t [1:0]         block_config;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]                  control;
  /* verilator lint_on UNUSEDSIGNAL */
  layer_shifts_t [1:0][1:0]    layer_shifts;
  logic [1:0][15:0]            capture_latency;
  logic [1:0]                  capture_train;
  logic [1:0]                  active_set;
  logic [1:0][1:0]             set_in_use;
  logic [1:0]                  weight_write;
  logic [1:0][16:0]            weight_address;
  logic [1:0][31:0]            weight_data;
  logic [1:0]                  map_write;
  logic [1:0][9:0]             map_address;
  logic [1:0][15:0]            map_data;
  logic [1:0]                  capture_ready;
  logic [1:0][31:0]            capture_status;

  // Records and counter increments of both blocks
  logic [1:0]                  record_valid;
  logic [1:0]                  record_ready;
  logic [1:0][RECORD_WORD_BITS-1:0] record_data;
  logic [1:0][TIME_BITS-1:0]   record_time;
  logic [1:0][TAG_BITS-1:0]    watermark;
  logic [1:0]                  count_trigger;
  logic [1:0][1:0]             count_pileup;
  logic [1:0]                  count_record;
  logic [1:0]                  count_drop_coarse;
  logic [1:0]                  count_drop_queue;
  logic [1:0]                  count_drop_fine;
  logic [1:0]                  count_drop_reset;
  logic [1:0]                  chain_rst;

  // ADC pins of both blocks
  logic [1:0]                  bit_clk_pin;
  logic [1:0]                  frame_pin;
  logic [1:0][CHANNELS-1:0]    data_pins;
  logic [1:0]                  spi_cs_n;
  logic [1:0]                  spi_sclk;
  logic [1:0]                  spi_mosi;
  logic [1:0]                  spi_miso;

  assign bit_clk_pin = {adc_b_bit_clk_p, adc_a_bit_clk_p};
  assign frame_pin   = {adc_b_frame_p, adc_a_frame_p};
  assign data_pins   = {adc_b_data_p, adc_a_data_p};
  assign spi_miso    = {adc_b_spi_miso, adc_a_spi_miso};

  assign adc_a_spi_cs_n = spi_cs_n[0];
  assign adc_a_spi_sclk = spi_sclk[0];
  assign adc_a_spi_mosi = spi_mosi[0];
  assign adc_b_spi_cs_n = spi_cs_n[1];
  assign adc_b_spi_sclk = spi_sclk[1];
  assign adc_b_spi_mosi = spi_mosi[1];

  // Snapshot rings and histograms of both blocks, towards link_clk
  logic [1:0]                  snapshot_held;
  logic [1:0]                  snapshot_taken;
  logic [1:0][63:0]            snapshot_timestamp;
  logic [1:0]                  snapshot_unsynchronized;
  logic [1:0][4:0]             snapshot_read_sample;
  logic [1:0][3:0]             snapshot_read_channel;
  logic [1:0][SAMPLE_BITS-1:0] snapshot_read_code;
  logic [1:0][15:0]            snapshot_divider;
  logic [1:0]                  histogram_enable;
  logic [1:0][3:0]             histogram_shift;
  logic [1:0]                  histogram_request;
  logic                        histogram_clear;
  logic                        histogram_position;
  logic [9:0]                  histogram_bin;
  logic [1:0]                  histogram_acknowledge;
  logic [1:0][31:0]            histogram_value;

  // Block chains, A on the left and B on the right
  for (genvar block = 0; block < 2; block++) begin : chain
    logic                                sample_valid;
    logic [CHANNELS*SAMPLE_BITS-1:0]     samples;
    logic [TAG_BITS-1:0]                 sample_tag;

    logic                                event_valid;
    logic                                event_ready;
    logic [CHANNELS*INTEGRAL_BITS-1:0]   event_integrals;
    event_side_t                         event_side;
    logic                                trigger_push;
    logic [TAG_BITS-1:0]                 trigger_tag;
    logic                                fate_pop_frontend;
    logic                                fate_pop_record;
    logic [TAG_BITS-1:0]                 newest_tag;
    logic                                newest_valid;

    logic                                net_valid;
    logic                                net_ready;
    logic [CHANNELS*ACT_BITS-1:0]        net_act;
    event_side_t                         net_side;

    logic                                position_valid;
    logic                                position_ready;
    logic [NET_OUTPUTS-1:0][15:0]        position;
    logic                                position_set;
    event_side_t                         position_side;

    // Stage the settings towards the block. They come from one copy near
    // the link side and fan out over half the die, so two register stages
    // give the placer room. Every field moves together, so a settings change
    // still takes effect between two samples.
    block_config_t                       config_near;
    block_config_t                       config_local;
    layer_shifts_t [1:0]                 shifts_near;
    layer_shifts_t [1:0]                 shifts_local;
    logic                                acquire_near;
    logic                                acquire_local;
    logic                                calibration_near;
    logic                                calibration_local;
    logic                                snapshot_near;
    logic                                snapshot_local;
    logic [15:0]                         divider_near;
    logic [15:0]                         divider_local;
    logic                                count_near;
    logic                                count_local;
    logic [3:0]                          shift_near;
    logic [3:0]                          shift_local;

    // Give each large unit its own copy of the reset, two stages from the
    // synchronizer, because one flop cannot reach every unit of the die
    // within a cycle. The keep attribute stops the copies from being merged
    // back into one. The capture's proc_clk side and the four units leave
    // reset on the same cycle.
    logic [1:0] capture_stage = '1;
    logic       capture_rst;
    logic [1:0] frontend_stage = '1, prepare_stage = '1, network_stage = '1, energy_stage = '1;
    logic [1:0] network_link_stage = '1, energy_link_stage = '1;
    logic       frontend_rst, prepare_rst, network_rst, energy_rst;
    logic       network_link_rst, energy_link_rst;

    (* keep *) always_ff @(posedge proc_clk) capture_stage  <= {capture_stage[0], proc_rst};
    (* keep *) always_ff @(posedge proc_clk) frontend_stage <= {frontend_stage[0], proc_rst};
    (* keep *) always_ff @(posedge proc_clk) prepare_stage  <= {prepare_stage[0], proc_rst};
    (* keep *) always_ff @(posedge proc_clk) network_stage  <= {network_stage[0], proc_rst};
    (* keep *) always_ff @(posedge proc_clk) energy_stage   <= {energy_stage[0], proc_rst};
    (* keep *) always_ff @(posedge link_clk) network_link_stage <= {network_link_stage[0], link_rst};
    (* keep *) always_ff @(posedge link_clk) energy_link_stage  <= {energy_link_stage[0], link_rst};

    assign capture_rst      = capture_stage[1];
    assign frontend_rst     = frontend_stage[1];
    assign prepare_rst      = prepare_stage[1];
    assign network_rst      = network_stage[1];
    assign energy_rst       = energy_stage[1];
    assign network_link_rst = network_link_stage[1];
    assign energy_link_rst  = energy_link_stage[1];

    // Every unit of the chain in reset, when the accounting counts its losses
    assign chain_rst[block] = frontend_rst && prepare_rst && network_rst && energy_rst;

    always_ff @(posedge proc_clk) begin
      config_near   <= block_config[block];
      config_local  <= config_near;
      shifts_near   <= layer_shifts[block];
      shifts_local  <= shifts_near;
      acquire_near  <= control[0];
      acquire_local <= acquire_near;
      calibration_near  <= control[1];
      calibration_local <= calibration_near;
      snapshot_near     <= control[2];
      snapshot_local    <= snapshot_near;
      divider_near      <= snapshot_divider[block];
      divider_local     <= divider_near;
      count_near        <= histogram_enable[block];
      count_local       <= count_near;
      shift_near        <= histogram_shift[block];
      shift_local       <= shift_near;
    end

    adc_capture #(
      .BLOCK        (block),
      .TRAIN_WORDS  (CAPTURE_TRAIN_WORDS),
      .SETTLE_WORDS (CAPTURE_SETTLE_WORDS)
    ) capture (
      .bit_clk_pin     (bit_clk_pin[block]),
      .frame_pin       (frame_pin[block]),
      .data_pins       (data_pins[block]),
      .ref_clk         (ref_clk),
      .ref_rst         (ref_rst),
      .local_time      (local_time),
      .sample_phase    (offset[0]),
      .proc_clk        (proc_clk),
      .proc_rst        (capture_rst),
      .osc_clk         (osc_clk),
      .osc_rst         (osc_rst),
      .clock_hold      (capture_clock_hold[block]),
      .adc_spi_cs_n    (spi_cs_n[block]),
      .adc_spi_sclk    (spi_sclk[block]),
      .adc_spi_mosi    (spi_mosi[block]),
      .adc_spi_miso    (spi_miso[block]),
      .capture_rst_out (),
      .sample_valid    (sample_valid),
      .samples         (samples),
      .sample_tag      (sample_tag),
      .capture_ready   (capture_ready[block]),
      .latency_ticks   (capture_latency[block]),
      .train_request   (capture_train[block] || phase_train),
      .status          (capture_status[block])
    );

    block_frontend frontend (
      .proc_clk         (proc_clk),
      .proc_rst         (frontend_rst),
      .sample_valid     (sample_valid),
      .samples          (samples),
      .sample_tag       (sample_tag),
      .capture_ready    (capture_ready[block]),
      .block_config     (config_local),
      .acquire          (acquire_local),
      .event_valid      (event_valid),
      .event_ready      (event_ready),
      .event_integrals  (event_integrals),
      .event_side       (event_side),
      .trigger_push     (trigger_push),
      .trigger_tag      (trigger_tag),
      .fate_pop         (fate_pop_frontend),
      .count_trigger    (count_trigger[block]),
      .count_pileup     (count_pileup[block]),
      .count_drop_reset (count_drop_reset[block]),
      .newest_tag       (newest_tag),
      .newest_valid     (newest_valid)
    );

    block_prepare prepare (
      .proc_clk          (proc_clk),
      .proc_rst          (prepare_rst),
      .block_config      (config_local),
      .event_valid       (event_valid),
      .event_ready       (event_ready),
      .event_integrals   (event_integrals),
      .event_side        (event_side),
      .trigger_push      (trigger_push),
      .trigger_tag       (trigger_tag),
      .fate_pop_frontend (fate_pop_frontend),
      .fate_pop_record   (fate_pop_record),
      .local_time_proc   (local_time_proc),
      .capture_ready     (capture_ready[block]),
      .newest_tag        (newest_tag),
      .newest_valid      (newest_valid),
      .net_valid         (net_valid),
      .net_ready         (net_ready),
      .net_act           (net_act),
      .net_side          (net_side),
      .count_drop_coarse (count_drop_coarse[block]),
      .count_drop_queue  (count_drop_queue[block]),
      .watermark         (watermark[block])
    );

    nn_array network (
      .proc_clk       (proc_clk),
      .proc_rst       (network_rst),
      .in_valid       (net_valid),
      .in_ready       (net_ready),
      .in_act         (net_act),
      .in_side        (net_side),
      .active_set     (active_set[block]),
      .layer_shifts   (shifts_local),
      .set_in_use     (set_in_use[block]),
      .out_valid      (position_valid),
      .out_ready      (position_ready),
      .out_position   (position),
      .out_set        (position_set),
      .out_side       (position_side),
      .link_clk       (link_clk),
      .link_rst       (network_link_rst),
      .weight_write   (weight_write[block]),
      .weight_address (weight_address[block]),
      .weight_data    (weight_data[block])
    );

    energy_record #(.BLOCK(block)) energy (
      .proc_clk        (proc_clk),
      .proc_rst        (energy_rst),
      .block_config    (config_local),
      .in_valid        (position_valid),
      .in_ready        (position_ready),
      .in_position     (position),
      .in_set          (position_set),
      .in_side         (position_side),
      .offset          (offset_proc),
      .unsynchronized  (unsynchronized_proc),
      .calibration     (calibration_local),
      .admit_taken     (event_valid && event_ready),
      .admit_integrals (event_integrals),
      .admit_refused   (count_drop_coarse[block] || count_drop_queue[block]),
      .record_valid    (record_valid[block]),
      .record_ready    (record_ready[block]),
      .record_data     (record_data[block]),
      .record_time     (record_time[block]),
      .count_record    (count_record[block]),
      .count_drop_fine (count_drop_fine[block]),
      .fate_pop        (fate_pop_record),
      .link_clk        (link_clk),
      .link_rst        (energy_link_rst),
      .map_write       (map_write[block]),
      .map_address     (map_address[block]),
      .map_data        (map_data[block]),
      .map_ready       ()
    );

    snapshot_capture snapshot (
      .proc_clk            (proc_clk),
      .proc_rst            (frontend_rst),
      .link_clk            (link_clk),
      .enable              (snapshot_local),
      .divider             (divider_local),
      .sample_valid        (sample_valid),
      .samples             (samples),
      .capture_ready       (capture_ready[block]),
      .trigger_push        (trigger_push),
      .trigger_tag         (trigger_tag),
      .offset              (offset_proc),
      .unsynchronized      (unsynchronized_proc),
      .held                (snapshot_held[block]),
      .taken               (snapshot_taken[block]),
      .held_timestamp      (snapshot_timestamp[block]),
      .held_unsynchronized (snapshot_unsynchronized[block]),
      .read_sample         (snapshot_read_sample[block]),
      .read_channel        (snapshot_read_channel[block]),
      .read_code           (snapshot_read_code[block])
    );

    // Positions of the records handed to the merge, bytes 12 to 15
    localparam int X_BIT = RECORD_WORD_BITS - 2 - 8 * 12;

    histogram histograms (
      .proc_clk         (proc_clk),
      .proc_rst         (energy_rst),
      .count_enable     (count_local),
      .energy_shift     (shift_local),
      .energy_valid     (event_valid && event_ready),
      .energy           (event_side.energy),
      .position_valid   (count_record[block]),
      .position_x       (record_data[block][X_BIT -: 16]),
      .position_y       (record_data[block][X_BIT - 16 -: 16]),
      .request          (histogram_request[block]),
      .request_clear    (histogram_clear),
      .request_position (histogram_position),
      .request_bin      (histogram_bin),
      .acknowledge      (histogram_acknowledge[block]),
      .read_value       (histogram_value[block])
    );
  end

  // Registers outside the register file, decoded to their units
  logic        extension_request;
  logic [23:0] extension_address;
  logic        extension_write;
  logic [31:0] extension_wdata;
  logic        extension_done;
  logic [31:0] extension_rdata;
  logic [2:0]  extension_status;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       slave_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       slave_done;
  logic [3:0][31:0] slave_rdata;
  logic [3:0][2:0]  slave_status;

  // Snapshot frames and the mode registers
  logic [15:0]      frame_module_id;
  logic             snapshot_valid;
  logic [7:0]       snapshot_byte;
  logic             snapshot_last;
  logic             snapshot_ready;
  logic             snapshot_discarded;
  logic             snapshot_block;
  logic [1:0][31:0] snapshot_count;

  snapshot_source snapshots (
    .link_clk            (link_clk),
    .link_rst            (link_rst),
    .module_id           (frame_module_id),
    .held                (snapshot_held),
    .taken               (snapshot_taken),
    .held_timestamp      (snapshot_timestamp),
    .held_unsynchronized (snapshot_unsynchronized),
    .read_sample         (snapshot_read_sample),
    .read_channel        (snapshot_read_channel),
    .read_code           (snapshot_read_code),
    .snapshot_valid      (snapshot_valid),
    .snapshot_byte       (snapshot_byte),
    .snapshot_last       (snapshot_last),
    .snapshot_ready      (snapshot_ready),
    .snapshot_count      (snapshot_count)
  );

  mode_registers modes (
    .link_clk              (link_clk),
    .link_rst              (link_rst),
    .proc_clk              (proc_clk),
    .proc_rst              (proc_rst),
    .request               (slave_request[3]),
    .write                 (extension_write),
    .address               (extension_address),
    .wdata                 (extension_wdata),
    .done                  (slave_done[3]),
    .rdata                 (slave_rdata[3]),
    .status                (slave_status[3]),
    .snapshot_count        (snapshot_count),
    .snapshot_discarded    (snapshot_discarded),
    .snapshot_block        (snapshot_block),
    .snapshot_divider      (snapshot_divider),
    .histogram_enable      (histogram_enable),
    .histogram_shift       (histogram_shift),
    .histogram_request     (histogram_request),
    .histogram_clear       (histogram_clear),
    .histogram_position    (histogram_position),
    .histogram_bin         (histogram_bin),
    .histogram_acknowledge (histogram_acknowledge),
    .histogram_value       (histogram_value)
  );

  register_extension #(.PRESENT(4'b1111)) extension (
    .link_clk      (link_clk),
    .link_rst      (link_rst),
    .request       (extension_request),
    .address       (extension_address),
    .done          (extension_done),
    .rdata         (extension_rdata),
    .status        (extension_status),
    .slave_request (slave_request),
    .slave_done    (slave_done),
    .slave_rdata   (slave_rdata),
    .slave_status  (slave_status)
  );

  // Sync and clock monitor registers
  sync_registers sync_slave (
    .link_clk              (link_clk),
    .link_rst              (link_rst),
    .request               (slave_request[0]),
    .write                 (extension_write),
    .address               (extension_address),
    .wdata                 (extension_wdata),
    .done                  (slave_done[0]),
    .rdata                 (slave_rdata[0]),
    .status                (slave_status[0]),
    .reference_present     (reference_present),
    .reference_losses_gray (reference_losses_gray),
    .ref_clk               (ref_clk),
    .ref_rst               (ref_rst),
    .command_valid         (sync_command_valid),
    .command_ready         (sync_command_ready),
    .command_resync        (sync_command_resync),
    .command_period        (sync_command_period),
    .command_offset        (sync_command_offset),
    .command_marker_time   (sync_command_marker_time),
    .marker_number         (marker_number),
    .marker_time           (marker_time),
    .sync_status           (sync_status),
    .sync_errors           (sync_errors),
    .resync_toggle         (resync_toggle)
  );

  monitor_registers monitor_slave (
    .link_clk   (link_clk),
    .link_rst   (link_rst),
    .request    (slave_request[1]),
    .write      (extension_write),
    .address    (extension_address),
    .done       (slave_done[1]),
    .rdata      (slave_rdata[1]),
    .status     (slave_status[1]),
    .osc_clk    (osc_clk),
    .osc_rst    (osc_rst),
    .present    (clock_present),
    .edge_count (clock_count),
    .losses     (clock_losses)
  );

  // Merge, frames, MAC and registers
  link_engine #(
    .OUTBOUND_BUFFER_LOG2 (OUTBOUND_BUFFER_LOG2),
    .RING_FRAME_LIMIT     (RING_FRAME_LIMIT),
    .RECORD_RING_WORDS    (RECORD_RING_WORDS),
    .SNAPSHOT_RING_WORDS  (SNAPSHOT_RING_WORDS)
  ) link (
    .proc_clk          (proc_clk),
    .proc_rst          (proc_rst),
    .link_clk          (link_clk),
    .link_rst          (link_rst),
    .rx_clk            (rx_clk),
    .rx_rst            (rx_rst),
    .ref_clk           (ref_clk),
    .ref_rst           (ref_rst),
    .chain_rst         (chain_rst),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .record_time       (record_time),
    .watermark         (watermark),
    .count_drop_output (),
    .count_trigger     (count_trigger),
    .count_pileup      (count_pileup),
    .count_record      (count_record),
    .count_drop_coarse (count_drop_coarse),
    .count_drop_queue  (count_drop_queue),
    .count_drop_fine   (count_drop_fine),
    .count_drop_reset  (count_drop_reset),
    .block_config      (block_config),
    .control           (control),
    .layer_shifts      (layer_shifts),
    .capture_latency   (capture_latency),
    .capture_train     (capture_train),
    .active_set        (active_set),
    .config_valid      (),
    .set_in_use        (set_in_use),
    .weight_write      (weight_write),
    .weight_address    (weight_address),
    .weight_data       (weight_data),
    .map_write         (map_write),
    .map_address       (map_address),
    .map_data          (map_data),
    .main_locked       (main_locked),
    .link_locked       (link_locked),
    .adc_aligned       (capture_ready),
    .unsynchronized    (unsynchronized),
    .capture_status    (capture_status),
    .extension_request (extension_request),
    .extension_write   (extension_write),
    .extension_address (extension_address),
    .extension_wdata   (extension_wdata),
    .extension_done    (extension_done),
    .extension_rdata   (extension_rdata),
    .extension_status  (extension_status),
    .frame_module_id   (frame_module_id),
    .ring_register_request (slave_request[2]),
    .ring_register_done    (slave_done[2]),
    .ring_register_rdata   (slave_rdata[2]),
    .ring_register_status  (slave_status[2]),
    .snapshot_valid    (snapshot_valid),
    .snapshot_byte     (snapshot_byte),
    .snapshot_last     (snapshot_last),
    .snapshot_ready    (snapshot_ready),
    .snapshot_discarded (snapshot_discarded),
    .snapshot_block    (snapshot_block),
    .sdram_cke         (sdram_cke_next),
    .sdram_cs_n        (sdram_cs_n_next),
    .sdram_ras_n       (sdram_ras_n_next),
    .sdram_cas_n       (sdram_cas_n_next),
    .sdram_we_n        (sdram_we_n_next),
    .sdram_ba          (sdram_ba_next),
    .sdram_a           (sdram_a_next),
    .sdram_dqm         (sdram_dqm_next),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_drive    (sdram_dq_drive),
    .sdram_dq_in       (sdram_dq_in),
    .reference_present (reference_present),
    .txd               (txd),
    .tx_en             (tx_en),
    .tx_er             (tx_er),
    .rxd               (rxd),
    .rx_dv             (rx_dv),
    .rx_er             (rx_er)
  );

endmodule
