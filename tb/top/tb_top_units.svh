// Requests, counters and hooks of the unit cases

  localparam logic [47:0] HOST_MAC           = 48'h0200_0000_00FE;
  localparam int          RECORD_FLAG_UNSYNC = 98;
  localparam int          RECORD_FLAG_BLOCK  = 96;

  // Global registers
  localparam longint unsigned CONTROL_ADDRESS          = 'h0002;
  localparam longint unsigned STATUS_ADDRESS           = 'h0003;
  localparam longint unsigned MARKER_NUMBER_ADDRESS    = 'h0030;
  localparam longint unsigned MARKER_TIME_HIGH_ADDRESS = 'h0031;
  localparam longint unsigned REFERENCE_LOSSES_ADDRESS = 'h0033;
  localparam longint unsigned RESYNC_ADDRESS           = 'h0034;
  localparam longint unsigned SYNC_PERIOD_ADDRESS      = 'h0038;
  localparam longint unsigned SYNC_STATUS_ADDRESS      = 'h0039;
  localparam longint unsigned SYNC_ERRORS_ADDRESS      = 'h003A;
  localparam longint unsigned CLOCKS_ADDRESS           = 'h0040;
  localparam longint unsigned RING_FRAMES_ADDRESS      = 'h0048;
  localparam longint unsigned SNAPSHOT_FRAMES_ADDRESS  = 'h004A;

  // Block registers, as offsets
  localparam longint unsigned TRIGGERS_OFFSET          = 'h10;
  localparam longint unsigned SNAPSHOTS_OFFSET         = 'h18;
  localparam longint unsigned SNAPSHOT_DIVIDER_OFFSET  = 'h1A;
  localparam longint unsigned HISTOGRAM_CONTROL_OFFSET = 'h1B;
  localparam longint unsigned HISTOGRAM_SHIFT_OFFSET   = 'h1C;
  localparam longint unsigned ENERGY_HISTOGRAM_OFFSET  = 'hC000;
  localparam longint unsigned POSITION_HISTOGRAM_OFFSET = 'hD000;

  // State shared by the unit cases and the frame checker
  bit          sync_flag_case  = 0;
  bit          previous_unsync = 0;
  int          last_matched    = -1;
  int          lost_records    = 0;

  function automatic longint unsigned block_address(input int block, input longint unsigned offset);
    return (block ? 'h1400 : 'h1000) + offset;
  endfunction

  function automatic longint unsigned memory_address(input int block, input longint unsigned offset);
    return 'h10_0000 + 'h1_0000 * block + offset;
  endfunction

  // Operations of the next request
  byte_queue_t unit_operations;
  int          unit_operation_count = 0;
  int          unit_requests_sent   = 0;

  function automatic void push_word(ref byte_queue_t data, input longint unsigned value,
                                    input int bytes = 4);
    for (int index = bytes - 1; index >= 0; index--)
      data.push_back(8'(value >> (8 * index)));
  endfunction

  function automatic void operations_clear();
    unit_operations.delete();
    unit_operation_count = 0;
  endfunction

  function automatic void operation_read(input longint unsigned address);
    unit_operations.push_back(8'h01);
    push_word(unit_operations, address);
    unit_operation_count++;
  endfunction

  function automatic void operation_write(input longint unsigned address,
                                          input longint unsigned value);
    unit_operations.push_back(8'h02);
    push_word(unit_operations, address);
    push_word(unit_operations, value);
    unit_operation_count++;
  endfunction

  function automatic void operation_block_read(input longint unsigned address, input int count);
    unit_operations.push_back(8'h04);
    push_word(unit_operations, address);
    push_word(unit_operations, count, 2);
    unit_operation_count++;
  endfunction

  function automatic void operation_block_write(input longint unsigned address,
                                                input longint unsigned values [$]);
    unit_operations.push_back(8'h03);
    push_word(unit_operations, address);
    push_word(unit_operations, values.size(), 2);
    foreach (values[index])
      push_word(unit_operations, values[index]);
    unit_operation_count++;
  endfunction

  // Request frame around the operations, with room for the FCS
  function automatic byte_queue_t request_of_operations();
    byte_queue_t frame;
    push_word(frame, MODULE_MAC, 6);
    push_word(frame, HOST_MAC, 6);
    push_word(frame, 'h88B5, 2);
    push_word(frame, 'h2001_0001, 4);
    push_word(frame, 0, 4);
    frame.push_back(8'h00);
    frame.push_back(8'(unit_operation_count));
    foreach (unit_operations[index])
      frame.push_back(unit_operations[index]);
    while (frame.size() < HEADER + 46)
      frame.push_back(8'h00);
    repeat (4)
      frame.push_back(8'h00);
    return frame;
  endfunction

  // Send the operations with the next number. The response header is
  // checked here, each operation's status by the caller. One process does
  // every exchange, because Verilator inlines a task at each call.
  string       server_what;
  byte_queue_t server_response;
  bit          server_ok;
  bit          server_request = 0;
  bit          server_done    = 0;

  initial
    forever begin
      wait (server_request);
      server_request = 0;
      exchange_operations(server_what, server_response, server_ok);
      server_done = 1;
    end

  task automatic transact(input string what, output byte_queue_t response, output bit ok);
    server_what    = what;
    server_done    = 0;
    server_request = 1;
    wait (server_done);
    response = server_response;
    ok       = server_ok;
  endtask

  task automatic exchange_operations(input string what, output byte_queue_t response,
                                     output bit ok);
    byte_queue_t frame;
    string       name;
    bit          answered;
    frame = request_of_operations();
    name  = $sformatf("unit%0d", unit_requests_sent++);
    request_text[name] = bytes_hex(frame, 0, frame.size());
    send_request(name, next_sequence);
    take_response(100.0 * US, answered, response);
    ok = answered && response.size() > RESPONSE_RESULTS && response[RESPONSE_STATUS] == 8'd0
         && field(response, RESPONSE_NUMBER, 2) == next_sequence
         && field(response, RESPONSE_TAG, 2) == host_tag
         && field(response, RESPONSE_EXPECTED, 2) == (next_sequence + 1) % 65536
         && response[RESPONSE_RESULTS - 1] == 8'(unit_operation_count);
    check("unit_response", ok, !answered ? $sformatf("%s: no response", what)
          : $sformatf("%s: %s", what, bytes_hex(response, HEADER, 16)));
    request_text.delete(name);
    if (!answered)
      return;
    if (response[RESPONSE_STATUS] == 8'd2) begin
      next_sequence = int'(field(response, RESPONSE_EXPECTED, 2));
      return;
    end
    last_response = response;
    last_sequence = next_sequence;
    last_name     = "";
    next_sequence = (next_sequence + 1) % 65536;
  endtask

  // Walk the results of a response to the one asked for
  function automatic int result_at(input byte_queue_t response, input int index);
    int position;
    position = RESPONSE_RESULTS;
    if (response.size() <= RESPONSE_RESULTS || index >= response[RESPONSE_RESULTS - 1])
      return -1;
    for (int result = 0; result < index; result++) begin
      if (position + 2 > response.size())
        return -1;
      case (response[position])
        8'h01:   position += 6;
        8'h02:   position += 2;
        8'h03:   position += 4;
        8'h04:   position += 4 + 4 * int'(field(response, position + 2, 2));
        8'h05:   position += 3;
        default: return -1;
      endcase
    end
    return position + 2 <= response.size() ? position : -1;
  endfunction

  function automatic int result_status(input byte_queue_t response, input int index);
    int position;
    position = result_at(response, index);
    return position < 0 ? -1 : int'(response[position + 1]);
  endfunction

  // Value of a read, or one word of a block read
  function automatic longint unsigned result_word(input byte_queue_t response, input int index,
                                                  input int word = 0);
    int position;
    position = result_at(response, index);
    if (position < 0)
      return 64'hFFFF_FFFF_FFFF_FFFF;
    if (response[position] == 8'h01)
      return position + 6 <= response.size() ? field(response, position + 2, 4)
                                             : 64'hFFFF_FFFF_FFFF_FFFF;
    if (position + 8 + 4 * word > response.size()
        || word >= int'(field(response, position + 2, 2)))
      return 64'hFFFF_FFFF_FFFF_FFFF;
    return field(response, position + 4 + 4 * word, 4);
  endfunction

  task automatic read_register(input longint unsigned address, output longint unsigned value,
                               output int status);
    byte_queue_t response;
    bit          ok;
    operations_clear();
    operation_read(address);
    transact($sformatf("read of %05x", address), response, ok);
    status = result_status(response, 0);
    value  = result_word(response, 0);
  endtask

  task automatic write_register(input longint unsigned address, input longint unsigned value,
                                output int status);
    byte_queue_t response;
    bit          ok;
    operations_clear();
    operation_write(address, value);
    transact($sformatf("write of %05x", address), response, ok);
    status = result_status(response, 0);
  endtask

  // Write and require status 0, for the settings of a case
  task automatic setting(input string name, input longint unsigned address,
                         input longint unsigned value);
    int status;
    write_register(address, value, status);
    check("unit_setting", status == 0, $sformatf("%s (%05x) = %0d: status %0d", name, address,
                                                 value, status));
    $display("tb: %s = %0d written, status %0d", name, value, status);
  endtask

  // Counters of both blocks in one request
  task automatic read_block_counters(output longint unsigned value [2][8], output bit ok);
    byte_queue_t response;
    operations_clear();
    operation_block_read(block_address(0, TRIGGERS_OFFSET), 8);
    operation_block_read(block_address(1, TRIGGERS_OFFSET), 8);
    transact("counters", response, ok);
    for (int block = 0; block < 2; block++) begin
      ok &= result_status(response, block) == 0;
      /*verilator unroll_disable*/
      for (int index = 0; index < 8; index++)
        value[block][index] = result_word(response, block, index);
    end
  endtask

  // Wait until local time reaches a tag of the model stream
  task automatic wait_model_tag(input longint tag);
    wait (stream_tag >= 0 && local_time >= stream_tag + tag - model_start_tag);
  endtask

  // Hooks called from the frame checker and the run sequence

  // Records compared without the unsynchronized flag, and without the
  // timestamp while the flag is set
  function automatic bit record_equal(input logic [191:0] want, input logic [191:0] got,
                                     input int index = -1);
    logic [191:0] mask;
    if (weight_case || score_case)
      return got == want || (index >= 0 && got == expected_new[index]);
    if (latency_case)
      return latency_equal(want, got);
    if (!sync_flag_case)
      return want == got;
    mask = '1;
    mask[RECORD_FLAG_UNSYNC] = 1'b0;
    if (got[RECORD_FLAG_UNSYNC])
      mask[191:128] = '0;
    return ((want ^ got) & mask) == '0;
  endfunction

  function automatic void record_matched(input int index, input logic [191:0] record,
                                         input realtime finish);
    last_matched = index;
    loss_matched(expected[index], record);
    if (sync_flag_case)
      sync_record(expected[index], record, finish);
    if (run_case == "ring_long")
      ring_record(record, finish);
    if (weight_case)
      weight_record(index, record, finish);
    if (score_case)
      score_record(index, record, finish);
  endfunction

  function automatic bit order_exempt(input logic [191:0] record);
    bit exempt;
    exempt          = sync_flag_case && (record[RECORD_FLAG_UNSYNC] || previous_unsync);
    previous_unsync = record[RECORD_FLAG_UNSYNC];
    return exempt;
  endfunction

  function automatic bit latency_exempt_record(input logic [191:0] record);
    return (sync_flag_case && record[RECORD_FLAG_UNSYNC])
           || (run_case == "ring_long" && ring_exempt(birth_time(record)));
  endfunction

  // Cases in which records can be lost without a fault
  function automatic bit drops_allowed();
    return run_case inside {"pause", "clocks", "ring_loss", "replay", "ring_wrap", "snapshot_full",
                            "loss_reads", "link_stop_release"};
  endfunction

  // Snapshot frames
  function automatic bit unit_frame(input byte_queue_t frame, input realtime finish);
    case (frame[HEADER])
      8'h03: begin
        check("frame_type", run_case inside {"snapshot", "snapshot_full", "unit_checks"},
              "snapshot frame without snapshot enable");
        snapshot_frame(frame, finish);
        return 1;
      end
      default:
        return 0;
    endcase
  endfunction

  // Settings of the case, written after the model's setup
  task automatic unit_setup();
    case (run_case)
      "sync_lost", "rejoin": sync_setup();
      "snapshot":            snapshot_setup();
      "histograms":          histogram_setup();
      "replay":              replay_setup();
      "registers":           registers_setup();
      "weight_switch":       weight_load_files();
      "snapshot_full":       snapshot_full_setup();
      "loss_reads":          sync_setup();
      "sample_phase":        sync_setup();
      "score_rows":          sync_setup();
      "reset_writes":        reset_writes_setup();
      "acquire_pileup":      acquire_setup();
      "link_stop_release",
      "link_stop_fcs":       pulse_load();
      default: ;
    endcase
  endtask

  // Loads of a case that go out while the lanes train
  task automatic unit_early();
    case (run_case)
      "score_rows": score_rows_early();
      default: ;
    endcase
  endtask

  // Steps of the case while the stream plays
  task automatic unit_steps();
    case (run_case)
      "sync_lost":   sync_lost_case();
      "rejoin":      rejoin_case();
      "histograms":  histogram_case();
      "clocks":      clock_case();
      "ring_loss":   ring_loss_case();
      "ring_long":   ring_long_case();
      "replay":      replay_case();
      "registers":   registers_steps();
      "weight_switch":  weight_switch_steps();
      "request_errors": request_errors_steps();
      "clock_loss":  clock_loss_case();
      "ring_wrap":     ring_wrap_case();
      "snapshot_full": snapshot_full_case();
      "loss_reads":    loss_reads_case();
      "score_rows":    score_rows_case();
      "reset_writes":  reset_writes_steps();
      "acquire_pileup": acquire_case();
      "sample_phase":  sample_phase_case();
      "link_stop_release": release_case();
      "link_stop_fcs":     fcs_cut_case();
      default: ;
    endcase
  endtask

  // Steps after the stream and the counters
  task automatic unit_finish();
    case (run_case)
      "sync_lost":   sync_lost_finish();
      "ring_loss":   ring_loss_finish();
      "ring_long":   ring_long_finish();
      "snapshot":    snapshot_finish();
      "histograms":  histogram_finish();
      "registers":   registers_finish();
      "weight_switch":  weight_switch_finish();
      "receive_counts": receive_counts_finish();
      "ring_wrap":     ring_wrap_finish();
      "snapshot_full": snapshot_full_finish();
      "score_rows":    score_rows_finish();
      "sample_phase":  sample_phase_finish();
      default: ;
    endcase
  endtask

  function automatic bit unit_case();
    return run_case inside {"sync_lost", "rejoin", "snapshot", "histograms",
                            "clocks", "ring_loss", "ring_long", "replay", "registers",
                            "weight_switch", "request_errors", "receive_counts",
                            "clock_loss",

                            "ring_wrap", "snapshot_full", "loss_reads", "score_rows",
                            "reset_writes", "acquire_pileup", "sample_phase",
                            "link_stop_release", "link_stop_fcs"};
  endfunction
