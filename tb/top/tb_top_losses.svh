// Clock losses, sample clock pulses, capture latency and the proc_clk outage

  // 10 ns less 10 ps, because the PLL model rounds its edges to whole
  // picoseconds
  localparam realtime SAMPLE_CLOCK_MIN  = 9990.0;
  localparam longint  CAPTURE_LATENCY_OFFSET = 'h0C;
  localparam longint  CLOCK_LOSSES_ADDRESS   = 'h0047;
  localparam int      LATENCY_DEFAULT        = 41;
  localparam int      LATENCY_NEW            = 43;

  // The interface document gives about 3.2 ms for the reset values of the
  // training settings and about 1.1 ms for the short build's 16 training
  // words. A tenth is allowed on top for "about" and the 10 us polling.
  localparam realtime PROC_OUTAGE_LIMIT = 1210.0 * 1.0e6;

  // High and low times of both sample clock pins
  realtime width_edge [2] = '{-1.0, -1.0};
  longint  width_checks   = 0;
  int      width_errors   = 0;

  always @(adc_a_sample_clk)
    sample_clock_edge(0, adc_a_sample_clk);

  always @(adc_b_sample_clk)
    sample_clock_edge(1, adc_b_sample_clk);

  function automatic void sample_clock_edge(input int pin, input logic level);
    if (level !== 1'b0 && level !== 1'b1) begin
      width_edge[pin] = -1.0;
      return;
    end
    if (width_edge[pin] >= 0.0)
      judge_sample_width(pin, !level, $realtime - width_edge[pin]);
    width_edge[pin] = $realtime;
  endfunction

  function automatic void judge_sample_width(input int pin, input bit high, input realtime length);
    width_checks++;
    if (length < SAMPLE_CLOCK_MIN) begin
      width_errors++;
      if (width_errors <= show_limit)
        $display("tb: FAIL sample_clock_width at %0.3f us: ADC %s sample clock %s for %0.3f ns",
                 now_us(), pin ? "B" : "A", high ? "high" : "low", length / 1000.0);
    end
  endfunction

  // Called from finish_run. A run without a single edge fails the check.
  function automatic void report_sample_width();
    check_pass["sample_clock_width"] = int'(width_checks - width_errors);
    check_fail["sample_clock_width"] = width_errors + (width_checks == 0 ? 1 : 0);
    if (width_checks == 0)
      $display("tb: FAIL sample_clock_width: no sample clock edge seen");
  endfunction

  // Rising edges of either pin while the bench waits for the restart after a
  // reference loss. Only the edge at local time 2 may come before the
  // regular clock.
  realtime quiet_edges [$];

  always @(posedge adc_a_sample_clk)
    if (awaiting_restart)
      quiet_edges.push_back($realtime);

  always @(posedge adc_b_sample_clk)
    if (awaiting_restart)
      quiet_edges.push_back($realtime);

  function automatic void restart_confirmed(input realtime first_edge);
    int      extra;
    realtime earliest;
    extra    = 0;
    earliest = -1.0;
    foreach (quiet_edges[index])
      if (quiet_edges[index] < first_edge - 1000.0) begin
        extra++;
        if (earliest < 0.0)
          earliest = quiet_edges[index];
      end
    quiet_edges.delete();
    judge_sample_quiet(extra, earliest, first_edge);
  endfunction

  function automatic void judge_sample_quiet(input int extra, input realtime earliest,
                                             input realtime restart);
    check("sample_clock_quiet", extra == 0,
          $sformatf("%0d rising sample clock edges before the one at local time 2 (%0.3f us), the first at %0.3f us",
                    extra, restart / US, earliest / US));
  endfunction

  // Parts of the restart stimulus: model tag of each part's first sample
  longint  part_tag [4] = '{-1, -1, -1, -1};
  bit      restart_parts;
  bit      latency_case;
  int      loss_block;

  function automatic void load_parts();
    int    handle;
    string line;
    string words [$];
    handle = open_input("config.txt");
    while ($fgets(line, handle) > 0) begin
      split(line, words);
      if (words.size() == 3 && words[0] == "PART" && words[1].atoi() < 4)
        part_tag[words[1].atoi()] = longint'(hex_value(words[2], 0, words[2].len()));
    end
    $fclose(handle);
    part_tag[1] = model_start_tag;
    if (part_tag[2] < 0)
      $fatal(1, "tb: the case needs the restart stimulus, config.txt names no part 2");
  endfunction

  function automatic realtime part_birth(input int part);
    return zero_time + real'(part_tag[part]) * 10000.0;
  endfunction

  // Part of the model stream that a record belongs to
  function automatic int record_part(input logic [191:0] record);
    longint tick;
    tick = longint'($signed(record[191:128])) / 1024;
    for (int part = 3; part >= 2; part--)
      if (part_tag[part] >= 0 && tick >= part_tag[part] - 4)
        return part;
    return 1;
  endfunction

  initial begin
    restart_parts = $test$plusargs("restart_parts");
    latency_case  = $test$plusargs("latency_case");
    if (!$value$plusargs("loss_block=%d", loss_block))
      loss_block = 0;
  end

  // Outage windows in birth time, and the other block's records meanwhile
  realtime outage_from [2] = '{-1.0, -1.0};
  realtime outage_to [2]   = '{-1.0, -1.0};
  int      outage_records  = 0;
  realtime flow_from       = -1.0;
  realtime flow_to         = -1.0;
  int      flow_count      = 0;
  realtime flow_latency    = 0.0;
  int      after_count [4] = '{0, 0, 0, 0};

  // Every record that arrives, before it is matched
  function automatic void loss_record(input int block, input realtime birth,
                                      input realtime finish);
    if (outage_from[block] >= 0.0 && birth >= outage_from[block]
        && (outage_to[block] < 0.0 || birth < outage_to[block]))
      judge_outage_record(block, birth);
    if (flow_from >= 0.0 && block != loss_block && birth >= flow_from
        && (flow_to < 0.0 || birth < flow_to)) begin
      flow_count++;
      if (finish - birth > flow_latency)
        flow_latency = finish - birth;
    end
  endfunction

  function automatic void judge_outage_record(input int block, input realtime birth);
    outage_records++;
    check("outage_quiet", 0, $sformatf("a record of block %s born at %0.3f us, inside the outage",
                                       block ? "B" : "A", birth / US));
  endfunction

  function automatic void judge_flow(input int count, input realtime latency);
    check("other_block_flow", count > 0 && latency <= LATENCY_LIMIT,
          $sformatf("%0d records of the other block born during the outage, latest after %0.2f us",
                    count, latency / US));
  endfunction

  // Records with the tag base of CAPTURE_LATENCY 41 or 43. The base moves by
  // the even part of the change, so the timestamps move by 2 ticks.
  int      latency_shift [4] = '{-1, -1, -1, -1};
  longint  latency_step = -2048 * ((LATENCY_NEW - LATENCY_DEFAULT) / 2);

  function automatic bit latency_equal(input logic [191:0] want, input logic [191:0] got);
    logic [191:0] mask;
    longint       difference;
    if (!latency_case || got[RECORD_FLAG_BLOCK] || want[RECORD_FLAG_BLOCK]
        || record_part(want) == 1)
      return want == got;
    mask          = '1;
    mask[191:128] = '0;
    difference    = longint'($signed(got[191:128]) - $signed(want[191:128]));
    return ((want ^ got) & mask) == '0 && (difference == 0 || difference == latency_step);
  endfunction

  function automatic void loss_matched(input logic [191:0] want, input logic [191:0] got);
    int     part;
    longint difference;
    part = record_part(want);
    if (!restart_parts || (loss_block < 2 && want[RECORD_FLAG_BLOCK] != loss_block))
      return;
    after_count[part]++;
    if (!latency_case || got[RECORD_FLAG_BLOCK] || part == 1)
      return;
    difference = longint'($signed(got[191:128]) - $signed(want[191:128]));
    judge_latency_part(part, difference, latency_shift[part]);
    if (latency_shift[part] == -1)
      latency_shift[part] = int'(difference);
  endfunction

  // Part 2 follows the write during the alignment, part 3 the CAPTURE_TRAIN
  function automatic void judge_latency_part(input int part, input longint difference,
                                             input longint first);
    if (part == 2)
      check("latency_one_value", (difference == 0 || difference == latency_step)
            && (first == -1 || difference == first),
            $sformatf("timestamp %0d off the model where the first record of the alignment was %0d off",
                      difference, first));
    else
      check("latency_new_value", difference == latency_step,
            $sformatf("timestamp %0d off the model after CAPTURE_TRAIN, %0d expected", difference,
                      latency_step));
  endfunction

  // CLOCKS, CLOCK_LOSSES, STATUS and one block's CAPTURE_STATUS in one request
  task automatic loss_reading(input string label, input int block,
                              output longint unsigned clocks, output longint unsigned losses,
                              output longint unsigned status, output longint unsigned capture);
    byte_queue_t response;
    bit          ok;
    operations_clear();
    operation_read(CLOCKS_ADDRESS);
    operation_read(CLOCK_LOSSES_ADDRESS);
    operation_read(STATUS_ADDRESS);
    operation_read(block_address(block, CAPTURE_STATUS_OFFSET));
    transact(label, response, ok);
    clocks  = result_word(response, 0);
    losses  = result_word(response, 1);
    status  = result_word(response, 2);
    capture = result_word(response, 3);
    $display("tb: %s: CLOCKS %02x, CLOCK_LOSSES %0d, STATUS %08x, CAPTURE_STATUS %s %08x",
             label, clocks, losses, status, block ? "B" : "A", capture);
  endtask

  function automatic void judge_loss_clocks(input string label, input longint unsigned clocks,
                                            input longint unsigned want);
    check("loss_clocks", clocks == want, $sformatf("%s: CLOCKS %02x where %02x was expected",
                                                   label, clocks, want));
  endfunction

  function automatic void judge_loss_count(input string label, input longint unsigned earlier,
                                           input longint unsigned later);
    check("loss_count", later == earlier + 1,
          $sformatf("%s: CLOCK_LOSSES went from %0d to %0d over one loss", label, earlier, later));
  endfunction

  function automatic void judge_loss_aligned(input string label, input longint unsigned status,
                                             input int block, input bit aligned);
    check("loss_aligned", status[2 + block] == aligned,
          $sformatf("%s: STATUS %08x, ADC %s aligned bit not %0d", label, status,
                    block ? "B" : "A", aligned));
  endfunction

  // Capture status fields of "ADC lane capture", section "Status"
  function automatic void judge_capture_lost(input string label, input longint unsigned capture);
    check("loss_capture_status", !capture[0] && capture[3] && !capture[4],
          $sformatf("%s: CAPTURE_STATUS %08x, not in reset without its bit clock", label,
                    capture));
  endfunction

  function automatic void judge_capture_back(input string label, input longint unsigned earlier,
                                             input longint unsigned later, input int losses);
    check("loss_capture_status", later[2:0] == 3'b111 && !later[3] && later[4]
          && later[29:26] == 4'(earlier[29:26] + losses) && later[25:22] == earlier[25:22],
          $sformatf("%s: CAPTURE_STATUS %08x after %08x, %0d bit clock losses between", label,
                    later, earlier, losses));
  endfunction

  function automatic void judge_retrain(input string label, input bit aligned,
                                        input realtime at, input realtime deadline);
    check("retrain_in_time", aligned && at < deadline,
          $sformatf("%s: aligned %0d at %0.3f us, the next part starts at %0.3f us", label,
                    aligned, at / US, deadline / US));
  endfunction

  function automatic void judge_latency_write(input longint unsigned status, input int block);
    check("latency_write_in_alignment", !status[2 + block],
          $sformatf("STATUS %08x after the CAPTURE_LATENCY write, the capture had aligned", status));
  endfunction

  function automatic void judge_loss_drops(input longint unsigned drops_reset,
                                           input longint unsigned drops_output);
    check("loss_drops", drops_reset <= 1 && drops_output == 0,
          $sformatf("DROPS_RESET %0d and DROPS_OUTPUT %0d over one bit clock loss", drops_reset,
                    drops_output));
  endfunction

  function automatic void judge_records_after(input int part, input int count);
    check("records_after_restart", count > 0,
          $sformatf("no record of part %0d arrived after the restart", part));
  endfunction

  function automatic void judge_pause_unseen(input realtime first_start, input realtime from);
    check("rx_loss_pause_unseen", first_start >= 0.0 && first_start - from <= 40.0 * US,
          first_start < 0.0 ? "no frame after a PAUSE sent while rx_clk was stopped"
          : $sformatf("first frame %0.2f us after the PAUSE could take effect", (first_start - from) / US));
  endfunction

  function automatic void judge_proc_outage(input bit seen_clear, input bit aligned,
                                            input realtime length);
    check("proc_outage_aligned", seen_clear && aligned,
          $sformatf("STATUS bits 2 and 3 seen clear %0d, set again %0d", seen_clear, aligned));
    check("proc_outage_time", aligned && length <= PROC_OUTAGE_LIMIT,
          $sformatf("both captures aligned %0.1f us after the reset, limit %0.0f us",
                    length / US, PROC_OUTAGE_LIMIT / US));
  endfunction

  // Poll STATUS until the aligned bit of a block (or both) is set, until a deadline
  task automatic wait_aligned_bits(input longint unsigned bits, input realtime deadline,
                                   output bit seen_clear, output bit aligned,
                                   output longint unsigned status);
    byte_queue_t response;
    seen_clear = 0;
    aligned    = 0;
    while ($realtime < deadline && !aligned) begin
      execute("status", "response", response);
      status = read_value(response);
      if ((status & bits) == 0)
        seen_clear = 1;
      if (seen_clear && (status & bits) == bits)
        aligned = 1;
      else
        #(10.0 * US);
    end
  endtask

  // Local time of a model tag, in simulation time from now
  function automatic realtime tag_time(input longint tag);
    return $realtime + real'(stream_tag + tag - model_start_tag - local_time) * 10000.0;
  endfunction

  task automatic wait_stream_us(input real at_us);
    wait_model_tag(model_start_tag + longint'(at_us * 100.0));
  endtask

  // PAUSE frame that the module must not see, so not counted as sent
  task automatic unseen_pause(input int quanta);
    byte_queue_t frame;
    frame = hex_bytes(request_text["pause"]);
    frame[HEADER + 2] = 8'(quanta >> 8);
    frame[HEADER + 3] = 8'(quanta);
    refresh_fcs(frame);
    host_tx.send(frame);
  endtask

  // rx_clk stops at the RGMII pins for 10 us. A PAUSE and a request queued
  // meanwhile go out when it restarts, while the receive side is still held.
  task automatic rx_loss();
    longint unsigned clocks;
    longint unsigned losses_before;
    longint unsigned losses;
    longint unsigned status;
    longint unsigned capture;
    byte_queue_t     response;
    bit              answered;
    realtime         back;

    loss_reading("before the rx_clk loss", 0, clocks, losses_before, status, capture);
    host_tx.running = 0;
    $display("tb: RXC stopped at %0.3f us", now_us());
    #(5.0 * US);
    unseen_pause(65535);
    send_request("read_id", next_sequence);
    #(5.0 * US);
    host_tx.running = 1;
    back = $realtime;
    $display("tb: RXC restarted at %0.3f us", now_us());
    take_response(RESPONSE_LIMIT, answered, response);
    judge_unanswered("rx_loss_unseen", answered);
    watch_after = host_tx.last_frame_end + 13.0 * US;
    #(watch_after + 40.0 * US - $realtime);
    judge_pause_unseen(first_start_after, watch_after);

    // Once rx_clk counts as present again the same number is executed
    #(back + 100.0 * US - $realtime);
    exchange("read_id", next_sequence, "read_id", (next_sequence + 1) % 65536, "rx_loss_back",
             RESPONSE_LIMIT, answered, response);
    if (answered)
      next_sequence = (next_sequence + 1) % 65536;
    send_pause(0);
    loss_reading("after the rx_clk loss", 0, clocks, losses, status, capture);
    judge_loss_clocks("after the rx_clk loss", clocks, 'h3F);
    judge_loss_count("rx_clk", losses_before, losses);
  endtask

  // One block's bit clock stops at its pin for 10 us in mid-traffic
  task automatic bit_clock_loss(input int block);
    longint unsigned clocks;
    longint unsigned losses_before;
    longint unsigned losses;
    longint unsigned status;
    longint unsigned capture_before;
    longint unsigned capture;
    bit              seen_clear;
    bit              aligned;
    realtime         stop;
    realtime         deadline;
    string           label;

    label = block ? "ADC B bit clock" : "ADC A bit clock";
    loss_reading({"before the ", label, " loss"}, block, clocks, losses_before, status,
                 capture_before);
    stop                = $realtime;
    inexact_from[block] = stop - 3.0 * US;
    inexact_to[block]   = part_birth(2);
    outage_from[block]  = stop;
    outage_to[block]    = -1.0;
    flow_from           = stop;
    adc_clock_on[block] = 1'b0;
    $display("tb: %s stopped at %0.3f us", label, now_us());

    #(5.0 * US);
    loss_reading({"during the ", label, " loss"}, block, clocks, losses, status, capture);
    judge_loss_clocks({"during the ", label, " loss"}, clocks, 'h3F & ~(64'h10 << block));
    judge_loss_aligned({"during the ", label, " loss"}, status, block, 0);
    judge_capture_lost({"during the ", label, " loss"}, capture);
    #(stop + 10.0 * US - $realtime);
    adc_clock_on[block] = 1'b1;
    $display("tb: %s restarted at %0.3f us", label, now_us());

    // A CAPTURE_LATENCY write while the lanes train again
    if (latency_case) begin
      #(150.0 * US);
      setting("CAPTURE_LATENCY", block_address(block, CAPTURE_LATENCY_OFFSET), LATENCY_NEW);
      loss_reading("after the CAPTURE_LATENCY write", block, clocks, losses, status, capture);
      judge_latency_write(status, block);
    end

    // The lanes train again before the next part of the stream
    deadline = tag_time(part_tag[2]) - 2.0 * US;
    wait_aligned_bits(64'h4 << block, deadline, seen_clear, aligned, status);
    outage_to[block] = $realtime;
    flow_to          = $realtime;
    judge_retrain(label, aligned, $realtime, deadline);
    $display("tb: %s lanes aligned again at %0.3f us, %0.1f us after the stop", label, now_us(),
             ($realtime - stop) / US);
    loss_reading({"after the ", label, " loss"}, block, clocks, losses, status, capture);
    judge_loss_clocks({"after the ", label, " loss"}, clocks, 'h3F);
    judge_loss_count(label, losses_before, losses);
    judge_loss_aligned({"after the ", label, " loss"}, status, block, 1);
    judge_capture_back({"after the ", label, " loss"}, capture_before, capture, 1);
  endtask

  // CAPTURE_TRAIN after part 2, so that part 3 has the new tag base
  task automatic latency_retrain(input int block);
    longint unsigned clocks;
    longint unsigned losses;
    longint unsigned status;
    longint unsigned capture;
    bit              seen_clear;
    bit              aligned;
    realtime         deadline;

    wait_model_tag(part_tag[2] + 7500);
    inexact_from[block] = $realtime;
    inexact_to[block]   = part_birth(3);
    outage_from[block]  = $realtime;
    outage_to[block]    = -1.0;
    setting("CAPTURE_TRAIN", block_address(block, CAPTURE_TRAIN_OFFSET), 1);
    deadline = tag_time(part_tag[3]) - 2.0 * US;
    wait_aligned_bits(64'h4 << block, deadline, seen_clear, aligned, status);
    outage_to[block] = $realtime;
    judge_retrain("CAPTURE_TRAIN", aligned && seen_clear, $realtime, deadline);
    $display("tb: lanes of block %s aligned again at %0.3f us after CAPTURE_TRAIN",
             block ? "B" : "A", now_us());
  endtask

  task automatic clock_loss_case();
    load_parts();
    if (loss_block == 1) begin
      wait_stream_us(15.0);
      rx_loss();
      wait_stream_us(140.0);
    end else
      wait_stream_us(60.0);
    bit_clock_loss(loss_block);
    if (latency_case)
      latency_retrain(loss_block);
  endtask

  // proc_clk reset of reset_proc: both captures train again, and no record
  // is born until they are aligned
  task automatic proc_outage_begin(input realtime start);
    if (!restart_parts)
      return;
    load_parts();
    for (int block = 0; block < 2; block++) begin
      inexact_to[block]  = part_birth(2);
      outage_from[block] = start;
      outage_to[block]   = -1.0;
    end
  endtask

  task automatic proc_outage_end(input realtime reset_end);
    bit              seen_clear;
    bit              aligned;
    longint unsigned status;
    if (!restart_parts)
      return;
    wait_aligned_bits(64'hC, tag_time(part_tag[2]) - 2.0 * US, seen_clear, aligned, status);
    outage_to[0] = $realtime;
    outage_to[1] = $realtime;
    judge_proc_outage(seen_clear, aligned, $realtime - reset_end);
    $display("tb: STATUS %08x at %0.3f us, %0.1f us after the proc_clk reset ended", status,
             now_us(), ($realtime - reset_end) / US);
  endtask

  // After the counters
  task automatic loss_finish();
    longint unsigned value [2][8];
    if (!restart_parts)
      return;
    check("outage_quiet", outage_records == 0 && outage_from[0] + outage_from[1] > -2.0,
          "no outage was made");
    if (run_case == "clock_loss") begin
      judge_flow(flow_count, flow_latency);
      for (int index = 6; index < 8; index++)
        value[loss_block][index] = field(counters_before, RESPONSE_RESULTS + 4 + 36 * loss_block
                                         + 4 * index, 4);
      judge_loss_drops(value[loss_block][6], value[loss_block][7]);
    end
    for (int part = 2; part < 4; part++)
      if (part_tag[part] >= 0)
        judge_records_after(part, after_count[part]);
    if (latency_case)
      $display("tb: block A timestamps %0d off the model after the write, %0d after CAPTURE_TRAIN",
               latency_shift[2], latency_shift[3]);
  endtask
