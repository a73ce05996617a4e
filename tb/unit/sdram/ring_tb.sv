// Record and snapshot ring bench
`timescale 1ps / 1ps
module ring_tb;

  localparam int INIT_CYCLES = 300;

  // Clocks. ref_clk stops while the reference is lost, and the SDRAM clock
  // follows it 5 ns late as SDRAM_PHASE_STEPS = 20 sets it.
  logic link_clk  = 1'b0;
  logic ref_clk   = 1'b0;
  logic sdram_clk = 1'b0;
  logic link_rst  = 1'b1;
  logic ref_rst   = 1'b1;
  bit   ref_running = 1'b1;

  initial
    forever #4000.2 link_clk = !link_clk;

  initial
    forever begin
      if (ref_running)
        #5000 ref_clk = !ref_clk;
      else begin
        ref_clk = 1'b0;
        wait (ref_running);
      end
    end

  // Make the delay of half a period as the inverted clock
  always @(ref_clk)
    sdram_clk <= !ref_clk;

  // Checks by name
  int passed = 0;
  int failed = 0;
  int fault  = 0;

  task automatic check(input string name, input bit ok, input string message);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 30)
        $display("FAIL: %s: %s", name, message);
    end
  endtask

  // Units under test
  logic            frame_valid = 1'b0;
  logic [7:0]      frame_byte  = '0;
  logic            frame_last  = 1'b0;
  logic            frame_ready;
  logic            snapshot_valid = 1'b0;
  logic [7:0]      snapshot_byte  = '0;
  logic            snapshot_last  = 1'b0;
  logic            snapshot_ready;
  logic            paused;
  logic [23:0]     ring_frame_limit = 24'hFFFFFF;

  logic            record_offer;
  logic            record_valid;
  logic [7:0]      record_byte;
  logic            record_last;
  logic            record_ready;
  logic            record_start;
  logic            snapshot_out_offer;
  logic            snapshot_out_valid;
  logic [7:0]      snapshot_out_byte;
  logic            snapshot_out_last;
  logic            snapshot_out_ready;
  logic            snapshot_out_start;

  logic            record_frame_sent;
  logic            snapshot_frame_sent;
  logic [1:0][7:0] records_sent;
  logic            drop_add_valid;
  logic [1:0][31:0] drop_add;
  logic            snapshot_discarded;
  logic            snapshot_block;
  logic [23:0]     ring_frames;
  logic            ring_holds_frames;
  logic            sdram_ready;

  logic            cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]      ba;
  logic [12:0]     a;
  logic [3:0]      dqm;
  logic [31:0]     dq_out;
  logic            dq_drive;
  logic [31:0]     dq_in;

  logic            sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]      sdram_ba;
  logic [12:0]     sdram_a;
  wire  [31:0]     sdram_dq;
  logic [3:0]      sdram_dqm;

  sdram_ring #(
    .RECORD_RING_WORDS   ('h10000),
    .SNAPSHOT_RING_WORDS ('h1000),
    .INIT_CYCLES         (INIT_CYCLES)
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
    .paused             (paused),
    .ring_frame_limit   (ring_frame_limit),
    .record_offer       (record_offer),
    .record_valid       (record_valid),
    .record_byte        (record_byte),
    .record_last        (record_last),
    .record_ready       (record_ready),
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
    .sdram_ready        (sdram_ready),
    .sdram_cke          (cke),
    .sdram_cs_n         (cs_n),
    .sdram_ras_n        (ras_n),
    .sdram_cas_n        (cas_n),
    .sdram_we_n         (we_n),
    .sdram_ba           (ba),
    .sdram_a            (a),
    .sdram_dqm          (dqm),
    .sdram_dq_out       (dq_out),
    .sdram_dq_drive     (dq_drive),
    .sdram_dq_in        (dq_in)
  );

  sdram_io cells (
    .ref_clk     (ref_clk),
    .sdram_clk   (sdram_clk),
    .cke         (cke),
    .cs_n        (cs_n),
    .ras_n       (ras_n),
    .cas_n       (cas_n),
    .we_n        (we_n),
    .ba          (ba),
    .a           (a),
    .dqm         (dqm),
    .dq_out      (dq_out),
    .dq_drive    (dq_drive),
    .dq_in       (dq_in),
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

  sdram_model #(.T_INIT(INIT_CYCLES * 10.0 - 100.0), .STORE_BITS(17)) part (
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

  // Arbiter and MAC, with a response source
  logic        response_valid = 1'b0;
  logic [7:0]  response_byte  = '0;
  logic        response_last  = 1'b0;
  logic        response_ready;
  logic        payload_valid;
  logic [7:0]  payload_byte;
  logic        payload_last;
  logic        payload_ready;
  logic [47:0] payload_destination;
  logic        start_open;
  logic        frame_start;
  logic        frame_sent;
  logic        pause_load   = 1'b0;
  logic [15:0] pause_quanta = '0;
  logic [7:0]  txd;
  logic        tx_en, tx_er;

  link_arbiter arbiter (
    .link_clk             (link_clk),
    .link_rst             (link_rst),
    .dest_mac             (48'hFFFF_FFFF_FFFF),
    .record_offer         (record_offer),
    .record_valid         (record_valid),
    .record_byte          (record_byte),
    .record_last          (record_last),
    .record_ready         (record_ready),
    .response_valid       (response_valid),
    .response_byte        (response_byte),
    .response_last        (response_last),
    .response_ready       (response_ready),
    .response_destination (48'h0200_0000_00FE),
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
    .record_start         (record_start),
    .snapshot_start       (snapshot_out_start),
    .frame_sent           (frame_sent),
    .record_frame_sent    (record_frame_sent),
    .snapshot_frame_sent  (snapshot_frame_sent)
  );

  mac_tx transmitter (
    .link_clk            (link_clk),
    .link_rst            (link_rst),
    .source_mac          (48'h0200_0000_0001),
    .payload_valid       (payload_valid),
    .payload_byte        (payload_byte),
    .payload_last        (payload_last),
    .payload_ready       (payload_ready),
    .payload_destination (payload_destination),
    .start_open          (start_open),
    .frame_start         (frame_start),
    .pause_load          (pause_load),
    .pause_quanta        (pause_quanta),
    .paused              (paused),
    .frame_sent          (frame_sent),
    .txd                 (txd),
    .tx_en               (tx_en),
    .tx_er               (tx_er)
  );

  `include "ring_tb_traffic.svh"
  `include "ring_tb_cases.svh"

endmodule
