  // Frame sources and the receiver behind the MAC

  typedef byte unsigned byte_queue_t [$];

  // Record content follows from its number, so the receiver can check it
  function automatic byte_queue_t make_record(input int id, input bit block);
    byte_queue_t record;
    for (int i = 0; i < 24; i++)
      record.push_back(8'((id * 37 + i * 11) ^ (id >> 8)));
    for (int i = 0; i < 8; i++)
      record[i] = 8'(id >> (8 * (7 - i)));
    record[11] = {7'd0, block};
    return record;
  endfunction

  function automatic byte_queue_t make_record_frame(input int first_id, input int count,
                                                    input bit blocks[$]);
    byte_queue_t frame;
    byte_queue_t record;
    frame = '{8'h01, 8'h01, 8'h00, 8'h01, 8'hAA, 8'hAA, 8'hAA, 8'hAA,
              8'(count >> 8), 8'(count), 8'h00, 8'h00};
    for (int r = 0; r < count; r++) begin
      record = make_record(first_id + r, blocks[r]);
      foreach (record[i])
        frame.push_back(record[i]);
    end
    return frame;
  endfunction

  function automatic byte_queue_t make_snapshot(input int id, input bit block);
    byte_queue_t frame;
    frame = '{8'h03, 8'h01, 8'h00, 8'h01, 8'h00, {7'd0, block}, 8'h00, 8'd32};
    for (int i = 8; i < 24; i++)
      frame.push_back(i == 20 ? 8'(id >> 24) : i == 21 ? 8'(id >> 16) : i == 22 ? 8'(id >> 8) :
                      i == 23 ? 8'(id) : 8'h00);
    for (int i = 0; i < 1024; i++)
      frame.push_back(8'(id * 13 + i * 7));
    return frame;
  endfunction

  function automatic byte_queue_t make_response(input int id);
    byte_queue_t frame;
    frame = '{8'h10, 8'h01, 8'h00, 8'h01, 8'(id >> 8), 8'(id), 8'h77, 8'he1,
              8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
    return frame;
  endfunction

  // Queued frames of each source
  byte_queue_t record_queue   [$];
  byte_queue_t snapshot_queue [$];
  byte_queue_t response_queue [$];
  int          record_index   = 0;
  int          snapshot_index = 0;
  int          response_index = 0;

  // Produced, received, lost and dropped, per block
  int          next_record_id   = 0;
  int          next_snapshot_id = 0;
  int          next_response_id = 0;
  int          produced      [2];
  int          received      [2];
  int          lost          [2];
  int          dropped       [2];
  int          sent_reported [2];
  int          snapshots_produced;
  int          snapshots_received;
  int          snapshots_discarded;
  int          snapshots_sent_reported;
  int          responses_received;
  int          lose_next;
  int          last_record_id;
  int          last_snapshot_id [2];
  longint      running_total;
  bit          loss_happened;

  task automatic clear_scoreboard();
    record_queue.delete();
    snapshot_queue.delete();
    response_queue.delete();
    for (int b = 0; b < 2; b++) begin
      produced[b]      = 0;
      received[b]      = 0;
      lost[b]          = 0;
      dropped[b]       = 0;
      sent_reported[b] = 0;
      last_snapshot_id[b] = -1;
    end
    snapshots_produced      = 0;
    snapshots_received      = 0;
    snapshots_discarded     = 0;
    snapshots_sent_reported = 0;
    responses_received      = 0;
    lose_next               = 0;
    last_record_id          = -1;
    running_total           = 0;
    loss_happened           = 1'b0;
    next_record_id          = 0;
    record_index            = 0;
    snapshot_index          = 0;
    response_index          = 0;
    received_frames.delete();
  endtask

  // Queue a record frame of the given records
  task automatic send_records(input int count, input int block_mode);
    bit blocks [$];
    for (int r = 0; r < count; r++) begin
      blocks.push_back(block_mode == 2 ? bit'(((next_record_id + r) * 7) % 3 == 0) : bit'(block_mode));
      produced[blocks[r]]++;
    end
    record_queue.push_back(make_record_frame(next_record_id, count, blocks));
    next_record_id += count;
  endtask

  task automatic send_snapshot(input bit block);
    snapshot_queue.push_back(make_snapshot(next_snapshot_id, block));
    next_snapshot_id++;
    snapshots_produced++;
  endtask

  task automatic send_response();
    response_queue.push_back(make_response(next_response_id));
    next_response_id++;
  endtask

  // Drive the three streams, one byte per cycle while taken
  always @(posedge link_clk) begin
    if (link_rst) begin
      frame_valid    <= 1'b0;
      snapshot_valid <= 1'b0;
      response_valid <= 1'b0;
      record_index    = 0;
      snapshot_index  = 0;
      response_index  = 0;
    end else begin
      if (frame_valid && frame_ready) begin
        record_index++;
        if (frame_last) begin
          void'(record_queue.pop_front());
          record_index = 0;
        end
      end
      if (record_queue.size() != 0) begin
        frame_valid <= 1'b1;
        frame_byte  <= record_queue[0][record_index];
        frame_last  <= record_index == record_queue[0].size() - 1;
      end else
        frame_valid <= 1'b0;

      if (snapshot_valid && snapshot_ready) begin
        snapshot_index++;
        if (snapshot_last) begin
          void'(snapshot_queue.pop_front());
          snapshot_index = 0;
        end
      end
      if (snapshot_queue.size() != 0) begin
        snapshot_valid <= 1'b1;
        snapshot_byte  <= snapshot_queue[0][snapshot_index];
        snapshot_last  <= snapshot_index == snapshot_queue[0].size() - 1;
      end else
        snapshot_valid <= 1'b0;

      if (response_valid && response_ready) begin
        response_index++;
        if (response_last) begin
          void'(response_queue.pop_front());
          response_index = 0;
        end
      end
      if (response_queue.size() != 0) begin
        response_valid <= 1'b1;
        response_byte  <= response_queue[0][response_index];
        response_last  <= response_index == response_queue[0].size() - 1;
      end else
        response_valid <= 1'b0;
    end
  end

  // Count what the arbiter and the outbound stage report
  always @(posedge link_clk)
    if (!link_rst) begin
      if (record_frame_sent)
        for (int b = 0; b < 2; b++)
          sent_reported[b] += records_sent[b];
      if (drop_add_valid)
        for (int b = 0; b < 2; b++)
          dropped[b] += drop_add[b];
      if (snapshot_discarded)
        snapshots_discarded++;
      if (snapshot_frame_sent)
        snapshots_sent_reported++;
    end

  // Frames as the MAC sends them, kept for the directed steps
  typedef struct {
    int kind;
    int first;
    int count;
    int running;
    int blocks [2];
  } received_t;

  received_t   received_frames [$];
  byte_queue_t payload;
  int          records_behind_response;
  bit          response_waiting;

  // A response that became ready waits behind at most one record frame
  bit response_sending;

  always @(posedge link_clk)
    if (link_rst) begin
      response_waiting        = 1'b0;
      response_sending        = 1'b0;
      records_behind_response = 0;
    end else begin
      if (response_valid && !response_sending && !response_waiting && !response_ready) begin
        response_waiting        = 1'b1;
        records_behind_response = 0;
      end
      if (record_start && response_waiting) begin
        records_behind_response++;
        check("response waits behind one record frame", records_behind_response <= 1,
              "a response waited behind two record frames");
      end
      if (response_valid && response_ready) begin
        response_waiting = 1'b0;
        response_sending = !response_last;
      end
    end

  // Bytes on the wire, with preamble, header, FCS and gap
  longint wire_bytes = 0;

  always @(posedge link_clk)
    if (tx_en)
      wire_bytes++;
    else if (transmitter.state == transmitter.GAP)
      wire_bytes++;

  always @(posedge link_clk)
    if (link_rst)
      payload.delete();
    else if (payload_valid && payload_ready) begin
      payload.push_back(payload_byte);
      if (payload_last) begin
        receive(payload);
        payload.delete();
      end
    end

  task automatic receive(input byte_queue_t frame);
    received_t entry;
    int        count;
    int        id;
    bit        block;
    longint    running;
    byte_queue_t expected;
    entry.kind    = frame[0];
    entry.first   = -1;
    entry.count   = 0;
    entry.running = 0;
    entry.blocks  = '{0, 0};
    if (frame[0] == 8'h01) begin
      count   = {frame[8], frame[9]};
      running = {frame[4], frame[5], frame[6], frame[7]};
      check("record frame length", frame.size() == 12 + 24 * count,
            $sformatf("%0d bytes for %0d records", frame.size(), count));
      check("running count", running == (running_total & 64'hFFFF_FFFF) ^ (fault == 1),
            $sformatf("count %0d, %0d records in earlier frames", running, running_total));
      entry.count   = count;
      entry.running = int'(running);
      for (int r = 0; r < count && frame.size() >= 12 + 24 * (r + 1); r++) begin
        id = {frame[12 + 24 * r + 4], frame[12 + 24 * r + 5], frame[12 + 24 * r + 6],
              frame[12 + 24 * r + 7]};
        block = frame[12 + 24 * r + 11][0];
        if (r == 0)
          entry.first = id;
        check("record order", id > last_record_id,
              $sformatf("record %0d after record %0d", id, last_record_id));
        last_record_id = id;
        expected = make_record(id, block);
        for (int i = 0; i < 24; i++)
          if (frame[12 + 24 * r + i] != expected[i]) begin
            check("record content", 1'b0, $sformatf("record %0d byte %0d", id, i));
            break;
          end
        if (lose_next != 0)
          lost[block]++;
        else
          received[block]++;
        entry.blocks[block]++;
      end
      running_total += count;
      if (lose_next != 0)
        lose_next--;
      else
        received_frames.push_back(entry);
    end else if (frame[0] == 8'h03) begin
      id    = {frame[20], frame[21], frame[22], frame[23]};
      block = frame[5][0];
      expected = make_snapshot(id, block);
      check("snapshot length", frame.size() == 1048, $sformatf("%0d bytes", frame.size()));
      check("snapshot content", frame == expected, $sformatf("snapshot %0d", id));
      check("snapshot order", id > last_snapshot_id[block],
            $sformatf("snapshot %0d after %0d", id, last_snapshot_id[block]));
      last_snapshot_id[block] = id;
      snapshots_received++;
      received_frames.push_back(entry);
    end else begin
      check("response frame", frame[0] == 8'h10 && frame.size() == 13,
            $sformatf("unknown frame of %0d bytes starting %02x %02x %02x %02x %02x %02x at %0t",
                      frame.size(), frame[0], frame[1], frame[2], frame[3], frame[4], frame[5], $time));
      responses_received++;
      received_frames.push_back(entry);
    end
  endtask

  // Wait until nothing is queued, stored or on the way
  task automatic wait_quiet(input int limit_cycles);
    int idle;
    int cycles;
    idle   = 0;
    cycles = 0;
    while (idle < 3000 && cycles < limit_cycles) begin
      @(posedge link_clk);
      cycles++;
      if (record_queue.size() == 0 && snapshot_queue.size() == 0 && response_queue.size() == 0 &&
          !ring_holds_frames && arbiter.owner == arbiter.FREE && !paused &&
          ring.outbound.snapshot_unread == 0 && !ring.outbound.snapshot_read_in_flight &&
          ring.outbound.snapshot_slot_state == 0)
        idle++;
      else
        idle = 0;
    end
    check("path empties", idle >= 3000, $sformatf("still busy after %0d cycles", cycles));
  endtask

  task automatic check_balance(input string label);
    for (int b = 0; b < 2; b++) begin
      check("balance", produced[b] == received[b] + lost[b] + dropped[b] + (fault == 2),
            $sformatf("%s block %0d: %0d produced, %0d received, %0d lost, %0d dropped",
                      label, b, produced[b], received[b], lost[b], dropped[b]));
      check("records sent reported", sent_reported[b] == received[b] + lost[b],
            $sformatf("%s block %0d: %0d reported, %0d on the wire", label, b,
                      sent_reported[b], received[b] + lost[b]));
    end
    check("ring empty", ring_frames == 0, $sformatf("%s: RING_FRAMES %0d", label, ring_frames));
    check("snapshots sent reported", snapshots_sent_reported == snapshots_received,
          $sformatf("%s: %0d reported, %0d received", label, snapshots_sent_reported,
                    snapshots_received));
    if (!loss_happened)
      check("snapshot balance", snapshots_produced == snapshots_received + snapshots_discarded,
            $sformatf("%s: %0d produced, %0d received, %0d discarded", label,
                      snapshots_produced, snapshots_received, snapshots_discarded));
  endtask

  always @(posedge link_clk)
    if (!link_rst && $test$plusargs("trace")) begin
      if (ring.outbound.snapshot_take_slot)
        $display("trace %0t: snapshot start, %0d bytes", $time, ring.outbound.snapshot_bytes);
      if (ring.outbound.done_snapshot)
        $display("trace %0t: snapshot done, descriptor %08x", $time, ring.done_data[31:0]);
      if (ring.outbound.flush)
        $display("trace %0t: flush, snapshot slot %0d", $time, ring.outbound.snapshot_slot_state);
      if (ring.outbound.snapshot_read_fire)
        $display("trace %0t: snapshot read at %06x", $time, ring.outbound.snapshot_read_pointer);
      if (ring.outbound.close_snapshot)
        $display("trace %0t: snapshot written at %06x", $time, ring.outbound.snapshot_write_pointer);
    end

  always @(ring.command_open, ring.done_open, ring.outbound.ring_up, ref_rst)
    if ($test$plusargs("trace"))
      $display("trace %0t: command port %0d, done port %0d, ring up %0d, ref_rst %0d", $time, ring.command_open,
               ring.done_open, ring.outbound.ring_up, ref_rst);

  always @(posedge link_clk)
    if (!link_rst && $test$plusargs("trace")) begin
      if (ring.outbound.start_record_write)
        $display("trace %0t: record ring write starts, stored %0d", $time, ring.outbound.stored);
      if (ring.outbound.close_record)
        $display("trace %0t: record ring write closes", $time);
      if (ring.outbound.start_record_drop)
        $display("trace %0t: record frame discarded", $time);
      if (ring.outbound.take_bypass)
        $display("trace %0t: record frame straight to the MAC", $time);
      if (ring.outbound.take_slot)
        $display("trace %0t: record frame from a slot", $time);
      if (drop_add_valid)
        $display("trace %0t: drop add %0d %0d", $time, drop_add[0], drop_add[1]);
    end
