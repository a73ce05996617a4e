// PHY clock stops at the merge and in the last bytes of a frame

  localparam realtime RELEASE_OUTAGE   = 30.0 * US;
  localparam realtime RELEASE_JUDGED   = 150.0 * US;
  localparam realtime CUT_OUTAGE       = 10.0 * US;
  localparam realtime CUT_WAIT         = 100.0 * US;
  localparam realtime COUNTER_SETTLE   = 2.0 * US;
  localparam int      CUT_BYTES_LEFT   = 8;

  // A record frame of one record on the wire: preamble and SFD, the frame
  // padded to 60 bytes, and the FCS
  localparam int      ONE_RECORD_WIRE  = 8 + 60 + 4;

  // Records that the merge releases while the outbound FIFO is closed
  logic [191:0] release_records [$];
  bit           release_seen [$];
  int           release_others = 0;

  // Stop the PHY clock a given time after the photon of the next pulse
  realtime      release_stop_after [2] = '{3.0 * US, 5.0 * US};

  // Bytes of the frame on the transmit pins, as the PHY takes them
  bit           cut_armed    = 0;
  bit           cut_stopped  = 0;
  int           cut_length   = -1;
  int           cut_held     = -1;
  realtime      cut_stop     = 0.0;
  int           wire_bytes   = 0;
  logic [7:0]   wire_kind    = '0;
  logic [15:0]  wire_count   = '0;
  logic [3:0]   wire_low     = '0;
  logic         wire_ctl     = 1'b0;

  always @(posedge rgmii_txc) begin
    wire_low = rgmii_txd;
    wire_ctl = rgmii_tx_ctl;
  end

  // Stop the PHY clock once all but the last bytes of an armed one-record
  // frame have left the pins. The link PLL coasts for a few cycles, so a
  // few more bytes follow.
  always @(negedge rgmii_txc) begin
    logic [7:0] value;
    value = {rgmii_txd, wire_low};
    if (!wire_ctl) begin
      if (cut_stopped && cut_length < 0 && wire_bytes > 0)
        cut_length = wire_bytes;
      wire_bytes = 0;
    end else begin
      wire_bytes++;
      case (wire_bytes)
        8 + HEADER + 1:  wire_kind         = value;
        8 + HEADER + 9:  wire_count[15:8]  = value;
        8 + HEADER + 10: wire_count[7:0]   = value;
        default: ;
      endcase
      if (cut_armed && wire_bytes == ONE_RECORD_WIRE - CUT_BYTES_LEFT && wire_kind == 8'h01
          && wire_count == 1) begin
        phy_running = 1'b0;
        cut_armed   = 0;
        cut_stopped = 1;
        cut_stop    = $realtime;
        $display("tb: PHY clock stopped at %0.3f us with %0d bytes of a one-record frame left on the pins",
                 now_us(), CUT_BYTES_LEFT);
      end
    end
  end

  // Every record received, before it is matched
  function automatic void link_cuts_record(input logic [191:0] record, input realtime birth,
                                           input realtime finish);
    if (run_case != "link_stop_release")
      return;
    judge_release_latency(birth, finish);
    foreach (release_records[index])
      if (record_equal(release_records[index], record)) begin
        release_seen[index] = 1;
        judge_release_dropped(1, birth, finish);
        return;
      end
    release_others++;
  endfunction

  // Judgements, also fed with crafted values by the self-test
  function automatic void judge_release_latency(input realtime birth, input realtime finish);
    check("release_latency", finish - birth <= LATENCY_LIMIT,
          $sformatf("record born at %0.3f us left %0.2f us after its photon", birth / US,
                    (finish - birth) / US));
  endfunction

  function automatic void judge_release_dropped(input bit arrived, input realtime birth,
                                                input realtime finish);
    check("release_dropped", !arrived,
          $sformatf("the record released while the outbound FIFO was closed arrived %0.2f us after its photon at %0.3f us",
                    (finish - birth) / US, birth / US));
  endfunction

  function automatic void judge_release_drops(input longint unsigned grown, input int wanted);
    check("release_drops", grown == wanted,
          $sformatf("DROPS_OUTPUT of block A grew by %0d over the PHY clock stop, %0d records were released while the FIFO was closed",
                    grown, wanted));
  endfunction

  function automatic void judge_release_identity(input bit ok, input longint unsigned value [8]);
    longint unsigned outcomes;
    outcomes = 0;
    for (int index = 1; index < 8; index++)
      outcomes += value[index];
    check("release_identity", ok && ((value[0] - outcomes) & 64'hFFFF_FFFF) == 0,
          $sformatf("block A: %0d triggers, %0d records, pile-ups and drops%s", value[0],
                    outcomes, ok ? "" : ", the read failed"));
  endfunction

  function automatic void judge_release_kept(input int others, input int wanted);
    check("release_kept", others == wanted,
          $sformatf("%0d records of pulses away from the PHY clock stops arrived, %0d played",
                    others, wanted));
  endfunction

  function automatic void judge_cut_place(input bit stopped, input int held, input int length,
                                          input int cuts);
    check("cut_frame_place", stopped && cuts == 1 && held >= ONE_RECORD_WIRE - CUT_BYTES_LEFT
          && held < ONE_RECORD_WIRE && length < ONE_RECORD_WIRE,
          !stopped ? "no one-record frame reached the stop point"
          : $sformatf("the cut frame had %0d of its %0d bytes on the pins when the PHY clock returned and %0d in all, and %0d frames were cut",
                      held, ONE_RECORD_WIRE, length, cuts));
  endfunction

  function automatic void judge_cut_counts(input longint unsigned records, input int received_whole,
                                           input longint unsigned frames, input int frames_whole,
                                           input longint unsigned drops, input int records_cut);
    check("cut_frame_records", records == received_whole,
          $sformatf("RECORDS of block A grew by %0d, %0d records arrived in whole frames", records,
                    received_whole));
    check("cut_frame_sent", frames == frames_whole,
          $sformatf("FRAMES_SENT grew by %0d, %0d whole record frames arrived", frames,
                    frames_whole));
    check("cut_frame_drops", drops == records_cut,
          $sformatf("DROPS_OUTPUT of block A grew by %0d, %0d records were in the cut frame",
                    drops, records_cut));
  endfunction

  // Send the empty request with number 0 until the link answers
  task automatic link_return(input realtime stop);
    byte_queue_t response;
    bit          answered;
    answered = 0;
    for (int attempt = 0; attempt < 60 && !answered; attempt++) begin
      send_request("hello", 0);
      take_response(5.0 * US, answered, response);
    end
    check("link_back", answered && response.size() > RESPONSE_STATUS
          && response[RESPONSE_STATUS] == 8'd0 && field(response, RESPONSE_EXPECTED, 2) == 1,
          answered ? $sformatf("status %0d, expected number %0d", response[RESPONSE_STATUS],
                               field(response, RESPONSE_EXPECTED, 2))
          : "no response within 300 us of the restart");
    next_sequence = 1;
    $display("tb: link answered again %0.1f us after the PHY clock stopped", ($realtime - stop) / US);
  endtask

  task automatic frames_sent_read(output longint unsigned frames);
    int status;
    read_register(FRAMES_SENT_ADDRESS, frames, status);
    check("unit_response", status == 0, $sformatf("FRAMES_SENT read: status %0d", status));
  endtask

  // One pulse whose record reaches the merge while link_clk is held in
  // reset, with the PHY clock stopped a few us after its photon
  task automatic release_round(input realtime stop_after);
    longint unsigned earlier [2][8];
    longint unsigned later [2][8];
    bit              ok;
    int              played;
    int              index;
    realtime         birth;
    realtime         stop;

    replay_pulse();
    #(10.0 * US);
    read_block_counters(earlier, ok);
    check("unit_response", ok, "the counters could not be read before the stop");

    played = pulse_records.size();
    fork
      replay_pulse();
      begin
        wait (pulse_records.size() > played);
        birth = birth_time(pulse_records[played]);
        release_records.push_back(pulse_records[played]);
        release_seen.push_back(0);
        index = release_records.size() - 1;
        #(birth + stop_after - $realtime);
        stop            = $realtime;
        running_restart = 1;
        phy_running     = 1'b0;
        $display("tb: PHY clock stopped at %0.3f us, %0.1f us after the photon at %0.3f us",
                 now_us(), (stop - birth) / US, birth / US);
        #(RELEASE_OUTAGE);
        phy_running = 1'b1;
        $display("tb: PHY clock restarted at %0.3f us", now_us());
      end
    join
    link_return(stop);

    // The record must not come at all, so wait past the time at which a
    // record held through the outage would be sent
    #(birth + RELEASE_JUDGED - $realtime);
    if (!release_seen[index])
      judge_release_dropped(0, birth, $realtime);
    read_block_counters(later, ok);
    judge_release_drops((later[0][7] - earlier[0][7]) & 64'hFFFF_FFFF, 1);
    judge_release_identity(ok, later[0]);
    $display("tb: %0.1f us after the photon: record %s, block A TRIGGERS %0d to %0d, RECORDS %0d to %0d, DROPS_OUTPUT %0d to %0d",
             ($realtime - birth) / US, release_seen[index] ? "received" : "not received",
             earlier[0][0], later[0][0], earlier[0][1], later[0][1], earlier[0][7], later[0][7]);
  endtask

  // Two rounds, then one pulse on the returned link
  task automatic release_case();
    wait (local_time >= stream_last);
    #(10.0 * US);
    foreach (release_stop_after[round])
      release_round(release_stop_after[round]);
    replay_pulse();
    #(30.0 * US);
    judge_release_kept(release_others, pulse_records.size() - release_records.size());
    stream_last = -10;
  endtask

  // A whole one-record frame, then the PHY clock stop in the last bytes of
  // the next one, then a record frame on the returned link
  task automatic fcs_cut_case();
    longint unsigned earlier [2][8];
    longint unsigned later [2][8];
    longint unsigned frames_before;
    longint unsigned frames_after;
    bit              ok;
    int              received_before;
    int              frames_seen_before;
    int              cut_before;
    int              cuts_before;
    realtime         deadline;

    wait (local_time >= stream_last);
    #(10.0 * US);
    replay_pulse();
    #(10.0 * US);
    read_block_counters(earlier, ok);
    check("unit_response", ok, "the counters could not be read before the stop");
    frames_sent_read(frames_before);
    received_before    = received[0];
    frames_seen_before = record_frames;
    cut_before         = cut_records[0];
    cuts_before        = frames_cut;

    cut_from        = $realtime;
    cut_to          = 1.0e18;
    running_restart = 1;
    cut_armed       = 1;
    replay_pulse();
    deadline = $realtime + CUT_WAIT;
    while (!cut_stopped && $realtime < deadline)
      #(1.0 * US);
    if (!cut_stopped) begin
      cut_armed = 0;
      judge_cut_place(0, -1, -1, 0);
      return;
    end
    #(CUT_OUTAGE);
    cut_held    = wire_bytes;
    phy_running = 1'b1;
    $display("tb: PHY clock restarted at %0.3f us, %0d bytes of the frame on the pins", now_us(),
             cut_held);
    link_return(cut_stop);
    cut_to = $realtime;
    #(COUNTER_SETTLE);

    read_block_counters(later, ok);
    check("unit_response", ok, "the counters could not be read after the stop");
    frames_sent_read(frames_after);
    judge_cut_place(cut_stopped, cut_held, cut_length, frames_cut - cuts_before);
    judge_cut_counts((later[0][1] - earlier[0][1]) & 64'hFFFF_FFFF, received[0] - received_before,
                     (frames_after - frames_before) & 64'hFFFF_FFFF,
                     record_frames - frames_seen_before,
                     (later[0][7] - earlier[0][7]) & 64'hFFFF_FFFF, cut_records[0] - cut_before);
    $display("tb: cut frame of %0d bytes: RECORDS %0d to %0d, FRAMES_SENT %0d to %0d, DROPS_OUTPUT %0d to %0d",
             cut_length, earlier[0][1], later[0][1], frames_before, frames_after, earlier[0][7],
             later[0][7]);

    replay_pulse();
    stream_last = -10;
  endtask

  // Crafted inputs of the new checks
  function automatic void link_cuts_self_test();
    longint unsigned value [8];
    foreach (value[index])
      value[index] = 0;
    value[0] = 5;
    value[1] = 3;
    value[7] = 1;
    judge_release_latency(10.0 * US, 119.3 * US);
    judge_release_dropped(1, 10.0 * US, 119.3 * US);
    judge_release_drops(0, 1);
    judge_release_identity(1, value);
    judge_release_kept(2, 3);
    judge_cut_place(1, ONE_RECORD_WIRE, ONE_RECORD_WIRE, 0);
    judge_cut_counts(2, 1, 2, 1, 0, 1);
  endfunction
