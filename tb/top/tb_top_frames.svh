// Transmitted frames, records and latency

  localparam logic [47:0] DEST_MAC   = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] MODULE_MAC = 48'h0200_0000_0001;

  // Scatter score, record bytes 18 and 19
  localparam int          SCORE_LSB  = 32;

  // Record stream state
  int              expected_next    = 0;
  int              missing [2]      = '{0, 0};
  int              received [2]     = '{0, 0};
  int              unchecked [2]    = '{0, 0};
  realtime         inexact_from [2] = '{-1.0, -1.0};
  realtime         inexact_to [2]   = '{-1.0, -1.0};
  int              record_frames    = 0;
  int              last_match       = -1;
  longint unsigned running_count    = 0;
  logic [63:0]     previous_time    = '0;
  int              previous_block   = -1;
  int              inject_frame     = -1;

  // A link_clk reset may cut off the frame on the wire, and the running
  // count starts again at 0 after it
  realtime         cut_from         = -1.0;
  realtime         cut_to           = -1.0;
  int              frames_cut       = 0;
  int              cuts_allowed     = 1;
  int              cut_records [2]  = '{0, 0};
  bit              running_restart  = 0;

  // Latency of every checked record, in 5 us bins up to 100 us
  realtime         latency_max      = 0.0;
  real             latency_sum      = 0.0;
  int              latency_count    = 0;
  int              latency_over     = 0;
  int              latency_exempt   = 0;
  int              histogram [21];
  realtime         exempt_from      = -1.0;
  realtime         exempt_to        = -1.0;
  int              latency_handle   = 0;

  // Frames that must not start while the link is paused
  realtime         quiet_from       = -1.0;
  realtime         quiet_to         = -1.0;
  realtime         first_start_after = -1.0;
  realtime         watch_after      = -1.0;

  // Scores of the records that matched the model
  int              score_compared   = 0;
  int              score_nonzero    = 0;
  int              score_low        = 0;
  int              score_high       = 0;

  // Responses waiting for the request task
  logic [7:0]      response_bytes [$];
  int              response_lengths [$];
  realtime         response_ends [$];
  realtime         response_starts [$];
  int              responses_received = 0;
  int              frames_checked     = 0;

  initial
    foreach (histogram[index])
      histogram[index] = 0;

  initial begin
    forever begin
      byte_queue_t frame;
      int          length;
      realtime     start;
      realtime     finish;
      int          preamble_bad;
      wait (host_rx.frames_decoded > frames_checked);
      frame.delete();
      length       = host_rx.frame_lengths.pop_front();
      start        = host_rx.frame_starts.pop_front();
      finish       = host_rx.frame_ends.pop_front();
      preamble_bad = host_rx.preamble_bad.pop_front();
      for (int index = 0; index < length; index++)
        frame.push_back(host_rx.frame_bytes.pop_front());
      frames_checked++;
      check_frame(frame, start, finish, preamble_bad);
    end
  end

  function automatic void check_frame(input byte_queue_t frame, input realtime start,
                                      input realtime finish, input int preamble_bad);
    // A link_clk reset can cut a frame in its preamble as well
    if (fcs_good(frame) || cut_from < 0.0 || finish < cut_from || finish > cut_to)
      check("preamble", !preamble_bad, "not 7 bytes of 0x55 and 0xD5");

    // Watch the pause window
    if (quiet_from >= 0.0)
      check("pause_quiet", start < quiet_from || start > quiet_to,
            $sformatf("frame started %0.3f us into the pause", (start - quiet_from) / US));
    if (watch_after >= 0.0 && start > watch_after && first_start_after < 0.0)
      first_start_after = start;

    // Corrupt one bit of the third record frame on request
    if (inject_fcs && frame.size() > HEADER && frame[HEADER] == 8'h01) begin
      inject_frame++;
      if (inject_frame == 2) begin
        frame[HEADER + 20] ^= 8'h10;
        $display("tb: injected a bit error into record frame %0d", record_frames);
      end
    end

    if (!replay_frame_seen(frame))
      return;
    if (!fcs_good(frame) && cut_from >= 0.0 && finish >= cut_from && finish <= cut_to) begin
      frames_cut++;
      check("frame_cut", frames_cut <= cuts_allowed,
            $sformatf("%0d frames cut off by %0d link resets", frames_cut, cuts_allowed));
      if (frame.size() > HEADER && frame[HEADER] == 8'h01)
        for (int index = 0; HEADER + 12 + 24 * index + 11 < frame.size() - 4; index++)
          cut_records[frame[HEADER + 12 + 24 * index + 11] & 1]++;
      $display("tb: frame of %0d bytes cut off by the link reset, %0d + %0d records in it",
               frame.size(), cut_records[0], cut_records[1]);
      return;
    end
    if (!fcs_good(frame)) begin
      check("fcs", 0, $sformatf("frame of %0d bytes: %s", frame.size(),
                               bytes_hex(frame, 0, frame.size())));
      return;
    end
    check("fcs", 1);
    check("frame_length", frame.size() >= 64 && frame.size() <= 1518,
          $sformatf("%0d bytes", frame.size()));
    if (frame.size() < 64 || field(frame, 12, 2) != 16'h88B5) begin
      check("frame_type", 0, $sformatf("EtherType %04x", field(frame, 12, 2)));
      return;
    end

    case (frame[HEADER])
      8'h01, 8'h02: begin
        check("frame_type", (frame[HEADER] == 8'h02) == calibration,
              $sformatf("frame type %02x with calibration mode %0d", frame[HEADER], calibration));
        record_frame(frame, start, finish);
      end
      8'h10: begin
        check("frame_type", 1);
        address_response(frame, start);
        foreach (frame[index])
          response_bytes.push_back(frame[index]);
        response_lengths.push_back(frame.size());
        response_ends.push_back(finish);
        response_starts.push_back(start);
        responses_received++;
      end
      default:
        if (!unit_frame(frame, finish))
          check("frame_type", 0, $sformatf("frame type %02x", frame[HEADER]));
    endcase
  endfunction

  function automatic void record_frame(input byte_queue_t frame, input realtime start,
                                       input realtime finish);
    int              count;
    int              size;
    int              used;
    int              payload;
    longint unsigned running;
    bit              padding_zero;

    check("frame_header", address_allowed(0, field(frame, 0, 6), start)
          && address_allowed(1, field(frame, 6, 6), start) && frame[HEADER + 1] == 8'h01 && field(frame, HEADER + 2, 2) == 1
          && field(frame, HEADER + 10, 2) == 0,
          $sformatf("header %s", bytes_hex(frame, 0, HEADER + 12)));

    judge_address("record frame", field(frame, 0, 6), field(frame, 6, 6), start);

    size  = frame[HEADER] == 8'h02 ? 64 : 24;
    count = int'(field(frame, HEADER + 8, 2));
    check("record_count", count >= 1 && count <= (size == 64 ? 23 : 61),
          $sformatf("%0d records", count));

    running = field(frame, HEADER + 4, 4);
    if (running_restart) begin
      check("running_restart", running == 0,
            $sformatf("running count %0d in the first frame after the link reset", running));
      running_count   = 0;
      running_restart = 0;
    end
    check("running_count", running == running_count,
          $sformatf("running count %0d where %0d was expected", running, running_count));
    running_count = (running + count) % 64'h1_0000_0000;

    // Payload holds the header and records, padded with zeros to 46 bytes
    used    = 12 + size * count;
    payload = frame.size() - HEADER - 4;
    padding_zero = 1;
    for (int index = HEADER + used; index < frame.size() - 4; index++)
      if (frame[index] != 0)
        padding_zero = 0;
    check("padding", payload == (used > 46 ? used : 46) && padding_zero,
          $sformatf("payload %0d bytes for %0d records", payload, count));
    if (payload < used)
      return;

    for (int index = 0; index < count; index++) begin
      logic [191:0] record;
      logic [319:0] integrals;
      for (int position = 0; position < 24; position++)
        record[191 - 8 * position -: 8] = frame[HEADER + 12 + size * index + position];
      check_record(record, finish);

      // The integrals of a calibration record against the matched record
      if (size == 64 && last_match >= 0) begin
        for (int position = 0; position < 40; position++)
          integrals[319 - 8 * position -: 8] = frame[HEADER + 12 + size * index + 24 + position];
        check("calibration_integrals", integrals == expected_integrals[last_match],
              $sformatf("record %0d: %080x where %080x was expected", last_match, integrals,
                        expected_integrals[last_match]));
      end
    end
    record_frames++;
  endfunction

  function automatic bit record_exact(input int block, input realtime birth);
    return inexact_from[block] < 0.0 || birth < inexact_from[block]
           || (inexact_to[block] >= 0.0 && birth >= inexact_to[block]);
  endfunction

  function automatic void check_record(input logic [191:0] record, input realtime finish);
    int          block;
    logic [63:0] time_field;
    realtime     birth;
    realtime     latency;
    bit          exempt;
    int          found;

    block      = int'(record[96]);
    time_field = record[191:128];
    birth      = birth_time(record);
    received[block]++;
    loss_record(block, birth, finish);
    link_cuts_record(record, birth, finish);

    // Order across both blocks: time, then block A on a tie
    check("record_order", previous_block < 0 || $signed(time_field) > $signed(previous_time)
          || (time_field == previous_time && previous_block == 0 && block == 1)
          || order_exempt(record),
          $sformatf("block %0d time %0d after block %0d time %0d", block, $signed(time_field),
                    previous_block, $signed(previous_time)));
    previous_time  = time_field;
    previous_block = block;

    // Latency from the timestamp to the end of the frame
    latency = finish - birth;
    exempt  = (birth >= exempt_from && birth <= exempt_to) || latency_exempt_record(record);
    if (latency_handle != 0)
      $fdisplay(latency_handle, "%0d %0d %0.1f %0d", block, $signed(time_field),
                latency / 1000.0, exempt);
    if (exempt)
      latency_exempt++;
    else begin
      latency_count++;
      latency_sum += latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < 0.0 || latency > LATENCY_LIMIT)
        latency_over++;
      if (latency < 0.0)
        histogram[0]++;
      else
        histogram[latency >= LATENCY_LIMIT ? 20 : int'($floor(latency / (5.0 * US)))]++;
    end

    // Match against the model, skipping records that the module dropped
    last_match = -1;
    if (!record_exact(block, birth)) begin
      unchecked[block]++;
      return;
    end
    found = -1;
    for (int index = expected_next; index < expected.size() && index < expected_next + 4096; index++)
      if (record_equal(expected[index], record, index)) begin
        found = index;
        break;
      end
    if (found < 0) begin
      check("record_match", 0, $sformatf("record %0d of block %s has no match: %048x (next expected %048x)",
                                       received[0] + received[1] - 1, block ? "B" : "A", record,
                                       expected_next < expected.size() ? expected[expected_next] : '0));
      judge_score_only(record);
      return;
    end
    check("record_match", 1);
    count_score(record);
    last_match = found;
    record_matched(found, record, finish);
    for (int index = expected_next; index < found; index++)
      skip_expected(index);
    expected_next = found + 1;
  endfunction

  function automatic int signed_score(input logic [191:0] record);
    return int'($signed(record[SCORE_LSB +: 16]));
  endfunction

  function automatic void count_score(input logic [191:0] record);
    int score;
    score = signed_score(record);
    check("score_match", 1);
    if (score_compared == 0 || score < score_low)
      score_low = score;
    if (score_compared == 0 || score > score_high)
      score_high = score;
    score_compared++;
    if (score != 0)
      score_nonzero++;
  endfunction

  // A record without a match that equals an expected record in every byte
  // but the score fails score_match as well, so that a wrong score is named
  function automatic void judge_score_only(input logic [191:0] record);
    logic [191:0] want;
    for (int index = expected_next; index < expected.size() && index < expected_next + 4096; index++)
      for (int list = 0; list < 2; list++) begin
        if (list == 1 && !((weight_case || score_case) && index < expected_new.size()))
          continue;
        want = list ? expected_new[index] : expected[index];
        want[SCORE_LSB +: 16] = record[SCORE_LSB +: 16];
        if (record_equal(want, record)) begin
          want = list ? expected_new[index] : expected[index];
          check("score_match", 0, $sformatf("record %0d of block %s equals expected record %0d but for its score %0d, where the model has %0d",
                                            received[0] + received[1] - 1,
                                            record[96] ? "B" : "A", index,
                                            signed_score(record), signed_score(want)));
          return;
        end
      end
  endfunction

  function automatic void report_scores();
    $display("tb: scores of %0d records equal to the model's, %0d of them not 0, from %0d to %0d",
             score_compared, score_nonzero, score_low, score_high);
  endfunction

  function automatic void skip_expected(input int index);
    int block;
    block = int'(expected[index][96]);
    if (record_exact(block, birth_time(expected[index]))) begin
      missing[block]++;
      if (missing[0] + missing[1] <= show_limit)
        $display("tb: expected record %0d of block %s did not arrive: %048x", index,
                 block ? "B" : "A", expected[index]);
    end
  endfunction

  function automatic void report_latency();
    string line;
    check("latency", latency_count > 0 && latency_over == 0,
          $sformatf("%0d of %0d records over 100 us or born after their frame", latency_over,
                    latency_count));
    if (latency_count == 0)
      return;
    $display("tb: latency of %0d records: mean %0.2f us, max %0.2f us, %0d exempt after a pause",
             latency_count, latency_sum / latency_count / US, latency_max / US, latency_exempt);
    line = "tb: latency histogram (5 us bins):";
    foreach (histogram[index])
      if (histogram[index] != 0)
        line = {line, $sformatf(" %0d-%0d:%0d", 5 * index, 5 * index + 5, histogram[index])};
    $display("%s", line);
  endfunction
