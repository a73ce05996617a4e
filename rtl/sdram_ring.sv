// Record and snapshot rings in the SDRAM
module sdram_ring #(
  parameter int RECORD_RING_WORDS   = 'hC00000,
  parameter int SNAPSHOT_RING_WORDS = 'h400000,
  parameter int INIT_CYCLES         = 20000
) (
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic             ref_clk,
  input  logic             ref_rst,

  // Record and snapshot frames, payload byte 0 first
  input  logic             frame_valid,
  input  logic [7:0]       frame_byte,
  input  logic             frame_last,
  output logic             frame_ready,
  input  logic             snapshot_valid,
  input  logic [7:0]       snapshot_byte,
  input  logic             snapshot_last,
  output logic             snapshot_ready,

  input  logic             paused,
  input  logic [23:0]      ring_frame_limit,

  // Towards the arbiter
  output logic             record_offer,
  output logic             record_valid,
  output logic [7:0]       record_byte,
  output logic             record_last,
  input  logic             record_ready,
  input  logic             record_start,
  output logic             snapshot_out_offer,
  output logic             snapshot_out_valid,
  output logic [7:0]       snapshot_out_byte,
  output logic             snapshot_out_last,
  input  logic             snapshot_out_ready,
  input  logic             snapshot_out_start,
  input  logic             record_frame_sent,

  // Counts and status, link_clk
  output logic [1:0][7:0]  records_sent,
  output logic             drop_add_valid,
  output logic [1:0][31:0] drop_add,
  output logic             snapshot_discarded,
  output logic             snapshot_block,
  output logic [23:0]      ring_frames,
  output logic             ring_holds_frames,

  // SDRAM ready, in ref_clk and as seen in link_clk
  output logic             sdram_ready,
  output logic             sdram_ready_seen,

  // Towards the SDRAM I/O cells, ref_clk
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  output logic [31:0]      sdram_dq_out,
  output logic             sdram_dq_drive,
  input  logic [31:0]      sdram_dq_in
);

  // The record ring takes the first 48 MB and the snapshot ring the 16 MB
  // behind it
  localparam int RECORD_RING_BASE   = 0;
  localparam int SNAPSHOT_RING_BASE = RECORD_RING_WORDS;

  // Command FIFO, link_clk to ref_clk
  logic        command_valid;
  logic        command_ready;
  logic [33:0] command_data;
  logic        command_open;
  logic        command_read_valid;
  logic        command_read_ready;
  logic [33:0] command_read_data;
  logic        command_read_open;

  cdc_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) command_fifo (
    .write_clk   (link_clk),
    .write_rst   (link_rst),
    .write_valid (command_valid),
    .write_ready (command_ready),
    .write_data  (command_data),
    .write_open  (command_open),
    .read_clk    (ref_clk),
    .read_rst    (ref_rst),
    .read_valid  (command_read_valid),
    .read_ready  (command_read_ready),
    .read_data   (command_read_data),
    .read_open   (command_read_open)
  );

  // Completed reads, ref_clk to link_clk
  logic        done_write_valid;
  logic        done_write_ready;
  logic [33:0] done_write_data;
  logic        done_valid;
  logic        done_ready;
  logic [33:0] done_data;
  logic        done_open;

  cdc_fifo #(.WIDTH(34), .DEPTH_LOG2(2)) done_fifo (
    .write_clk   (ref_clk),
    .write_rst   (ref_rst),
    .write_valid (done_write_valid),
    .write_ready (done_write_ready),
    .write_data  (done_write_data),
    .write_open  (),
    .read_clk    (link_clk),
    .read_rst    (link_rst),
    .read_valid  (done_valid),
    .read_ready  (done_ready),
    .read_data   (done_data),
    .read_open   (done_open)
  );

  // Read slots: two for the record ring, one for the snapshot ring
  logic        record_slot_write;
  logic        snapshot_slot_write;
  logic [9:0]  slot_address;
  logic [31:0] slot_data;
  logic [9:0]  record_slot_address;
  logic [31:0] record_slot_data;
  logic [8:0]  snapshot_slot_address;
  logic [31:0] snapshot_slot_data;

  ring_slots #(.ADDRESS_BITS(10)) record_slots (
    .write_clk     (ref_clk),
    .write_enable  (record_slot_write),
    .write_address (slot_address),
    .write_data    (slot_data),
    .read_clk      (link_clk),
    .read_address  (record_slot_address),
    .read_data     (record_slot_data)
  );

  ring_slots #(.ADDRESS_BITS(9)) snapshot_slots (
    .write_clk     (ref_clk),
    .write_enable  (snapshot_slot_write),
    .write_address (slot_address[8:0]),
    .write_data    (slot_data),
    .read_clk      (link_clk),
    .read_address  (snapshot_slot_address),
    .read_data     (snapshot_slot_data)
  );

  // Link side
  outbound_ring #(
    .RECORD_RING_BASE    (RECORD_RING_BASE),
    .RECORD_RING_WORDS   (RECORD_RING_WORDS),
    .SNAPSHOT_RING_BASE  (SNAPSHOT_RING_BASE),
    .SNAPSHOT_RING_WORDS (SNAPSHOT_RING_WORDS)
  ) outbound (
    .link_clk              (link_clk),
    .link_rst              (link_rst),
    .frame_valid           (frame_valid),
    .frame_byte            (frame_byte),
    .frame_last            (frame_last),
    .frame_ready           (frame_ready),
    .snapshot_valid        (snapshot_valid),
    .snapshot_byte         (snapshot_byte),
    .snapshot_last         (snapshot_last),
    .snapshot_ready        (snapshot_ready),
    .paused                (paused),
    .ring_frame_limit      (ring_frame_limit),
    .record_offer          (record_offer),
    .record_valid          (record_valid),
    .record_byte           (record_byte),
    .record_last           (record_last),
    .record_ready          (record_ready),
    .record_start          (record_start),
    .snapshot_out_offer    (snapshot_out_offer),
    .snapshot_out_valid    (snapshot_out_valid),
    .snapshot_out_byte     (snapshot_out_byte),
    .snapshot_out_last     (snapshot_out_last),
    .snapshot_out_ready    (snapshot_out_ready),
    .snapshot_out_start    (snapshot_out_start),
    .record_frame_sent     (record_frame_sent),
    .records_sent          (records_sent),
    .drop_add_valid        (drop_add_valid),
    .drop_add              (drop_add),
    .snapshot_discarded    (snapshot_discarded),
    .snapshot_block        (snapshot_block),
    .ring_frames           (ring_frames),
    .ring_holds_frames     (ring_holds_frames),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_data          (command_data),
    .command_open          (command_open),
    .done_valid            (done_valid),
    .done_ready            (done_ready),
    .done_data             (done_data),
    .done_open             (done_open),
    .sdram_ready           (sdram_ready),
    .sdram_ready_seen      (sdram_ready_seen),
    .record_slot_address   (record_slot_address),
    .record_slot_data      (record_slot_data),
    .snapshot_slot_address (snapshot_slot_address),
    .snapshot_slot_data    (snapshot_slot_data)
  );

  // ref_clk side: commands in order, then the controller
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [23:0] request_address;
  logic [31:0] request_wdata;
  logic        read_valid;
  logic [31:0] read_data;

  sdram_ring_port #(
    .RECORD_RING_BASE    (RECORD_RING_BASE),
    .RECORD_RING_WORDS   (RECORD_RING_WORDS),
    .SNAPSHOT_RING_BASE  (SNAPSHOT_RING_BASE),
    .SNAPSHOT_RING_WORDS (SNAPSHOT_RING_WORDS)
  ) port (
    .ref_clk             (ref_clk),
    .ref_rst             (ref_rst),
    .command_valid       (command_read_valid),
    .command_ready       (command_read_ready),
    .command_data        (command_read_data),
    .command_open        (command_read_open),
    .done_valid          (done_write_valid),
    .done_ready          (done_write_ready),
    .done_data           (done_write_data),
    .record_slot_write   (record_slot_write),
    .snapshot_slot_write (snapshot_slot_write),
    .slot_address        (slot_address),
    .slot_data           (slot_data),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .sdram_ready         (sdram_ready)
  );

  sdram_controller #(.INIT_CYCLES(INIT_CYCLES)) controller (
    .ref_clk         (ref_clk),
    .ref_rst         (ref_rst),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .ready           (sdram_ready),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .dq_out          (sdram_dq_out),
    .dq_drive        (sdram_dq_drive),
    .dq_in           (sdram_dq_in)
  );

endmodule
