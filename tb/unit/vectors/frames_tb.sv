// Frame assembler and transmit MAC vector bench
module frames_tb;
  import courante_pkg::*;
  `include "bench.svh"

  localparam int COUNT_BYTE = 18;
  localparam int GAP_BYTES  = 12;

  logic link_clk = 1'b0;
  logic link_rst = 1'b1;

  always #4 link_clk = ~link_clk;

  // Units under test
  logic [15:0]            flush_time   = '0;
  logic [15:0]            module_id    = '0;
  logic [47:0]            dest_mac     = '0;
  logic [47:0]            source_mac   = '0;
  logic                   record_valid = 1'b0;
  logic                   record_offered;
  logic                   record_ready;
  logic [RECORD_WORD_BITS-1:0] record_data = '0;
  logic                   frame_valid;
  logic [7:0]             frame_byte;
  logic                   frame_last;
  logic                   frame_ready;
  logic                   buffer_full;
  logic                   pause_load   = 1'b0;
  logic [15:0]            pause_quanta = '0;
  logic                   paused;
  logic [7:0]             txd;
  logic                   tx_en;
  logic                   tx_er;

  // The outbound FIFO closes its read port at once at link_rst, while the
  // assembler acts on its own copy of the reset a cycle later, so the record
  // source hides its record during link_rst as the FIFO does
  assign record_offered = record_valid && !link_rst;

  frame_assembler assembler (
    .link_clk     (link_clk),
    .link_rst     (link_rst),
    .flush_time   (flush_time),
    .module_id    (module_id),
    .record_valid (record_offered),
    .record_ready (record_ready),
    .record_data  (record_data),
    .frame_valid  (frame_valid),
    .frame_byte   (frame_byte),
    .frame_last   (frame_last),
    .frame_ready  (frame_ready),
    .buffer_full  (buffer_full)
  );

  // The arbiter's start: the decision on start_open registered, and the
  // start a cycle later while the frame is still offered
  logic start_open;
  logic start_pending = 1'b0;
  logic frame_start;

  always_ff @(posedge link_clk)
    start_pending <= !link_rst && start_open && frame_valid && !start_pending;

  assign frame_start = start_pending && frame_valid;

  mac_tx transmitter (
    .link_clk            (link_clk),
    .link_rst            (link_rst),
    .source_mac          (source_mac),
    .payload_valid       (frame_valid),
    .payload_byte        (frame_byte),
    .payload_last        (frame_last),
    .payload_ready       (frame_ready),
    .payload_destination (dest_mac),
    .start_open          (start_open),
    .frame_start         (frame_start),
    .pause_load          (pause_load),
    .pause_quanta        (pause_quanta),
    .paused              (paused),
    .txd                 (txd),
    .tx_en               (tx_en),
    .tx_er               (tx_er)
  );

  // Vectors
  int                     arrivals [$];
  logic [RECORD_WORD_BITS-1:0] records [$];
  byte unsigned           frames   [$][$];

  task automatic read_vectors();
    int                     handle;
    string                  name;
    string                  text;
    logic [31:0]            value;
    logic [RECORD_WORD_BITS-1:0] record;
    byte unsigned           bytes [$];

    handle = open_data("config.txt");
    while ($fscanf(handle, "%s %h", name, value) == 2)
      case (name)
        "DEST_MAC_HIGH":   dest_mac[47:32]   = value[15:0];
        "DEST_MAC_LOW":    dest_mac[31:0]    = value;
        "SOURCE_MAC_HIGH": source_mac[47:32] = value[15:0];
        "SOURCE_MAC_LOW":  source_mac[31:0]  = value;
        "MODULE_ID":       module_id         = value[15:0];
        "FLUSH_TIME":      flush_time        = value[15:0];
        default: ;
      endcase
    $fclose(handle);

    handle = open_data("records.txt");
    while ($fscanf(handle, "%h %h", value, record) == 2) begin
      arrivals.push_back(int'(value));
      records.push_back(record);
    end
    $fclose(handle);

    handle = open_data("frames.txt");
    while ($fscanf(handle, "%s", text) == 1) begin
      bytes.delete();
      for (int k = 0; k + 1 < text.len(); k += 2)
        bytes.push_back(8'(text.substr(k, k + 1).atohex()));
      frames.push_back(bytes);
    end
    $fclose(handle);
  endtask

  // Ethernet CRC-32, reflected, over the frame without its FCS
  function automatic logic [31:0] frame_crc(input byte unsigned bytes [$], input int length);
    logic [31:0] crc;
    crc = '1;
    for (int k = 0; k < length; k++) begin
      crc ^= 32'(bytes[k]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Expected frame with the running count moved on and the FCS redone
  function automatic void shift_count(inout byte unsigned bytes [$], input int delta);
    logic [31:0] count;
    logic [31:0] crc;
    count = {bytes[COUNT_BYTE], bytes[COUNT_BYTE+1], bytes[COUNT_BYTE+2], bytes[COUNT_BYTE+3]};
    count += 32'(delta);
    for (int k = 0; k < 4; k++)
      bytes[COUNT_BYTE+k] = count[31-8*k -: 8];
    crc = frame_crc(bytes, bytes.size() - 4);
    for (int k = 0; k < 4; k++)
      bytes[bytes.size()-4+k] = crc[8*k +: 8];
  endfunction

  // Record source: each record from its arrival cycle, valid held until taken
  int  cycle       = 0;
  int  origin      = 0;
  int  next_record = 0;
  int  due         = 0;
  bit  feeding     = 1'b0;
  int  guard       = 0;

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
    if (link_rst)
      guard <= setting("reset_guard_after");
    else if (guard > 0)
      guard <= guard - 1;

    if (record_offered && record_ready) begin
      if (link_rst || guard > 0)
        violation("record taken while the link side is in reset");
      next_record  <= next_record + 1;
      record_valid <= 1'b0;
      if (next_record + 1 < arrivals.size())
        due <= origin + arrivals[next_record + 1] + pick(0, 8);
    end else if (feeding && !record_valid && next_record < arrivals.size() && cycle >= due) begin
      record_valid <= 1'b1;
      record_data  <= records[next_record];
    end
  end

  task automatic start_feed(input int at, input bit now);
    origin      = at - arrivals[0];
    next_record = 0;
    due         = at;
    feeding     = 1'b1;
    if (now) begin
      record_valid <= 1'b1;
      record_data  <= records[0];
    end
  endtask

  // Random PAUSE loads
  int  pause_loaded [$];
  int  pause_from   [$];
  int  pause_value  [$];
  int  last_pause;
  bit  pausing = 1'b0;

  always @(posedge link_clk) begin
    pause_load <= 1'b0;
    if (pausing && !link_rst && chance(1) && chance(20)) begin
      pause_load   <= 1'b1;
      pause_quanta <= 16'(chance(25) ? 0 : pick(1, 10));
    end
  end

  // Receiver: frames from tx_en, with the pause and gap rules
  byte unsigned wire_bytes [$];
  bit           in_frame      = 1'b0;
  bit           cut           = 1'b0;
  bit           errored       = 1'b0;
  int           frame_ended   = -1000;
  int           quantum;
  bit           quiet         = 1'b0;
  int           cut_frames    = 0;

  // Expected frames of the current segment
  string        segment;
  int           segment_frames;
  int           count_delta;
  bit           relative;
  bit           delta_known;

  task automatic check_frame();
    byte unsigned want [$];
    int           index;
    logic [31:0]  got_count;
    logic [31:0]  want_count;
    string        difference;

    index = segment_frames;
    segment_frames++;
    difference = "";
    if (wire_bytes.size() < 8 || wire_bytes[7] != 8'hD5) begin
      note_item({segment, " frame"}, index, "no preamble and SFD");
      return;
    end
    for (int k = 0; k < 7; k++)
      if (wire_bytes[k] != 8'h55) begin
        note_item({segment, " frame"}, index, "no preamble and SFD");
        return;
      end
    for (int k = 0; k < 8; k++)
      void'(wire_bytes.pop_front());
    if (index >= frames.size()) begin
      note_item({segment, " frame"}, index,
                $sformatf("extra frame of %0d bytes", wire_bytes.size()));
      return;
    end
    want = frames[index];

    // Running count: given, or taken from the first frame after a link reset
    got_count  = {wire_bytes[COUNT_BYTE], wire_bytes[COUNT_BYTE+1], wire_bytes[COUNT_BYTE+2],
                  wire_bytes[COUNT_BYTE+3]};
    want_count = {want[COUNT_BYTE], want[COUNT_BYTE+1], want[COUNT_BYTE+2], want[COUNT_BYTE+3]};
    if (relative && !delta_known && wire_bytes.size() > COUNT_BYTE + 4) begin
      count_delta = int'(got_count - want_count);
      delta_known = 1'b1;
      $display("frames: %s running count starts at %0d", segment, got_count);
    end
    shift_count(want, count_delta);

    if (errored)
      difference = "tx_er asserted inside the frame";
    else if (wire_bytes.size() != want.size())
      difference = $sformatf("length expected %0d got %0d", want.size(), wire_bytes.size());
    else
      foreach (want[k])
        if (wire_bytes[k] != want[k]) begin
          difference = $sformatf("byte %0d expected %02h got %02h", k, want[k], wire_bytes[k]);
          break;
        end
    note_item({segment, " frame"}, index, difference);
  endtask

  always @(posedge link_clk) begin
    if (quiet && tx_en)
      violation("tx_en high while the link side is in reset");

    if (tx_en && !in_frame) begin
      in_frame <= 1'b1;
      wire_bytes.delete();
      cut     <= 1'b0;
      errored <= 1'b0;

      // Check the gap after the last frame and the latest pause. A pause
      // loaded in the two cycles before tx_en rises meets a frame that has
      // already started, so it counts from the end of this frame.
      if (cycle - frame_ended < GAP_BYTES)
        violation($sformatf("gap of %0d cycles before a frame", cycle - frame_ended));
      last_pause = pause_value.size() - 1;
      if (last_pause >= 0 && cycle - pause_loaded[last_pause] <= 2)
        pause_from[last_pause] = -1;
      else if (last_pause >= 0 && pause_value[last_pause] > 0
               && cycle - pause_from[last_pause] < pause_value[last_pause] * quantum - 2)
        violation($sformatf("frame %0d cycles after a pause of %0d quanta",
                            cycle - pause_from[last_pause], pause_value[last_pause]));
    end
    if (tx_en) begin
      wire_bytes.push_back(txd);
      if (tx_er)
        errored <= 1'b1;
      if (link_rst)
        cut <= 1'b1;
    end
    if (!tx_en && in_frame) begin
      in_frame    <= 1'b0;
      frame_ended <= cycle;
      foreach (pause_from[k])
        if (pause_from[k] < 0)
          pause_from[k] = cycle;
      if (cut || link_rst) begin
        cut_frames++;
      end else begin
        check_frame();
      end
    end

    // A pause counts from the end of the frame in progress
    if (pause_load) begin
      pause_loaded.push_back(cycle);
      pause_from.push_back(tx_en || in_frame ? -1 : cycle);
      pause_value.push_back(int'(pause_quanta));
    end
  end

  task automatic start_segment(input string name, input int delta, input bit from_wire);
    segment        = name;
    segment_frames = 0;
    count_delta    = delta;
    relative       = from_wire;
    delta_known    = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_frames(input int count);
    for (int k = 0; k < 400000 && segment_frames < count; k++)
      @(posedge link_clk);
    settle(100);
  endtask

  // Reset k cycles after a record is offered, for every k up to 7
  task automatic reset_sweep();
    feeding = 1'b0;
    for (int k = 0; k < 8; k++) begin
      link_rst <= 1'b1;
      settle(6);
      link_rst     <= 1'b0;
      record_valid <= 1'b1;
      record_data  <= records[0];
      settle(k);
    end
    link_rst <= 1'b1;
    settle(6);
    record_valid <= 1'b0;
    link_rst     <= 1'b0;
  endtask

  initial begin
    start_bench("frames");
    read_vectors();
    quantum      = setting("pause_quantum_cycles");
    $display("frames: %0d records, %0d frames", records.size(), frames.size());

    // All records with random pauses
    start_segment("pass 1", 0, 1'b0);
    settle(4);
    link_rst <= 1'b0;
    pausing  <= 1'b1;
    start_feed(cycle + 2 + arrivals[0], 1'b0);
    wait_frames(frames.size());
    expect_count("pass 1 frames", frames.size(), segment_frames);
    $display("frames: pass 1 done, %0d frames", segment_frames);

    // Again until a reset cuts a frame, the count going on
    start_segment("pass 2 before reset", records.size(), 1'b0);
    start_feed(cycle + 2 + arrivals[0], 1'b0);
    while (segment_frames < setting("reset_frame") || !tx_en || !record_valid)
      @(posedge link_clk);
    settle(pick(2, 20));

    // Reset with a frame on the wire_bytes and a record offered, tx_en must drop
    // from the first reset edge on
    quiet = setting("quiet_before_reset") != 0;
    link_rst <= 1'b1;
    @(posedge link_clk);
    quiet = 1'b1;
    settle(7);
    quiet   = 1'b0;
    feeding = 1'b0;
    record_valid <= 1'b0;

    // From the first cycle after the reset, the count taken from the wire
    start_segment("pass 3 after reset", 0, 1'b1);
    link_rst <= 1'b0;
    start_feed(cycle + 1, 1'b1);
    wait_frames(frames.size());
    expect_count("pass 3 frames", frames.size(), segment_frames);
    expect_count("frames cut by the reset", 1, cut_frames);
    $display("frames: pass 3 done, %0d frames, %0d pauses", segment_frames, pause_from.size());

    reset_sweep();
    settle(2000);
    expect_count("frames after the reset sweep", frames.size(), segment_frames);
    $display("frames: reset swept over one record transfer");

    finish_bench();
  end

  initial begin
    #(64'd400_000_000);
    violation("time-out");
    finish_bench();
  end

endmodule
