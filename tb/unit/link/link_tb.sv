// Link engine smoke bench
`timescale 1ps / 1ps
module link_tb;
  import courante_pkg::*;

  localparam int RECORDS_PER_BLOCK = 160;
  localparam int OVERLOAD_RECORDS  = 500;
  localparam int SLOW_RECORDS      = 60;
  localparam int PAUSE_QUANTA      = 200;
  localparam int PAUSE_LATENCY     = 10;
  localparam logic [47:0] HOST_MAC   = 48'h0A0B0C0D0E0F;
  localparam logic [47:0] MODULE_MAC = 48'h020000000001;
  localparam logic [15:0] HOST_TAG   = 16'h5A17;

  // Clocks, link and rx close to each other but not equal
  logic proc_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rx_clk   = 1'b0;

  always #4000 proc_clk = ~proc_clk;
  // link_clk can be stopped, as when the PHY clock is missing
  bit link_running = 1'b1;

  initial begin
    #1300;
    forever #4000 if (link_running) link_clk = ~link_clk;
  end
  always #3997 rx_clk = ~rx_clk;

  // Reference for the SDRAM ring, with the SDRAM clock 5 ns behind it
  logic ref_clk   = 1'b0;
  logic sdram_clk = 1'b0;
  logic ref_rst   = 1'b1;

  always #5000 ref_clk = ~ref_clk;
  always @(ref_clk) sdram_clk <= !ref_clk;
  initial #200000 ref_rst = 1'b0;

  logic proc_rst = 1'b1;
  logic link_rst = 1'b1;
  logic rx_rst   = 1'b1;

  // Device under test
  logic [1:0]                  record_valid = '0;
  logic [1:0]                  record_ready;
  logic [1:0][RECORD_WORD_BITS-1:0] record_data = '0;
  logic [1:0][TIME_BITS-1:0]   record_time  = '0;
  logic [1:0][TAG_BITS-1:0]    watermark    = '0;
  logic [1:0]                  count_drop_output;
  logic [1:0]                  count_trigger = '0;
  logic [1:0][1:0]             count_pileup  = '0;
  logic [1:0]                  count_record  = '0;
  block_config_t [1:0]         block_config;
  logic [2:0]                  control;
  layer_shifts_t [1:0][1:0]    layer_shifts;
  logic [1:0][15:0]            capture_latency;
  logic [1:0]                  capture_train;
  logic [1:0]                  active_set;
  logic                        config_valid;
  logic [1:0]                  weight_write;
  logic [1:0][16:0]            weight_address;
  logic [1:0][31:0]            weight_data;
  logic [1:0]                  map_write;
  logic [1:0][9:0]             map_address;
  logic [1:0][15:0]            map_data;
  logic [7:0]                  txd;
  logic                        tx_en;
  logic                        tx_er;
  logic [7:0]                  rxd   = '0;
  logic                        rx_dv = 1'b0;
  logic                        rx_er = 1'b0;

  logic                        extension_request;

  // SDRAM behind the record ring, initialized in 3 us instead of 200 us
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_drive;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out, sdram_dq_in;
  logic        pin_ck, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  wire  [31:0] pin_dq;

  sdram_io sdram_cells (
    .ref_clk, .sdram_clk, .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n), .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm),
    .dq_out (sdram_dq_out), .dq_drive (sdram_dq_drive), .dq_in (sdram_dq_in),
    .sdram_ck (pin_ck), .sdram_cke (pin_cke), .sdram_cs_n (pin_cs_n), .sdram_ras_n (pin_ras_n),
    .sdram_cas_n (pin_cas_n), .sdram_we_n (pin_we_n), .sdram_ba (pin_ba), .sdram_a (pin_a),
    .sdram_dq (pin_dq), .sdram_dqm (pin_dqm)
  );

  sdram_model #(.T_INIT(2900.0)) sdram (
    .ck (pin_ck), .cke (pin_cke), .cs_n (pin_cs_n), .ras_n (pin_ras_n), .cas_n (pin_cas_n),
    .we_n (pin_we_n), .ba (pin_ba), .a (pin_a), .dq (pin_dq), .dqm (pin_dqm)
  );

  link_engine #(.SDRAM_INIT_CYCLES(300)) dut (
    .proc_clk, .proc_rst, .link_clk, .link_rst, .rx_clk, .rx_rst, .chain_rst ({2{proc_rst}}),
    .ref_clk, .ref_rst,
    .snapshot_valid (1'b0), .snapshot_byte ('0), .snapshot_last (1'b0), .snapshot_ready (),
    .snapshot_discarded (), .snapshot_block (),
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_drive, .sdram_dq_in,
    .record_valid, .record_ready, .record_data, .record_time, .watermark,
    .count_drop_output,
    .count_trigger, .count_pileup, .count_record,
    .count_drop_coarse ('0), .count_drop_queue ('0), .count_drop_fine ('0),
    .count_drop_reset ('0),
    .block_config, .control, .layer_shifts, .capture_latency, .capture_train,
    .active_set, .config_valid, .set_in_use ('0),
    .weight_write, .weight_address, .weight_data, .map_write, .map_address, .map_data,
    .main_locked (1'b1), .link_locked (1'b1), .adc_aligned (2'b11), .unsynchronized (1'b0),
    .capture_status ('0),
    .extension_request, .extension_write (), .extension_address (), .extension_wdata (),
    .extension_done (extension_request), .extension_rdata ('0), .extension_status (3'd2),
    .ring_register_request (1'b0), .ring_register_done (), .ring_register_rdata (),
    .ring_register_status (),
    .reference_present (1'b1),
    .txd, .tx_en, .tx_er, .rxd, .rx_dv, .rx_er
  );

  // Results
  int fault  = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // Record sources
  typedef struct {
    longint       time_key;
    logic [191:0] data;
  } record_t;

  record_t pending [2][$];
  record_t offered [2][$];
  record_t expected [$];
  int      records_offered [2] = '{0, 0};

  function automatic record_t make_record(input int block, input int k);
    record_t r;
    longint t;
    if (block == 0)
      t = 1024 * (40 * longint'(k) + 100) + (k % 5) * 100;
    else if (k % 7 == 0)
      t = 1024 * (40 * longint'(k) + 100) + (k % 5) * 100;
    else
      t = 1024 * (40 * longint'(k) + 113) + 7 * k;
    r.time_key = t;
    r.data = {t[63:0], 24'(k), 7'd0, 1'(block), 32'hC0DE0000 | 32'(k), 64'h0123456789ABCDEF ^ t};
    return r;
  endfunction

  initial begin
    record_t all [$];
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < RECORDS_PER_BLOCK; k++) begin
        pending[b].push_back(make_record(b, k));
        all.push_back(make_record(b, k));
      end
    // Sort by time, block A first on a tie
    all.sort(r) with ({r.time_key, r.data[96]});
    expected = all;
  end

  // Offer records slowly first, then in bursts, and keep the watermark just below the next one
  always @(posedge proc_clk) begin
    count_record  <= '0;
    count_trigger <= '0;
    for (int b = 0; b < 2; b++) begin
      // Count a record as built when the merge takes it, as the energy stage does
      if (record_valid[b] && record_ready[b]) begin
        void'(offered[b].pop_front());
        count_record[b] <= 1'b1;
      end
      if (!proc_rst && pending[b].size() != 0) begin
        int chance;
        chance = records_offered[b] < SLOW_RECORDS ? 40 : 3;
        if ($urandom_range(chance - 1) == 0) begin
          offered[b].push_back(pending[b].pop_front());
          records_offered[b]++;
          count_trigger[b] <= 1'b1;
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      record_valid[b] <= offered[b].size() != 0;
      if (offered[b].size() != 0) begin
        record_data[b] <= {1'b0, offered[b][0].data, (CAL_RECORD_BITS - RECORD_BITS)'(0)};
        record_time[b] <= offered[b][0].time_key[TIME_BITS-1:0];
      end
      watermark[b] <= pending[b].size() != 0 ? 48'(pending[b][0].time_key / 1024) : 48'hFFFF_FFFF;
    end
  end

  // Decode transmitted frames
  longint     link_cycle = 0;
  logic [7:0] wire_bytes [$];
  logic       wire_error = 1'b0;
  longint     frame_starts [$];
  longint     frame_ends [$];
  int         records_seen = 0;
  bit         overload = 1'b0;
  longint     last_time = 0;
  int         record_frames = 0;
  longint     running_expected = 0;
  int         gap = 100;
  logic [7:0] last_response [$];
  int         responses_seen = 0;

  always @(posedge link_clk) link_cycle <= link_cycle + 1;

  task automatic decode_frame();
    logic [7:0] frame [$];
    logic [7:0] payload [$];
    logic [31:0] crc;
    int length;
    int count;
    int records;

    for (int i = 0; i < 7; i++)
      check(wire_bytes[i] == 8'h55, "preamble byte");
    check(wire_bytes[7] == 8'hD5, "start of frame delimiter");
    frame = wire_bytes[8:$];
    if (fault == 1)
      frame[20] = frame[20] ^ 8'h01;
    crc = '1;
    foreach (frame[i])
      crc = crc_step(crc, frame[i]);
    check(crc == 32'hDEBB20E3, "frame check sequence");
    check(!wire_error, "no transmit error");
    check(frame.size() >= 64, "minimum frame length");
    check({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} == MODULE_MAC, "source address");
    check({frame[12], frame[13]} == 16'h88B5, "EtherType");
    length  = frame.size() - 18;
    payload = frame[14:14 + length - 1];

    if (payload[0] == 8'h01) begin
      record_frames++;
      check({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} == 48'hFFFFFFFFFFFF,
            "record destination");
      check(payload[1] == 8'h01 && {payload[2], payload[3]} == 16'h0001, "version and module");
      check({payload[4], payload[5], payload[6], payload[7]} == 32'(running_expected), "running count");
      records = {payload[8], payload[9]};
      check(records >= 1 && records <= FRAME_MAX_RECORDS, "records in frame");
      check(length == (12 + 24 * records > 46 ? 12 + 24 * records : 46), "payload length");
      running_expected += records;
      for (int r = 0; r < records; r++) begin
        logic [191:0] word;
        int index;
        for (int i = 0; i < 24; i++)
          word[191 - 8*i -: 8] = payload[12 + 24*r + i];
        index = records_seen;
        if (fault == 2 && index == 5)
          index = 6;
        if (overload) begin
          // Records may be dropped here, so only their order is checked
          check(longint'(word[191:128]) >= last_time, "record in time order after the overload");
          last_time = longint'(word[191:128]);
        end else if (index < expected.size()) begin
          check(word == expected[index].data, $sformatf("record %0d in time order (%h)", records_seen, word[191:64]));
        end else begin
          check(0, "more records than offered");
        end
        records_seen++;
      end
    end else if (payload[0] == 8'h10) begin
      check({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} == HOST_MAC,
            "response destination");
      last_response = payload;
      responses_seen++;
    end else begin
      check(0, $sformatf("unknown frame type %02x", payload[0]));
    end
  endtask

  always @(posedge link_clk) begin
    if (tx_en) begin
      if (wire_bytes.size() == 0) begin
        frame_starts.push_back(link_cycle);
        check(gap >= 12, "inter-frame gap");
      end
      wire_bytes.push_back(txd);
      if (tx_er)
        wire_error = 1'b1;
      gap = 0;
    end else begin
      gap++;
      if (wire_bytes.size() != 0) begin
        frame_ends.push_back(link_cycle);
        decode_frame();
        wire_bytes = {};
        wire_error = 1'b0;
      end
    end
  end

  // Flush timing, seen inside the assembler
  longint first_taken = -1;
  int     flush_checks = 0;

  always @(posedge link_clk) begin
    if (dut.assembler.record_take && dut.assembler.record_count == 0 && !dut.assembler.closing)
      first_taken = link_cycle;
    if (dut.assembler.flush_due && dut.assembler.word_index == 0 && !dut.assembler.closing &&
        dut.assembler.record_count < FRAME_MAX_RECORDS && first_taken >= 0) begin
      longint waited;
      waited = link_cycle + 1 - first_taken;
      check(waited >= 625 + (fault == 5 ? 1 : 0) && waited <= 625 + 5,
            $sformatf("frame closes FLUSH_TIME cycles after its first record (%0d)", waited));
      flush_checks++;
      first_taken = -1;
    end
  end

  // Receive side: drive whole frames with preamble and FCS
  longint rx_frame_end;

  task automatic send_frame(input logic [7:0] frame [$]);
    logic [31:0] crc;
    crc = '1;
    foreach (frame[i])
      crc = crc_step(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      frame.push_back(crc[8*i +: 8]);
    for (int i = 0; i < 8; i++) begin
      @(posedge rx_clk);
      rx_dv <= 1'b1;
      rxd   <= i == 7 ? 8'hD5 : 8'h55;
    end
    foreach (frame[i]) begin
      @(posedge rx_clk);
      rxd <= frame[i];
    end
    @(posedge rx_clk);
    rx_dv <= 1'b0;
    rxd   <= '0;
    rx_frame_end = link_cycle;
    repeat (12) @(posedge rx_clk);
  endtask

  function automatic void push_bytes(ref logic [7:0] frame [$], input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      frame.push_back(value[8*i +: 8]);
  endfunction

  task automatic send_pause(input logic [15:0] quanta);
    logic [7:0] frame [$];
    push_bytes(frame, 48'h0180C2000001, 6);
    push_bytes(frame, HOST_MAC, 6);
    push_bytes(frame, 16'h8808, 2);
    push_bytes(frame, 16'h0001, 2);
    push_bytes(frame, quanta, 2);
    while (frame.size() < 60)
      frame.push_back(8'h00);
    send_frame(frame);
  endtask

  // Operations are code, address (4) and for writes a value (4)
  task automatic send_request(input logic [15:0] sequence_number, input logic [7:0] operations [$],
                              input int operation_count);
    logic [7:0] frame [$];
    push_bytes(frame, MODULE_MAC, 6);
    push_bytes(frame, HOST_MAC, 6);
    push_bytes(frame, 16'h88B5, 2);
    push_bytes(frame, 32'h20010001, 4);
    push_bytes(frame, sequence_number, 2);
    push_bytes(frame, HOST_TAG, 2);
    frame.push_back(8'h00);
    frame.push_back(8'(operation_count));
    foreach (operations[i])
      frame.push_back(operations[i]);
    while (frame.size() < 60)
      frame.push_back(8'h00);
    send_frame(frame);
  endtask

  // A frame of minimum length with a wrong FCS
  task automatic send_bad_frame();
    for (int i = 0; i < 8; i++) begin
      @(posedge rx_clk);
      rx_dv <= 1'b1;
      rxd   <= i == 7 ? 8'hD5 : 8'h55;
    end
    repeat (64) begin
      @(posedge rx_clk);
      rxd <= 8'hA5;
    end
    @(posedge rx_clk);
    rx_dv <= 1'b0;
    rxd   <= '0;
    repeat (12) @(posedge rx_clk);
  endtask

  // Quanta loads into the transmitter
  int          pause_loads = 0;
  logic [15:0] last_quanta;

  always @(posedge link_clk)
    if (dut.pause_load) begin
      pause_loads++;
      last_quanta = dut.pause_quanta;
    end

  task automatic wait_response(input int count_before);
    int waited;
    waited = 0;
    while (responses_seen == count_before && waited < 20000) begin
      @(posedge link_clk);
      waited++;
    end
    check(responses_seen > count_before, "response arrives");
  endtask

  function automatic logic [31:0] response_word(input int at);
    return {last_response[at], last_response[at + 1], last_response[at + 2], last_response[at + 3]};
  endfunction

  // Weight writes seen on the memory port
  int weight_writes = 0;
  logic [16:0] weight_seen;
  always @(posedge link_clk)
    if (weight_write[0]) begin
      weight_writes++;
      weight_seen = weight_address[0];
    end

  localparam int STOPPED_FRAMES = 300;

  // Scenario
  initial begin
    logic [7:0] operations [$];
    logic [31:0] counts_before [3];
    int loads_before;
    int mark;
    int expected_value;
    longint pause_seen;
    longint previous_end;
    longint next_start;
    int quiet;

    void'($value$plusargs("fault=%d", fault));

    #200ns;
    @(posedge proc_clk) proc_rst <= 1'b0;
    @(posedge link_clk) link_rst <= 1'b0;
    @(posedge rx_clk) rx_rst <= 1'b0;
    $display("link_tb: out of reset");

    // Register write and read through a request frame
    repeat (200) @(posedge link_clk);
    $display("link_tb: register request");
    operations = {};
    push_bytes(operations, 40'h02_00001000, 5);
    push_bytes(operations, 32'h00000123, 4);
    push_bytes(operations, 40'h01_00001000, 5);
    push_bytes(operations, 40'h01_00000000, 5);
    push_bytes(operations, 40'h01_00100000, 5);
    push_bytes(operations, 40'h02_00100000, 5);
    push_bytes(operations, 32'h01020304, 4);
    push_bytes(operations, 40'h02_00102000, 5);
    push_bytes(operations, 32'h05060708, 4);
    mark = responses_seen;
    send_request(16'd1, operations, 6);
    wait_response(mark);
    expected_value = fault == 3 ? 32'h124 : 32'h123;
    check(last_response[10] == 8'd0 && last_response[12] == 8'd6 &&
          {last_response[6], last_response[7]} == HOST_TAG, "response header");
    check(last_response[13] == 8'h02 && last_response[14] == 8'd0, "write done");
    check(last_response[15] == 8'h01 && last_response[16] == 8'd0 &&
          response_word(17) == 32'(expected_value), "read back the written value");
    check(response_word(23) == 32'h43505431, "read ID");
    check(last_response[27] == 8'h01 && last_response[28] == 8'd2, "memory read is bad access");
    check(last_response[33] == 8'h02 && last_response[34] == 8'd2, "write to the active set is refused");
    check(last_response[35] == 8'h02 && last_response[36] == 8'd0, "write to the other set");
    check(weight_writes == 1 && weight_seen == 17'h02000, "one weight write forwarded");
    check(block_config[0].coarse_low == 22'd35000 && block_config[0].coarse_high == 22'd130000,
          "coarse window reset values");
    repeat (20) @(posedge proc_clk);
    check(block_config[0].trigger_threshold == 12'h123 && config_valid, "threshold copied into proc_clk");
    check(block_config[1].trigger_threshold == 12'd30, "block B threshold keeps its reset value");

    // Commit block A to set 1, then only set 0 takes weights
    $display("link_tb: commit");
    operations = {};
    push_bytes(operations, 24'h050101, 3);
    mark = responses_seen;
    send_request(16'd2, operations, 1);
    wait_response(mark);
    check(last_response[13] == 8'h05 && last_response[14] == 8'd0 && last_response[15] == 8'h01,
          "commit reports block A on set 1");
    check(active_set == 2'b01, "active set copied into proc_clk");
    operations = {};
    push_bytes(operations, 40'h02_00100000, 5);
    push_bytes(operations, 32'h11111111, 4);
    push_bytes(operations, 40'h02_00102000, 5);
    push_bytes(operations, 32'h22222222, 4);
    // Reset the receive side while this request is handed to the engine
    mark = responses_seen;
    send_request(16'd3, operations, 2);
    $display("link_tb: rx_clk reset during delivery");
    check(dut.receiver.reading, "the rx_clk reset meets a request in delivery");
    rx_rst <= 1'b1;
    repeat (8) @(posedge rx_clk);
    rx_rst <= 1'b0;
    wait_response(mark);
    check(last_response[14] == 8'd0 && last_response[16] == 8'd2, "refusal follows the active set");

    // Pause while records are flowing
    while (records_offered[0] <= SLOW_RECORDS + 10)
      @(posedge proc_clk);
    $display("link_tb: PAUSE of %0d quanta", PAUSE_QUANTA);
    send_pause(PAUSE_QUANTA);
    pause_seen = rx_frame_end;

    // A frame that started mark the PAUSE took effect may finish
    repeat (20) @(posedge link_clk);
    mark = 0;
    while (mark < frame_starts.size() && frame_starts[mark] <= pause_seen + PAUSE_LATENCY)
      mark++;
    while (frame_ends.size() < mark)
      @(posedge link_clk);
    previous_end = mark > 0 ? frame_ends[mark - 1] : 0;
    quiet = 0;
    while (frame_starts.size() == mark && quiet < 64 * PAUSE_QUANTA + 2000) begin
      @(posedge link_clk);
      quiet++;
    end
    check(frame_starts.size() > mark, "transmission resumes after the pause");
    next_start = frame_starts.size() > mark ? frame_starts[mark] : link_cycle;
    check(next_start - previous_end >= 64 * PAUSE_QUANTA + (fault == 4 ? 1000 : 0),
          $sformatf("pause holds %0d cycles after the frame end (%0d)", 64 * PAUSE_QUANTA,
                    next_start - previous_end));
    check(next_start - previous_end <= 64 * PAUSE_QUANTA + 40, "pause ends on time");

    // A long pause cut short by a zero pause
    $display("link_tb: PAUSE then resume");
    send_pause(16'hFFFF);
    repeat (3000) @(posedge link_clk);
    mark = frame_starts.size();
    send_pause(16'h0000);
    repeat (60) @(posedge link_clk);
    check(frame_starts.size() > mark, "zero quanta resumes at once");

    // Drain and compare counts
    while (records_seen < 2 * RECORDS_PER_BLOCK && link_cycle < 400000)
      @(posedge link_clk);
    repeat (2000) @(posedge link_clk);
    check(records_seen == 2 * RECORDS_PER_BLOCK, $sformatf("all records sent (%0d)", records_seen));

    $display("link_tb: counter read");
    operations = {};
    push_bytes(operations, 40'h01_00001010, 5);
    push_bytes(operations, 40'h01_00001411, 5);
    push_bytes(operations, 40'h01_00000020, 5);
    push_bytes(operations, 40'h01_00000023, 5);
    push_bytes(operations, 40'h01_00000021, 5);
    mark = responses_seen;
    send_request(16'd4, operations, 5);
    wait_response(mark);
    check(response_word(15) == RECORDS_PER_BLOCK, $sformatf("block A triggers counted (%0d)", response_word(15)));
    check(response_word(21) == RECORDS_PER_BLOCK, $sformatf("block B records counted (%0d)", response_word(21)));
    check(response_word(27) == 32'(record_frames), "record frames counted");
    check(response_word(33) == 3, "PAUSE frames counted");
    check(response_word(39) == 4, $sformatf("requests counted (%0d)", response_word(39)));

    // Overload: a long pause while records keep coming fills the buffer
    $display("link_tb: overload during a pause");
    overload  = 1'b1;
    last_time = 0;
    mark      = records_seen;
    send_pause(16'hFFFF);
    for (int b = 0; b < 2; b++)
      for (int k = RECORDS_PER_BLOCK; k < RECORDS_PER_BLOCK + OVERLOAD_RECORDS; k++)
        pending[b].push_back(make_record(b, k));
    while (pending[0].size() + pending[1].size() + offered[0].size() + offered[1].size() != 0)
      @(posedge proc_clk);
    repeat (200) @(posedge link_clk);
    send_pause(16'h0000);
    repeat (100000) @(posedge link_clk);
    operations = {};
    push_bytes(operations, 40'h01_00001017, 5);
    push_bytes(operations, 40'h01_00001417, 5);
    mark = responses_seen;
    send_request(16'd5, operations, 2);
    wait_response(mark);
    check(response_word(15) + response_word(21) > 0, "records dropped on a full buffer");
    check(records_seen - 2 * RECORDS_PER_BLOCK + response_word(15) + response_word(21) ==
          2 * OVERLOAD_RECORDS + (fault == 6 ? 1 : 0),
          $sformatf("records sent plus drops equal records offered (%0d sent, %0d and %0d dropped)",
                    records_seen - 2 * RECORDS_PER_BLOCK, response_word(15), response_word(21)));

    // Receive counts while link_clk is stopped, more than one gray range
    // of each kind
    $display("link_tb: %0d frames of each kind while link_clk is stopped", STOPPED_FRAMES);
    operations = {};
    push_bytes(operations, 40'h01_00000021, 5);
    push_bytes(operations, 40'h01_00000022, 5);
    push_bytes(operations, 40'h01_00000023, 5);
    mark = responses_seen;
    send_request(16'd6, operations, 3);
    wait_response(mark);
    counts_before[0] = response_word(15);
    counts_before[1] = response_word(21);
    counts_before[2] = response_word(27);
    repeat (100) @(posedge link_clk);
    @(negedge link_clk);
    link_running = 1'b0;
    #1us link_rst = 1'b1;
    for (int n = 0; n < STOPPED_FRAMES; n++) begin
      operations = {};
      send_request(16'd0, operations, 0);
      send_pause(16'h0000);
      send_bad_frame();
    end
    #1us link_running = 1'b1;
    #10us;
    @(posedge link_clk) link_rst <= 1'b0;
    repeat (2000) @(posedge link_clk);

    // A PAUSE after the return loads its own quanta once
    loads_before = pause_loads;
    send_pause(16'h0123);
    repeat (40) @(posedge link_clk);
    check(pause_loads == loads_before + 1 && last_quanta == 16'h0123,
          $sformatf("PAUSE after the return loads 0x0123 once (%0d loads, 0x%h)",
                    pause_loads - loads_before, last_quanta));
    send_pause(16'h0000);
    repeat (40) @(posedge link_clk);

    operations = {};
    push_bytes(operations, 40'h01_00000021, 5);
    push_bytes(operations, 40'h01_00000022, 5);
    push_bytes(operations, 40'h01_00000023, 5);
    mark = responses_seen;
    send_request(16'd0, operations, 3);
    wait_response(mark);
    check(response_word(15) - counts_before[0] == STOPPED_FRAMES + 1,
          $sformatf("requests counted while link_clk was stopped (%0d more)",
                    response_word(15) - counts_before[0]));
    check(response_word(21) - counts_before[1] == STOPPED_FRAMES,
          $sformatf("bad frames counted while link_clk was stopped (%0d more)",
                    response_word(21) - counts_before[1]));
    check(response_word(27) - counts_before[2] == STOPPED_FRAMES + 2,
          $sformatf("PAUSE frames counted while link_clk was stopped (%0d more)",
                    response_word(27) - counts_before[2]));

    check(flush_checks > 0, "flush timer seen");
    $display("link_tb: %0d records in %0d frames, %0d closed by the flush timer", records_seen,
             record_frames, flush_checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #8ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
