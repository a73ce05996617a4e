// Merge and Ethernet link
module link_engine
  import courante_pkg::*;
#(
  parameter int OUTBOUND_BUFFER_LOG2 = 12,
  parameter int RING_FRAME_LIMIT     = 'hFFFFFF,
  parameter int RECORD_RING_WORDS    = 'hC00000,
  parameter int SNAPSHOT_RING_WORDS  = 'h400000,
  parameter int SDRAM_INIT_CYCLES    = 20000
)
(
  input  logic                        proc_clk,
  input  logic                        proc_rst,
  input  logic                        link_clk,
  input  logic                        link_rst,
  input  logic                        rx_clk,
  input  logic                        rx_rst,
  input  logic                        ref_clk,
  input  logic                        ref_rst,
  input  logic [1:0]                  chain_rst,

  // Records and watermarks, proc_clk
  input  logic [1:0]                  record_valid,
  output logic [1:0]                  record_ready,
  input  logic [1:0][RECORD_WORD_BITS-1:0] record_data,
  input  logic [1:0][TIME_BITS-1:0]   record_time,
  input  logic [1:0][TAG_BITS-1:0]    watermark,
  output logic [1:0]                  count_drop_output,

  // Counter increments, proc_clk
  input  logic [1:0]                  count_trigger,
  input  logic [1:0][1:0]             count_pileup,
  input  logic [1:0]                  count_record,
  input  logic [1:0]                  count_drop_coarse,
  input  logic [1:0]                  count_drop_queue,
  input  logic [1:0]                  count_drop_fine,
  input  logic [1:0]                  count_drop_reset,

  // Settings, proc_clk
  output block_config_t [1:0]         block_config,
  output logic [2:0]                  control,
  output layer_shifts_t [1:0][1:0]    layer_shifts,
  output logic [1:0][15:0]            capture_latency,
  output logic [1:0]                  capture_train,
  output logic [1:0]                  active_set,
  output logic                        config_valid,
  input  logic [1:0][1:0]             set_in_use,

  // Memory writes, link_clk
  output logic [1:0]                  weight_write,
  output logic [1:0][16:0]            weight_address,
  output logic [1:0][31:0]            weight_data,
  output logic [1:0]                  map_write,
  output logic [1:0][9:0]             map_address,
  output logic [1:0][15:0]            map_data,

  // Status, asynchronous
  input  logic                        main_locked,
  input  logic                        link_locked,
  input  logic [1:0]                  adc_aligned,
  input  logic                        unsynchronized,
  input  logic [1:0][31:0]            capture_status,

  // Registers served outside the link engine, link_clk
  output logic                        extension_request,
  output logic                        extension_write,
  output logic [23:0]                 extension_address,
  output logic [31:0]                 extension_wdata,
  input  logic                        extension_done,
  input  logic [31:0]                 extension_rdata,
  input  logic [2:0]                  extension_status,
  output logic [15:0]                 frame_module_id,

  // Ring registers, a slave of the extension decoder, link_clk
  input  logic                        ring_register_request,
  output logic                        ring_register_done,
  output logic [31:0]                 ring_register_rdata,
  output logic [2:0]                  ring_register_status,

  // Snapshot frames, link_clk
  input  logic                        snapshot_valid,
  input  logic [7:0]                  snapshot_byte,
  input  logic                        snapshot_last,
  output logic                        snapshot_ready,
  output logic                        snapshot_discarded,
  output logic                        snapshot_block,

  // SDRAM command, address and data towards the I/O cells, ref_clk
  output logic                        sdram_cke,
  output logic                        sdram_cs_n,
  output logic                        sdram_ras_n,
  output logic                        sdram_cas_n,
  output logic                        sdram_we_n,
  output logic [1:0]                  sdram_ba,
  output logic [12:0]                 sdram_a,
  output logic [3:0]                  sdram_dqm,
  output logic [31:0]                 sdram_dq_out,
  output logic                        sdram_dq_drive,
  input  logic [31:0]                 sdram_dq_in,

  // Status, asynchronous
  input  logic                        reference_present,

  // RGMII cells
  output logic [7:0]                  txd,
  output logic                        tx_en,
  output logic                        tx_er,
  input  logic [7:0]                  rxd,
  input  logic                        rx_dv,
  input  logic                        rx_er
);

  // Merge into the outbound FIFO
  logic                   merged_valid;
  logic                   merged_ready;
  logic                   merged_open;
  logic [RECORD_WORD_BITS-1:0] merged_data;
  logic                   buffer_full;
  logic                   buffer_full_seen;
  logic                   stage_valid;
  logic [RECORD_WORD_BITS-1:0] stage_data;
  logic                   stage_write;
  logic                   room;
  logic                   wrote;

  sync_bit buffer_full_sync (
    .clk (proc_clk),
    .in  (buffer_full),
    .out (buffer_full_seen)
  );

  merge merger (
    .proc_clk          (proc_clk),
    .proc_rst          (proc_rst),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .record_time       (record_time),
    .watermark         (watermark),
    .out_valid         (merged_valid),
    .out_ready         (merged_ready),
    .out_open          (merged_open),
    .outbound_full     (buffer_full_seen && !room),
    .out_data          (merged_data),
    .count_drop_output (count_drop_output)
  );

  logic                   outbound_valid;
  logic                   outbound_ready;
  logic [RECORD_WORD_BITS-1:0] outbound_data;

  // Two FIFOs of half a record word each, written and read together, so
  // that a write enable drives half as many RAM cells. A record is written
  // from a stage register, and only when both FIFOs had room in the last
  // cycle and nothing was written then, so no logic waits on their full
  // flags. The upper half takes the odd bit of the word.
  localparam int HALF = RECORD_WORD_BITS / 2;

  logic [1:0]             half_write_ready;
  logic [1:0]             half_write_open;
  logic [1:0]             half_read_valid;
  logic                   stage_drop;

  // Refuse records while the FIFOs are closed, so that the merge drops and
  // counts them, and discard a record that the close caught in the stage.
  // That record is past the merge's drop decision, so the accounting counts
  // it from stage_drop. Both terms come from registers alone.
  assign merged_ready = merged_open && (!stage_valid || stage_write);
  assign stage_write  = stage_valid && room && !wrote;
  assign stage_drop   = stage_valid && !merged_open;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      stage_valid <= 1'b0;
      room        <= 1'b0;
      wrote       <= 1'b0;
      merged_open <= 1'b0;
    end else begin
      if (merged_valid && merged_ready)
        stage_valid <= 1'b1;
      else if (stage_write || stage_drop)
        stage_valid <= 1'b0;
      room        <= &half_write_ready;
      wrote       <= stage_write;
      merged_open <= &half_write_open;
    end

  always_ff @(posedge proc_clk)
    if (merged_valid && merged_ready)
      stage_data <= merged_data;

  for (genvar h = 0; h < 2; h++) begin : outbound
    localparam int WIDTH = h == 0 ? HALF : RECORD_WORD_BITS - HALF;

    cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4), .EBR(1'b1)) half (
      .write_clk   (proc_clk),
      .write_rst   (proc_rst),
      .write_valid (stage_write),
      .write_ready (half_write_ready[h]),
      .write_data  (stage_data[HALF*h +: WIDTH]),
      .write_open  (half_write_open[h]),
      .read_clk    (link_clk),
      .read_rst    (link_rst),
      .read_valid  (half_read_valid[h]),
      .read_ready  (outbound_ready && &half_read_valid),
      .read_data   (outbound_data[HALF*h +: WIDTH]),
      .read_open   ()
    );
  end

  assign outbound_valid = &half_read_valid;

  // Accounting of every record from the energy stage to the wire. The block
  // flag is bit 0 of record byte 11, and the record fills the top of the
  // 64-byte field under the kind bit.
  localparam int BLOCK_BIT = CAL_RECORD_BITS - 8 * 12;

  // Register each FIFO read with its block bit, which comes straight from
  // the EBR read register. Both are cleared at power-up only, like the
  // accounting.
  logic fifo_taken       = 1'b0;
  logic fifo_taken_block = 1'b0;

  always_ff @(posedge link_clk) begin
    fifo_taken       <= outbound_valid && outbound_ready;
    fifo_taken_block <= outbound_data[BLOCK_BIT];
  end

  logic [1:0][6:0][9:0] count_amount;
  logic [1:0][7:0]      records_add;
  logic [1:0][31:0]     output_add;
  logic                 record_frame_sent;
  logic [1:0][7:0]      records_sent;
  logic                 drop_add_valid;
  logic [1:0][31:0]     drop_add;

  link_accounting accounting (
    .proc_clk           (proc_clk),
    .proc_rst           (proc_rst),
    .chain_rst          (chain_rst),
    .link_clk           (link_clk),
    .link_rst           (link_rst),
    .count_trigger      (count_trigger),
    .count_pileup       (count_pileup),
    .count_record       (count_record),
    .count_drop_coarse  (count_drop_coarse),
    .count_drop_queue   (count_drop_queue),
    .count_drop_fine    (count_drop_fine),
    .count_drop_reset   (count_drop_reset),
    .merge_drop         (count_drop_output),
    .stage_write        (stage_write),
    .stage_drop         (stage_drop),
    .stage_taken        (&half_write_ready),
    .stage_block        (stage_data[BLOCK_BIT]),
    .fifo_write_open    (|half_write_open),
    .fifo_taken         (fifo_taken),
    .fifo_taken_block   (fifo_taken_block),
    .records_sent_valid (record_frame_sent),
    .records_sent       (records_sent),
    .drop_add_valid     (drop_add_valid),
    .drop_add           (drop_add),
    .count_amount       (count_amount),
    .records_add        (records_add),
    .output_add         (output_add)
  );

  // Frames
  logic [47:0] dest_mac;
  logic [47:0] source_mac;
  logic [15:0] flush_time;
  logic [15:0] module_id;
  logic        frame_valid;
  logic [7:0]  frame_byte;
  logic        frame_last;
  logic        frame_ready;

  frame_assembler #(.BUFFER_LOG2(OUTBOUND_BUFFER_LOG2)) assembler (
    .link_clk     (link_clk),
    .link_rst     (link_rst),
    .flush_time   (flush_time),
    .module_id    (module_id),
    .record_valid (outbound_valid),
    .record_ready (outbound_ready),
    .record_data  (outbound_data),
    .frame_valid  (frame_valid),
    .frame_byte   (frame_byte),
    .frame_last   (frame_last),
    .frame_ready  (frame_ready),
    .buffer_full  (buffer_full)
  );

  assign frame_module_id = module_id;

  // Register requests and responses
  logic        request_valid;
  logic [7:0]  request_byte;
  logic        request_last;
  logic        request_ready;
  logic [47:0] request_source;
  logic        response_valid;
  logic [7:0]  response_byte;
  logic        response_last;
  logic        response_ready;
  logic [47:0] response_destination;
  logic        pause_load;
  logic [15:0] pause_quanta;
  logic [2:0][7:0] rx_counts;

  mac_rx receiver (
    .rx_clk         (rx_clk),
    .rx_rst         (rx_rst),
    .rxd            (rxd),
    .rx_dv          (rx_dv),
    .rx_er          (rx_er),
    .link_clk       (link_clk),
    .link_rst       (link_rst),
    .request_valid  (request_valid),
    .request_byte   (request_byte),
    .request_last   (request_last),
    .request_ready  (request_ready),
    .request_source (request_source),
    .pause_load     (pause_load),
    .pause_quanta   (pause_quanta),
    .rx_counts      (rx_counts)
  );

  logic        bus_request;
  logic        bus_write;
  logic [23:0] bus_address;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic [2:0]  bus_status;
  logic        commit_request;
  logic [1:0]  commit_mask;
  logic [1:0]  commit_sets;
  logic        commit_done;
  logic [2:0]  commit_status;
  logic [1:0]  active_sets;

  register_engine engine (
    .link_clk             (link_clk),
    .link_rst             (link_rst),
    .module_id            (module_id),
    .request_valid        (request_valid),
    .request_byte         (request_byte),
    .request_last         (request_last),
    .request_ready        (request_ready),
    .request_source       (request_source),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_wdata            (bus_wdata),
    .bus_done             (bus_done),
    .bus_rdata            (bus_rdata),
    .bus_status           (bus_status),
    .commit_request       (commit_request),
    .commit_mask          (commit_mask),
    .commit_sets          (commit_sets),
    .commit_done          (commit_done),
    .commit_status        (commit_status),
    .active_sets          (active_sets),
    .response_valid       (response_valid),
    .response_byte        (response_byte),
    .response_last        (response_last),
    .response_ready       (response_ready),
    .response_destination (response_destination)
  );

  // Transmit
  logic        payload_valid;
  logic [7:0]  payload_byte;
  logic        payload_last;
  logic        payload_ready;
  logic [47:0] payload_destination;
  logic        start_open;
  logic        frame_start;
  logic        frame_sent;
  logic        link_paused;

  // Outbound stage: straight to the MAC, or through the record ring while
  // the link is paused or the ring holds frames. Snapshots always go
  // through their own ring.
  logic        record_offer_out;
  logic        record_valid_out;
  logic [7:0]  record_byte_out;
  logic        record_last_out;
  logic        record_ready_out;
  logic        record_start;
  logic        snapshot_out_offer;
  logic        snapshot_out_valid;
  logic [7:0]  snapshot_out_byte;
  logic        snapshot_out_last;
  logic        snapshot_out_ready;
  logic        snapshot_out_start;
  logic        snapshot_frame_sent;
  logic [23:0] ring_frames;
  logic        ring_holds_frames;
  logic        sdram_ready_seen;

  // The register file takes the SDRAM ready level from the ring's own
  // synchronizer, so that the level crosses into link_clk exactly once
  sdram_ring #(
    .RECORD_RING_WORDS   (RECORD_RING_WORDS),
    .SNAPSHOT_RING_WORDS (SNAPSHOT_RING_WORDS),
    .INIT_CYCLES         (SDRAM_INIT_CYCLES)
  ) ring (
    .link_clk           (link_clk),
    .link_rst           (link_rst),
    .ref_clk            (ref_clk),
    .ref_rst            (ref_rst),
    .frame_valid        (frame_valid),
    .frame_byte         (frame_byte),
    .frame_last         (frame_last),
    .frame_ready        (frame_ready),
    .snapshot_valid     (snapshot_valid),
    .snapshot_byte      (snapshot_byte),
    .snapshot_last      (snapshot_last),
    .snapshot_ready     (snapshot_ready),
    .paused             (link_paused),
    .ring_frame_limit   (24'(RING_FRAME_LIMIT)),
    .record_offer       (record_offer_out),
    .record_valid       (record_valid_out),
    .record_byte        (record_byte_out),
    .record_last        (record_last_out),
    .record_ready       (record_ready_out),
    .record_start       (record_start),
    .snapshot_out_offer (snapshot_out_offer),
    .snapshot_out_valid (snapshot_out_valid),
    .snapshot_out_byte  (snapshot_out_byte),
    .snapshot_out_last  (snapshot_out_last),
    .snapshot_out_ready (snapshot_out_ready),
    .snapshot_out_start (snapshot_out_start),
    .record_frame_sent  (record_frame_sent),
    .records_sent       (records_sent),
    .drop_add_valid     (drop_add_valid),
    .drop_add           (drop_add),
    .snapshot_discarded (snapshot_discarded),
    .snapshot_block     (snapshot_block),
    .ring_frames        (ring_frames),
    .ring_holds_frames  (ring_holds_frames),
    .sdram_ready        (),
    .sdram_ready_seen   (sdram_ready_seen),
    .sdram_cke          (sdram_cke),
    .sdram_cs_n         (sdram_cs_n),
    .sdram_ras_n        (sdram_ras_n),
    .sdram_cas_n        (sdram_cas_n),
    .sdram_we_n         (sdram_we_n),
    .sdram_ba           (sdram_ba),
    .sdram_a            (sdram_a),
    .sdram_dqm          (sdram_dqm),
    .sdram_dq_out       (sdram_dq_out),
    .sdram_dq_drive     (sdram_dq_drive),
    .sdram_dq_in        (sdram_dq_in)
  );

  link_arbiter arbiter (
    .link_clk             (link_clk),
    .link_rst             (link_rst),
    .dest_mac             (dest_mac),
    .record_offer         (record_offer_out),
    .record_valid         (record_valid_out),
    .record_byte          (record_byte_out),
    .record_last          (record_last_out),
    .record_ready         (record_ready_out),
    .response_valid       (response_valid),
    .response_byte        (response_byte),
    .response_last        (response_last),
    .response_ready       (response_ready),
    .response_destination (response_destination),
    .snapshot_offer       (snapshot_out_offer),
    .snapshot_valid       (snapshot_out_valid),
    .snapshot_byte        (snapshot_out_byte),
    .snapshot_last        (snapshot_out_last),
    .snapshot_ready       (snapshot_out_ready),
    .payload_valid        (payload_valid),
    .payload_byte         (payload_byte),
    .payload_last         (payload_last),
    .payload_ready        (payload_ready),
    .payload_destination  (payload_destination),
    .start_open           (start_open),
    .frame_start          (frame_start),
    .frame_sent           (frame_sent),
    .record_start         (record_start),
    .snapshot_start       (snapshot_out_start),
    .record_frame_sent    (record_frame_sent),
    .snapshot_frame_sent  (snapshot_frame_sent)
  );

  mac_tx transmitter (
    .link_clk            (link_clk),
    .link_rst            (link_rst),
    .source_mac          (source_mac),
    .payload_valid       (payload_valid),
    .payload_byte        (payload_byte),
    .payload_last        (payload_last),
    .payload_ready       (payload_ready),
    .payload_destination (payload_destination),
    .start_open          (start_open),
    .frame_start         (frame_start),
    .pause_load          (pause_load),
    .pause_quanta        (pause_quanta),
    .paused              (link_paused),
    .frame_sent          (frame_sent),
    .txd                 (txd),
    .tx_en               (tx_en),
    .tx_er               (tx_er)
  );

  // RING_FRAMES, RING_PEAK and SNAPSHOT_FRAMES
  ring_registers ring_status (
    .link_clk      (link_clk),
    .link_rst      (link_rst),
    .request       (ring_register_request),
    .write         (extension_write),
    .address       (extension_address),
    .done          (ring_register_done),
    .rdata         (ring_register_rdata),
    .status        (ring_register_status),
    .ring_frames   (ring_frames),
    .snapshot_sent (snapshot_frame_sent)
  );

  // Registers
  register_file registers (
    .link_clk          (link_clk),
    .link_rst          (link_rst),
    .proc_clk          (proc_clk),
    .proc_rst          (proc_rst),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_rdata         (bus_rdata),
    .bus_status        (bus_status),
    .commit_request    (commit_request),
    .commit_mask       (commit_mask),
    .commit_sets       (commit_sets),
    .commit_done       (commit_done),
    .commit_status     (commit_status),
    .active_sets       (active_sets),
    .dest_mac          (dest_mac),
    .source_mac        (source_mac),
    .flush_time        (flush_time),
    .module_id         (module_id),
    .record_frame_sent (record_frame_sent),
    .rx_counts         (rx_counts),
    .link_paused       (link_paused),
    .main_locked       (main_locked),
    .link_locked       (link_locked),
    .adc_aligned       (adc_aligned),
    .unsynchronized    (unsynchronized),
    .capture_status    (capture_status),
    .weight_write      (weight_write),
    .weight_address    (weight_address),
    .weight_data       (weight_data),
    .map_write         (map_write),
    .map_address       (map_address),
    .map_data          (map_data),
    .block_config      (block_config),
    .control           (control),
    .layer_shifts      (layer_shifts),
    .capture_latency   (capture_latency),
    .capture_train     (capture_train),
    .active_set        (active_set),
    .config_valid      (config_valid),
    .set_in_use        (set_in_use),
    .count_amount      (count_amount),
    .records_add       (records_add),
    .output_add        (output_add),
    .extension_request (extension_request),
    .extension_write   (extension_write),
    .extension_address (extension_address),
    .extension_wdata   (extension_wdata),
    .extension_done    (extension_done),
    .extension_rdata   (extension_rdata),
    .extension_status  (extension_status),
    .reference_present (reference_present),
    .sdram_ready       (sdram_ready_seen),
    .ring_holds_frames (ring_holds_frames)
  );

endmodule
