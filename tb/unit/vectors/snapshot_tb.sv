// Snapshot capture and frame source vector bench
module snapshot_tb;
  import courante_pkg::*;
  `include "bench.svh"

  localparam int PAYLOAD_BYTES = 24 + 2 * CHANNELS * 32;

  logic proc_clk = 1'b0;
  logic link_clk = 1'b0;
  logic proc_rst = 1'b1;
  logic link_rst = 1'b1;

  always #4 proc_clk = ~proc_clk;
  always #3.96 link_clk = ~link_clk;

  // Front ends and snapshot rings of both blocks, one frame source
  block_config_t                   block_config = '0;
  logic                            enable       = 1'b0;
  logic [15:0]                     divider      = '0;
  logic [TAG_BITS-1:0]             offset       = '0;
  logic [1:0]                      unsynchronized = 2'b10;
  logic [15:0]                     module_id    = 16'h0BEE;

  logic [1:0]                      sample_valid = '0;
  logic [1:0]                      capture_ready = 2'b11;
  logic [1:0][CHANNELS*SAMPLE_BITS-1:0] samples = '0;
  logic [1:0][TAG_BITS-1:0]        sample_tag   = '0;
  logic [1:0]                      held;
  logic [1:0]                      taken;
  logic [1:0][63:0]                held_timestamp;
  logic [1:0]                      held_unsynchronized;
  logic [1:0][4:0]                 read_sample;
  logic [1:0][3:0]                 read_channel;
  logic [1:0][SAMPLE_BITS-1:0]     read_code;
  logic [1:0]                      trigger_push;
  logic [1:0][TAG_BITS-1:0]        trigger_tag;

  for (genvar b = 0; b < 2; b++) begin : block
    logic                              event_valid;
    logic [CHANNELS*INTEGRAL_BITS-1:0] event_integrals;
    event_side_t                       event_side;

    block_frontend frontend (
      .proc_clk         (proc_clk),
      .proc_rst         (proc_rst),
      .sample_valid     (sample_valid[b]),
      .samples          (samples[b]),
      .sample_tag       (sample_tag[b]),
      .capture_ready    (capture_ready[b]),
      .block_config     (block_config),
      .acquire          (1'b1),
      .event_valid      (event_valid),
      .event_ready      (1'b1),
      .event_integrals  (event_integrals),
      .event_side       (event_side),
      .trigger_push     (trigger_push[b]),
      .trigger_tag      (trigger_tag[b]),
      .fate_pop         (),
      .count_trigger    (),
      .count_pileup     (),
      .count_drop_reset (),
      .newest_tag       (),
      .newest_valid     ()
    );

    snapshot_capture capture (
      .proc_clk            (proc_clk),
      .proc_rst            (proc_rst),
      .link_clk            (link_clk),
      .enable              (enable),
      .divider             (divider),
      .sample_valid        (sample_valid[b]),
      .samples             (samples[b]),
      .capture_ready       (capture_ready[b]),
      .trigger_push        (trigger_push[b]),
      .trigger_tag         (trigger_tag[b]),
      .offset              (offset),
      .unsynchronized      (unsynchronized[b]),
      .held                (held[b]),
      .taken               (taken[b]),
      .held_timestamp      (held_timestamp[b]),
      .held_unsynchronized (held_unsynchronized[b]),
      .read_sample         (read_sample[b]),
      .read_channel        (read_channel[b]),
      .read_code           (read_code[b])
    );
  end

  logic             snapshot_valid;
  logic [7:0]       snapshot_byte;
  logic             snapshot_last;
  logic             snapshot_ready = 1'b0;
  logic [1:0][31:0] snapshot_count;

  snapshot_source source (
    .link_clk            (link_clk),
    .link_rst            (link_rst),
    .module_id           (module_id),
    .held                (held),
    .taken               (taken),
    .held_timestamp      (held_timestamp),
    .held_unsynchronized (held_unsynchronized),
    .read_sample         (read_sample),
    .read_channel        (read_channel),
    .read_code           (read_code),
    .snapshot_valid      (snapshot_valid),
    .snapshot_byte       (snapshot_byte),
    .snapshot_last       (snapshot_last),
    .snapshot_ready      (snapshot_ready),
    .snapshot_count      (snapshot_count)
  );

  // Vectors: both sample streams, every block trigger with its snapshot
  logic [TAG_BITS-1:0]             stream_tag [2][$];
  logic [CHANNELS*SAMPLE_BITS-1:0] stream_row [2][$];
  logic [TAG_BITS-1:0]             trigger_tags   [2][$];
  logic [511:0][11:0]              trigger_window [2][$];
  int                              expected_taken [2][$];

  task automatic read_samples(input int b, input string name);
    int                              handle;
    logic [TAG_BITS-1:0]             tag;
    logic [SAMPLE_BITS-1:0]          value;
    logic [CHANNELS*SAMPLE_BITS-1:0] row;
    handle = open_data(name);
    while ($fscanf(handle, "%h", tag) == 1) begin
      for (int c = 0; c < CHANNELS; c++) begin
        void'($fscanf(handle, "%h", value));
        row[SAMPLE_BITS*c +: SAMPLE_BITS] = value;
      end
      stream_tag[b].push_back(tag);
      stream_row[b].push_back(row);
    end
    $fclose(handle);
  endtask

  // One line per block trigger: taken in the exact run, tag, 512 codes
  task automatic read_snapshots(input int b, input string name);
    int                  handle;
    logic [7:0]          chosen;
    logic [TAG_BITS-1:0] tag;
    logic [11:0]         code;
    logic [511:0][11:0]  window;
    handle = open_data(name);
    while ($fscanf(handle, "%h %h", chosen, tag) == 2) begin
      for (int k = 0; k < 512; k++) begin
        void'($fscanf(handle, "%h", code));
        window[k] = code;
      end
      if (chosen[0])
        expected_taken[b].push_back(trigger_tags[b].size());
      trigger_tags[b].push_back(tag);
      trigger_window[b].push_back(window);
    end
    $fclose(handle);
  endtask

  task automatic read_config();
    int          handle;
    string       name;
    logic [31:0] value;
    handle = open_data("config.txt");
    while ($fscanf(handle, "%s %h", name, value) == 2)
      case (name)
        "TRIGGER_THRESHOLD":  block_config.trigger_threshold  = 12'(value);
        "TRIGGER_HYSTERESIS": block_config.trigger_hysteresis = 12'(value);
        "WINDOW_LENGTH":      block_config.window_length      = 6'(value);
        "HOLDOFF":            block_config.holdoff            = 6'(value);
        "BASELINE_SHIFT":     block_config.baseline_shift     = 4'(value);
        default: ;
      endcase
    $fclose(handle);
  endtask

  // Samples of both blocks alternately two and three cycles apart. Block A's
  // capture goes down for a stretch of samples, and proc_rst comes between
  // two samples, with the snapshot output held off around it.
  bit ready_off = 1'b0;
  int reset_held [2] = '{0, 0};
  int reset_sample;

  task automatic drive_stream();
    reset_sample = setting("proc_reset_at");
    foreach (stream_tag[0][n]) begin
      if (n == setting("ready_off_at"))
        ready_off = 1'b1;
      if (n == setting("ready_on_at"))
        ready_off = 1'b0;
      if (n == reset_sample) begin
        for (int b = 0; b < 2; b++)
          reset_held[b] = int'(held[b]);
        proc_rst <= 1'b1;
        repeat (8) @(posedge proc_clk);
        proc_rst <= 1'b0;
      end
      @(posedge proc_clk);
      capture_ready[0] <= !(n >= setting("capture_down_at")
                            && n < setting("capture_down_at") + setting("capture_down_samples"));
      for (int b = 0; b < 2; b++) begin
        sample_valid[b] <= 1'b1;
        samples[b]      <= stream_row[b][n];
        sample_tag[b]   <= stream_tag[b][n];
      end
      @(posedge proc_clk);
      sample_valid <= '0;
      if (n % 2 == 1)
        @(posedge proc_clk);
    end
  endtask

  // Receiver with random stalls. A frame cut by link_rst is dropped.
  byte unsigned payload [$];
  int           frames_seen    [2] = '{0, 0};
  int           last_index     [2] = '{-1, -1};
  int           next_number    [2] = '{0, 0};
  int           cut_frames     = 0;
  int           stall          = 0;

  always @(posedge link_clk) begin
    if (stall > 0)
      stall <= stall - 1;
    else if (chance(2))
      stall <= pick(1, 40);
    snapshot_ready <= stall == 0 && !ready_off && chance(setting("ready_percent"));
  end

  function automatic logic [63:0] field(input int first, input int count);
    logic [63:0] value;
    value = '0;
    for (int k = 0; k < count; k++)
      value = {value[55:0], payload[first + k]};
    return value;
  endfunction

  task automatic check_frame();
    int                 b;
    int                 index;
    logic [63:0]        timestamp;
    logic [511:0][11:0] got;
    string              difference;

    if (payload.size() != PAYLOAD_BYTES) begin
      note_item("snapshot frame", -1, $sformatf("%0d bytes", payload.size()));
      return;
    end
    b = int'(field(4, 2));
    difference = "";
    if (field(0, 4) != {16'h0301, module_id})
      difference = $sformatf("header %08h", field(0, 4));
    else if (b > 1 || field(6, 2) != 32 || field(17, 3) != 0)
      difference = $sformatf("block %0d, samples %0d", b, field(6, 2));
    if (difference != "") begin
      note_item("snapshot frame", -1, difference);
      return;
    end

    // Find the trigger from the timestamp
    timestamp = field(8, 8);
    index = -1;
    foreach (trigger_tags[b][k])
      if (64'(trigger_tags[b][k]) - 64'(offset) == timestamp)
        index = k;
    for (int k = 0; k < 512; k++)
      got[k] = {payload[24 + 2*k][3:0], payload[25 + 2*k]};

    // The due count restarts at proc_rst, so the spacing rule starts again
    if (index >= 0 && last_index[b] >= 0 && reset_sample >= 0
        && trigger_tags[b][last_index[b]] < stream_tag[b][reset_sample]
        && trigger_tags[b][index] >= stream_tag[b][reset_sample])
      last_index[b] = -1;

    if (index < 0)
      difference = $sformatf("no block trigger at timestamp %0h", timestamp);
    else if (setting("exact") != 0 && (frames_seen[b] >= expected_taken[b].size()
                                        || expected_taken[b][frames_seen[b]] != index))
      difference = $sformatf("trigger %0d was not the one due", index);
    else if (last_index[b] >= 0 && index - last_index[b] < int'(divider) + 1)
      difference = $sformatf("trigger %0d only %0d after the last snapshot", index,
                             index - last_index[b]);
    else if (field(20, 4) != 64'(next_number[b]))
      difference = $sformatf("number %0d where %0d was next", field(20, 4), next_number[b]);
    else if (payload[16] != {5'd0, unsynchronized[b], 2'd0})
      difference = $sformatf("flags %02h", payload[16]);
    else if (got != trigger_window[b][index])
      for (int k = 0; k < 512; k++)
        if (got[k] != trigger_window[b][index][k]) begin
          difference = $sformatf("channel %0d sample %0d expected %03h got %03h", k / 32,
                                 k % 32, trigger_window[b][index][k], got[k]);
          break;
        end
    // A snapshot held through proc_rst arrives first after it
    if (difference == "" && reset_held[b] == 1) begin
      if (64'(trigger_tags[b][index]) >= 64'(stream_tag[b][reset_sample]))
        difference = $sformatf("snapshot held through proc_rst lost, trigger %0d came first",
                               index);
      reset_held[b] = 3;
    end
    note_item($sformatf("block %0d snapshot", b), frames_seen[b], difference);
    frames_seen[b]++;
    next_number[b]++;
    if (index >= 0)
      last_index[b] = index;

  endtask

  always @(posedge link_clk) begin
    if (link_rst) begin
      if (payload.size() > 0)
        cut_frames++;
      payload.delete();
    end else if (snapshot_valid && snapshot_ready) begin
      payload.push_back(snapshot_byte);
      if (snapshot_last) begin
        check_frame();
        payload.delete();
      end else if (payload.size() >= PAYLOAD_BYTES) begin
        violation("snapshot frame without its last byte");
        payload.delete();
      end
    end
  end

  // Cut one frame with a link reset once the given number of bytes is in
  task automatic cut_frame(input int bytes);
    while (payload.size() < bytes)
      @(posedge link_clk);
    link_rst <= 1'b1;
    repeat (5) @(posedge link_clk);
    link_rst <= 1'b0;
  endtask

  // Reset the link side in the first cycle after the last byte of a frame
  task automatic cut_after_frame(input int frame);
    while (frames_seen[0] + frames_seen[1] < frame)
      @(posedge link_clk);
    link_rst <= 1'b1;
    repeat (5) @(posedge link_clk);
    link_rst <= 1'b0;
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    for (int k = 0; k < 200000 && quiet < 3000; k++) begin
      @(posedge link_clk);
      quiet = held != 0 || snapshot_valid || payload.size() > 0 ? 0 : quiet + 1;
    end
  endtask

  initial begin
    start_bench("snapshot");
    read_config();
    read_samples(0, "samples_a.txt");
    read_samples(1, "samples_b.txt");
    read_snapshots(0, "snapshots_a.txt");
    read_snapshots(1, "snapshots_b.txt");
    divider = 16'(setting("divider"));
    offset  = TAG_BITS'(setting("offset"));
    $display("snapshot: %0d and %0d triggers, divider %0d, %0d and %0d snapshots due",
             trigger_tags[0].size(), trigger_tags[1].size(), divider,
             expected_taken[0].size(), expected_taken[1].size());

    repeat (4) @(posedge proc_clk);
    proc_rst <= 1'b0;
    link_rst <= 1'b0;
    enable   <= 1'b1;
    fork
      drive_stream();
      if (setting("cut_after") > 0)
        cut_frame(setting("cut_after"));
      if (setting("cut_after_frame") > 0)
        cut_after_frame(setting("cut_after_frame"));
    join
    wait_quiet();

    for (int b = 0; b < 2; b++) begin
      if (setting("exact") != 0)
        expect_count($sformatf("block %0d snapshots", b), expected_taken[b].size(),
                     frames_seen[b]);
      expect_count($sformatf("block %0d SNAPSHOTS", b), frames_seen[b], snapshot_count[b]);
    end
    expect_count("frames cut by the link reset", setting("cut_after") > 0, cut_frames);
    if (setting("proc_reset_at") >= 0)
      for (int b = 0; b < 2; b++)
        expect_count($sformatf("block %0d snapshot held through proc_rst and sent", b), 3,
                     reset_held[b]);
    $display("snapshot: %0d and %0d snapshots received, %0d cut", frames_seen[0],
             frames_seen[1], cut_frames);
    finish_bench();
  end

  initial begin
    #(64'd400_000_000);
    violation("time-out");
    finish_bench();
  end

endmodule
