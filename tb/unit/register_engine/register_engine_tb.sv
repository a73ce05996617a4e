// Register engine testbench
`timescale 1ns/1ps
module register_engine_tb;

  localparam int WAIT_LIMIT = 200000;

  logic link_clk = 1'b0;
  logic link_rst = 1'b1;

  always #4 link_clk = !link_clk;

  logic        request_valid = 1'b0;
  logic [7:0]  request_byte  = '0;
  logic        request_last  = 1'b0;
  logic        request_ready;
  logic [47:0] request_source = '0;
  logic        bus_request;
  logic        bus_write;
  logic [23:0] bus_address;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic [2:0]  bus_status;
  logic        commit_request;
  logic [1:0]  commit_mask;
  logic [1:0]  commit_sets;
  logic        commit_done;
  logic [2:0]  commit_status;
  logic [1:0]  active_sets;
  logic [15:0] module_id;
  logic        response_valid;
  logic [7:0]  response_byte;
  logic        response_last;
  logic        response_ready = 1'b0;
  logic [47:0] response_destination;

  register_engine engine (
    .link_clk             (link_clk),
    .link_rst             (link_rst),
    .request_valid        (request_valid),
    .request_byte         (request_byte),
    .request_last         (request_last),
    .request_ready        (request_ready),
    .request_source       (request_source),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_wdata            (bus_wdata),
    .bus_done             (bus_done),
    .bus_rdata            (bus_rdata),
    .bus_status           (bus_status),
    .commit_request       (commit_request),
    .commit_mask          (commit_mask),
    .commit_sets          (commit_sets),
    .commit_done          (commit_done),
    .commit_status        (commit_status),
    .active_sets          (active_sets),
    .module_id            (module_id),
    .response_valid       (response_valid),
    .response_byte        (response_byte),
    .response_last        (response_last),
    .response_ready       (response_ready),
    .response_destination (response_destination)
  );

  register_standin standin (
    .link_clk       (link_clk),
    .link_rst       (link_rst),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_rdata      (bus_rdata),
    .bus_status     (bus_status),
    .commit_request (commit_request),
    .commit_mask    (commit_mask),
    .commit_sets    (commit_sets),
    .commit_done    (commit_done),
    .commit_status  (commit_status),
    .active_sets    (active_sets),
    .module_id      (module_id)
  );

  // Test bookkeeping
  string test_name  = "";
  bit    test_open  = 1'b0;
  int    test_errors;
  int    passed     = 0;
  int    failed     = 0;
  int    rule_errors = 0;

  task automatic fail(input string message);
    test_errors++;
    $display("FAIL: %s: %s", test_name, message);
  endtask

  longint edge_count = 0;

  always @(posedge link_clk)
    edge_count <= edge_count + 1;

  // Request driver, one byte per entry
  logic [7:0]  send_bytes   [$];
  bit          send_lasts   [$];
  bit          send_firsts  [$];
  logic [47:0] send_sources [$];
  int          gap_percent  = 0;
  bit          flush_driver = 1'b0;
  longint      first_take_edge = -1;

  always @(posedge link_clk) begin
    bit accepted;
    accepted = request_valid && request_ready;
    if (flush_driver) begin
      send_bytes.delete();
      send_lasts.delete();
      send_firsts.delete();
      send_sources.delete();
      request_valid <= 1'b0;
      flush_driver = 1'b0;
    end else begin
      if (accepted) begin
        if (send_firsts[0] && first_take_edge < 0)
          first_take_edge = edge_count;
        void'(send_bytes.pop_front());
        void'(send_lasts.pop_front());
        void'(send_firsts.pop_front());
        void'(send_sources.pop_front());
      end

      // Hold an offered byte until it is taken, otherwise gap at random
      if (send_bytes.size() != 0 &&
          ((request_valid && !accepted) || gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        request_valid  <= 1'b1;
        request_byte   <= send_bytes[0];
        request_last   <= send_lasts[0];
        request_source <= send_sources[0];
      end else begin
        request_valid <= 1'b0;
      end
    end
  end

  // Response sink, as the MAC takes bytes or with other ready patterns
  typedef enum {READY_MAC, READY_ALWAYS, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode    = READY_MAC;
  int          ready_percent = 0;
  int          mac_phase     = 0;
  int          mac_count     = 0;
  logic [7:0]  frame_bytes   [$];
  logic [47:0] frame_destination;
  logic [7:0]  received_bytes [$];
  int          received_lengths [$];
  logic [47:0] received_destinations [$];
  int          bytes_seen    = 0;
  bit          clear_received = 1'b0;
  logic        held_valid    = 1'b0;
  logic [7:0]  held_byte;
  logic        held_last;
  logic        rst_seen      = 1'b1;
  longint      release_edge  = -1;

  // The engine acts on its own copy of link_rst, one cycle behind it, and
  // its ports follow that copy
  logic        engine_rst    = 1'b1;

  always @(posedge link_clk) begin
    if (clear_received) begin
      received_bytes.delete();
      received_lengths.delete();
      received_destinations.delete();
      clear_received = 1'b0;
    end

    // Check the port rules
    if (engine_rst && ((request_valid && request_ready) || (response_valid && response_ready))) begin
      rule_errors++;
      $display("FAIL: %s: a port took a transfer while the engine was in reset", test_name);
    end
    if (!link_rst && held_valid &&
        (!response_valid || response_byte != held_byte || response_last != held_last)) begin
      rule_errors++;
      $display("FAIL: %s: response byte withdrawn or changed before it was taken", test_name);
    end
    if (!link_rst && ready_mode == READY_MAC && mac_phase == 2 && !response_valid) begin
      rule_errors++;
      $display("FAIL: %s: response stream paused inside a frame", test_name);
    end
    held_valid = response_valid && !response_ready && !link_rst;
    held_byte  = response_byte;
    held_last  = response_last;

    if (rst_seen && !engine_rst)
      release_edge = edge_count;
    rst_seen   = engine_rst;
    engine_rst = link_rst;

    // Collect the frame
    if (link_rst) begin
      frame_bytes.delete();
    end else if (response_valid && response_ready) begin
      if (frame_bytes.size() == 0)
        frame_destination = response_destination;
      else if (response_destination != frame_destination) begin
        rule_errors++;
        $display("FAIL: %s: response_destination changed inside a frame", test_name);
      end
      frame_bytes.push_back(response_byte);
      bytes_seen++;
      if (response_last) begin
        foreach (frame_bytes[index])
          received_bytes.push_back(frame_bytes[index]);
        received_lengths.push_back(frame_bytes.size());
        received_destinations.push_back(frame_destination);
        frame_bytes.delete();
      end
    end

    // Drive ready for the next cycle
    if (link_rst) begin
      mac_phase = 0;
      response_ready <= 1'b0;
    end else
      case (ready_mode)
        READY_ALWAYS: response_ready <= 1'b1;
        READY_RANDOM: response_ready <= $urandom_range(99) >= ready_percent;
        default:
          // Preamble and header, payload, FCS and gap
          case (mac_phase)
            0: if (response_valid) begin
                 mac_phase = 1;
                 mac_count = 21;
               end
            1: if (mac_count == 0) begin
                 mac_phase = 2;
                 response_ready <= 1'b1;
               end else begin
                 mac_count--;
               end
            2: if (response_valid && response_ready && response_last) begin
                 mac_phase = 3;
                 mac_count = 16;
                 response_ready <= 1'b0;
               end
            default:
              if (mac_count == 0)
                mac_phase = 0;
              else
                mac_count--;
          endcase
      endcase
  end

  // Step helpers, commands act between clock edges
  task automatic step();
    @(posedge link_clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  function automatic void hex_bytes(input string text, ref logic [7:0] data [$]);
    data.delete();
    for (int index = 0; index + 1 < text.len(); index += 2)
      data.push_back(8'(text.substr(index, index + 1).atohex()));
  endfunction

  task automatic send(input string source, input string payload);
    logic [7:0] data [$];
    hex_bytes(payload, data);
    foreach (data[index]) begin
      send_bytes.push_back(data[index]);
      send_lasts.push_back(index == data.size() - 1);
      send_firsts.push_back(index == 0);
      send_sources.push_back(48'(source.atohex()));
    end
  endtask

  task automatic expect_response(input string destination, input string payload);
    logic [7:0] want [$];
    logic [7:0] got [$];
    int         length;
    int         waited;
    logic [47:0] got_destination;
    string      where;
    hex_bytes(payload, want);
    waited = 0;
    while (received_lengths.size() == 0 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (received_lengths.size() == 0) begin
      fail($sformatf("no response within %0d cycles, expected %s", WAIT_LIMIT,
                     payload.substr(0, 39)));
      return;
    end
    length          = received_lengths.pop_front();
    got_destination = received_destinations.pop_front();
    for (int index = 0; index < length; index++)
      got.push_back(received_bytes.pop_front());
    if (got_destination != 48'(destination.atohex()))
      fail($sformatf("destination %012x where %s was expected", got_destination, destination));
    if (length != want.size()) begin
      fail($sformatf("response of %0d bytes where %0d were expected (status byte %0d)", length,
                     want.size(), length > 10 ? got[10] : -1));
      return;
    end
    for (int index = 0; index < length; index++)
      if (got[index] !== want[index]) begin
        where = "";
        for (int k = 0; k < 16 && k < length; k++)
          where = {where, $sformatf("%02x", got[k])};
        fail($sformatf("byte %0d is %02x where %02x was expected, response starts %s", index,
                       got[index], want[index], where));
        return;
      end
  endtask

  task automatic wait_until_taken();
    int waited = 0;
    while ((send_bytes.size() != 0 || request_valid) && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (send_bytes.size() != 0)
      fail("requests were not taken");
  endtask

  task automatic wait_accesses(input int count);
    int waited = 0;
    while (standin.accesses < count && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (standin.accesses < count)
      fail($sformatf("%0d accesses reached the register file, %0d were expected",
                     standin.accesses, count));
  endtask

  task automatic reset_engine(input bit level);
    if (level) begin
      flush_driver   = 1'b1;
      clear_received = 1'b1;
      link_rst       = 1'b1;
      step();
    end else begin
      first_take_edge = -1;
      link_rst        = 1'b0;
    end
  endtask

  task automatic close_test();
    if (!test_open)
      return;
    idle(60);
    if (received_lengths.size() != 0)
      fail($sformatf("%0d responses arrived that no step expected", received_lengths.size()));
    if (send_bytes.size() != 0)
      fail("requests were left untaken");
    if (standin.errors != 0)
      fail($sformatf("%0d stand-in protocol errors", standin.errors));
    if (rule_errors != 0)
      fail($sformatf("%0d port rule errors", rule_errors));
    if (test_errors == 0) begin
      passed++;
      $display("test %s: pass", test_name);
    end else begin
      failed++;
      $display("test %s: FAIL, %0d errors", test_name, test_errors);
    end
    test_open = 1'b0;
  endtask

  // Stimulus
  initial begin
    string path;
    string line;
    string word [4];
    int    handle;
    int    lines_read;
    bit    skipping;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("FAIL: no +stimulus= file");
      $display("0 passed, 1 failed");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL: cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    skipping   = 1'b0;
    lines_read = 0;
    while ($fgets(line, handle) > 0) begin
      word[0] = "";
      word[1] = "";
      word[2] = "";
      word[3] = "";
      // The count that $sscanf returns is not used, it reports EOF on short lines
      void'($sscanf(line, "%s %s %s %s", word[0], word[1], word[2], word[3]));
      lines_read++;
      if (word[0].len() == 0)
        continue;
      if (word[0] == "test") begin
        close_test();
        test_name   = word[1];
        test_open   = 1'b1;
        test_errors = 0;
        rule_errors = 0;
        skipping    = 1'b0;
        continue;
      end
      if (skipping)
        continue;

      case (word[0])
        "power_up": begin
          reset_engine(1'b1);
          standin.power_up();
          ready_mode    = READY_MAC;
          ready_percent = 0;
          gap_percent   = 0;
          idle(4);
          reset_engine(1'b0);
          step();
        end
        "note":         $display("test %s: %s %s %s", test_name, word[1], word[2], word[3]);
        "send":         send(word[1], word[2]);
        "expect":       expect_response(word[1], word[2]);
        "wait_taken":   wait_until_taken();
        "wait_accesses": wait_accesses(word[1].atoi());
        "accesses":
          if (standin.accesses != word[1].atoi())
            fail($sformatf("%0d register accesses where %s were expected", standin.accesses, word[1]));
        "idle":         idle(word[1].atoi());
        "rst":          reset_engine(word[1] == "1");
        "first_take":
          if (first_take_edge != release_edge)
            fail($sformatf("first byte taken at edge %0d, reset released at edge %0d",
                           first_take_edge, release_edge));
        "expect_none": begin
          idle(word[1].atoi());
          if (received_lengths.size() != 0)
            fail("a response arrived after the reset for a request from before it");
        end
        "wait_response_start": begin
          automatic int seen = bytes_seen;
          automatic int waited = 0;
          while (bytes_seen == seen && waited < WAIT_LIMIT) begin
            step();
            waited++;
          end
          if (bytes_seen == seen)
            fail("no response started");
        end
        "latency":
          if (word[1] == "random") begin
            standin.latency_random = word[2].atoi();
          end else begin
            standin.latency_random = 0;
            standin.latency        = word[1].atoi();
          end
        "commit_latency": standin.commit_latency = word[1].atoi();
        "range":
          standin.set_range(word[1] == "busy" ? 0 : word[1] == "bad" ? 1 : 2,
                            24'(word[2].substr(2, word[2].len() - 1).atohex()),
                            24'(word[3].substr(2, word[3].len() - 1).atohex()));
        "reference":
          if (word[1] == "lost")
            standin.lose_reference();
          else
            standin.reference = 1'b1;
        "trigger":      standin.events.push_back(int'(active_sets[0]));
        "drain":        standin.events.delete();
        "record":
          if (standin.events.size() == 0 || standin.events[0] != word[1].atoi())
            fail($sformatf("no event with set %s is in flight", word[1]));
          else
            void'(standin.events.pop_front());
        "ready":
          if (word[1] == "always") begin
            ready_mode = READY_ALWAYS;
          end else if (word[1] == "random") begin
            ready_mode    = READY_RANDOM;
            ready_percent = word[2].atoi();
          end else begin
            ready_mode = READY_MAC;
          end
        "gaps":         gap_percent = word[1].atoi();
        "end":          close_test();
        default:        fail({"unknown step ", word[0]});
      endcase

      // Give up on a test after its first error, the next one starts from power-up
      if (test_open && test_errors != 0)
        skipping = 1'b1;
    end
    close_test();
    $fclose(handle);
    $display("%0d lines of stimulus", lines_read);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Cycles from each last request byte taken to the first byte of its
  // response, written to the file named by +latency= when it is given.
  // Responses leave in request order, so the times queue up.
  int       latency_file = 0;
  longint   cycle = 0;
  longint   last_taken_at [$];
  bit       in_response = 1'b0;
  string    latency_path;

  initial
    if ($value$plusargs("latency=%s", latency_path))
      latency_file = $fopen(latency_path, "w");

  always @(posedge link_clk) begin
    cycle++;
    if (link_rst) begin
      last_taken_at.delete();
      in_response = 1'b0;
    end else begin
      if (request_valid && request_ready && request_last)
        last_taken_at.push_back(cycle);
      if (response_valid && !in_response && last_taken_at.size() != 0) begin
        if (latency_file != 0)
          $fdisplay(latency_file, "%s %0d", test_name, cycle - last_taken_at.pop_front());
        else
          void'(last_taken_at.pop_front());
      end
      if (response_valid && response_ready && response_last)
        in_response = 1'b0;
      else if (response_valid)
        in_response = 1'b1;
    end
  end

endmodule
