// SDR SDRAM model with timing checks
`timescale 1ps / 1ps
module sdram_model #(
  // Assumed part figures in ns, those of the SDRAM document
  parameter real T_CK       = 10.0,
  parameter real T_RCD      = 18.0,
  parameter real T_RP       = 18.0,
  parameter real T_RAS      = 42.0,
  parameter real T_RAS_MAX  = 100000.0,
  parameter real T_RC       = 60.0,
  parameter real T_RFC      = 66.0,
  parameter real T_WR       = 12.0,
  parameter int  T_MRD_CK   = 2,
  parameter real T_REFI     = 7812.5,
  parameter real T_INIT     = 200000.0,
  parameter int  INIT_REFRESHES = 8,
  parameter int  CAS_LATENCY = 3,
  parameter real T_AC       = 5.4,
  parameter real T_OH       = 2.5,
  parameter real T_HZ       = 5.4,
  parameter real T_IS       = 1.5,
  parameter real T_IH       = 0.8,
  // Assumed board: FPGA clock-to-output and flight to the part, the same
  // for every pin, and flight back to the FPGA
  parameter real BOARD_IN   = 5.3,
  parameter real BOARD_OUT  = 0.8,
  // Words held, the rest of the address is kept as a tag
  parameter int  STORE_BITS = 16
) (
  input  logic        ck,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  inout  wire  [31:0] dq,
  input  logic [3:0]  dqm
);

  localparam real NS = 1000.0;

  // Pins as the part sees them. The clock and every input have the same
  // board delay, so the model takes them as they are and adds that delay
  // to its read data instead.
  logic        ck_pin;
  logic        cke_pin;
  logic [3:0]  cmd_pin;
  logic [1:0]  ba_pin;
  logic [12:0] a_pin;
  logic [3:0]  dqm_pin;
  logic [31:0] dq_pin;

  assign ck_pin  = ck;
  assign cke_pin = cke;
  assign cmd_pin = {cs_n, ras_n, cas_n, we_n};
  assign ba_pin  = ba;
  assign a_pin   = a;
  assign dqm_pin = dqm;
  assign dq_pin  = dq;

  localparam real ROUND_TRIP = BOARD_IN + BOARD_OUT;

  // Violations, counted and reported by name
  int violations = 0;
  int reads      = 0;
  int writes     = 0;
  int refreshes  = 0;

  task automatic violation(input string name, input string message);
    violations++;
    if (violations <= 20)
      $display("sdram_model: VIOLATION %s at %0.1f ns: %s", name, $realtime / NS, message);
  endtask

  // Setup and hold of the command and address inputs
  realtime last_input_change = 0.0;
  realtime last_dq_change    = 0.0;
  realtime last_rise         = -1.0e9;
  realtime previous_rise     = -1.0e9;
  bit      write_edge        = 1'b0;

  always @(cmd_pin, ba_pin, a_pin, cke_pin, dqm_pin) begin
    if (cke_pin && $realtime - last_rise < T_IH * NS && $realtime > last_rise)
      violation("hold", $sformatf("input changed %0.2f ns after the clock",
                                  ($realtime - last_rise) / NS));
    last_input_change = $realtime;
  end

  always @(dq_pin) begin
    if (write_edge && $realtime - last_rise < T_IH * NS)
      violation("hold", $sformatf("write data changed %0.2f ns after the clock",
                                  ($realtime - last_rise) / NS));
    last_dq_change = $realtime;
  end

  // Bank and device state
  typedef enum int {POWER_UP, WAIT_PRECHARGE, WAIT_REFRESH, WAIT_MODE, RUNNING} state_t;

  state_t  state            = POWER_UP;
  realtime clock_since      = -1.0;
  int      init_refreshes   = 0;
  bit      open_bank [4]    = '{0, 0, 0, 0};
  int      open_row  [4];
  realtime act_time  [4]    = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime pre_time  [4]    = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime write_time[4]    = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  realtime refresh_time     = -1.0e9;
  realtime interval_start   = -1.0e9;
  realtime mode_time        = -1.0e9;
  int      edges_since_mode = 1000;
  bit      refresh_late     = 1'b0;
  bit      ras_late [4]     = '{0, 0, 0, 0};

  // Storage with tags, so that a read of a word never written is seen
  logic [31:0]           store_data  [2**STORE_BITS];
  logic [23-STORE_BITS:0] store_tag  [2**STORE_BITS];
  bit                    store_valid [2**STORE_BITS];

  initial
    for (int i = 0; i < 2**STORE_BITS; i++)
      store_valid[i] = 1'b0;

  function automatic logic [23:0] word_address(input int bank, input int row, input int column);
    return {2'(bank), 13'(row), 9'(column)};
  endfunction

  // Read pipeline, entry i holding a READ taken i + 1 edges ago
  bit          read_pipe  [CAS_LATENCY - 1];
  logic [31:0] data_pipe  [CAS_LATENCY - 1];
  bit          drove_last = 1'b0;
  logic [31:0] drive_data = '0;
  bit          output_on  = 1'b0;

  assign dq = output_on ? drive_data : 'z;

  initial
    for (int i = 0; i < CAS_LATENCY - 1; i++)
      read_pipe[i] = 1'b0;

  // Check the figures that the drive processes rely on
  initial begin
    if (CAS_LATENCY < 2)
      $fatal(1, "sdram_model: CAS latency %0d, at least 2 is modelled", CAS_LATENCY);
    if (!(T_OH < T_AC && T_OH <= T_HZ && T_HZ < T_CK + T_AC && T_AC < T_CK + T_OH))
      $fatal(1, "sdram_model: tAC %0.2f, tOH %0.2f and tHZ %0.2f ns do not fit a %0.2f ns clock",
             T_AC, T_OH, T_HZ, T_CK);
  end

  function automatic logic [31:0] garbage(input logic [31:0] word);
    return ~word ^ 32'h5A5A_0F0F;
  endfunction

  // A READ taken at edge n with CAS latency m drives its word as a result
  // of edge n + m - 1. The word is valid from tAC after that edge to tOH
  // after edge n + m, and the bus floats tHZ after edge n + m unless the
  // next word follows. The round trip of the board is added to every time,
  // so the window is the one at the FPGA pins. Each word runs in its own
  // process, because its window ends after the next edge.
  task automatic drive_word(input logic [31:0] word);
    #((T_AC + ROUND_TRIP) * NS);
    drive_data = word;
    output_on  = 1'b1;
    #((T_CK + T_OH - T_AC) * NS);
    drive_data = garbage(word);
  endtask

  task automatic release_bus();
    #((T_HZ + ROUND_TRIP) * NS);
    output_on = 1'b0;
  endtask

  // Take one command on every rising edge
  always @(posedge ck_pin) begin : edge_process
    logic [3:0]  command;
    int          bank;
    int          column;
    logic [23:0] address;
    logic [STORE_BITS-1:0] slot;
    logic [31:0] word;
    logic [31:0] due_word;
    realtime     now;

    now  = $realtime;
    bank = ba_pin;

    // Setup of the inputs taken on this edge
    if (cke_pin && now - last_input_change < T_IS * NS)
      violation("setup", $sformatf("input changed %0.2f ns before the clock",
                                   (now - last_input_change) / NS));
    previous_rise = last_rise;
    last_rise     = now;
    write_edge    = 1'b0;

    // Drive the word due at this edge, or float the bus after the last one.
    // The forked call may take its argument only once this process ends, so
    // the word goes through a variable that nothing else writes here.
    if (read_pipe[CAS_LATENCY - 2]) begin
      due_word = data_pipe[CAS_LATENCY - 2];
      fork
        drive_word(due_word);
      join_none
    end else if (drove_last) begin
      fork
        release_bus();
      join_none
    end
    drove_last = read_pipe[CAS_LATENCY - 2];

    // Shift the read pipeline
    for (int i = CAS_LATENCY - 2; i > 0; i--) begin
      read_pipe[i] = read_pipe[i - 1];
      data_pipe[i] = data_pipe[i - 1];
    end
    read_pipe[0] = 1'b0;

    // A low CKE is taken as a loss of the supply or of refresh: the part
    // needs a new initialization and forgets its contents
    // A clock that stopped is taken the same way, because it stops only
    // with the reference, and the controller starts again from reset
    if (!cke_pin || now - previous_rise > 1.5 * T_CK * NS) begin
      if (state != POWER_UP) begin
        for (int i = 0; i < 2**STORE_BITS; i++)
          store_valid[i] = 1'b0;
        for (int i = 0; i < 4; i++)
          open_bank[i] = 1'b0;
      end
      state       = POWER_UP;
      clock_since = cke_pin ? now : -1.0;
      edges_since_mode++;
    end else begin
      if (clock_since < 0.0)
        clock_since = now;
      edges_since_mode++;

      // Refresh interval and longest row activation
      if (state == RUNNING && now - interval_start > T_REFI * NS && !refresh_late) begin
        refresh_late = 1'b1;
        violation("refresh_interval", $sformatf("no refresh for %0.1f ns",
                                                (now - interval_start) / NS));
      end
      for (int i = 0; i < 4; i++)
        if (open_bank[i] && now - act_time[i] > T_RAS_MAX * NS && !ras_late[i]) begin
          ras_late[i] = 1'b1;
          violation("tRAS_max", $sformatf("bank %0d open for %0.1f ns", i, (now - act_time[i]) / NS));
        end

      command = cmd_pin;
      if (command[3] == 1'b0 && command != 4'b0111) begin
        // Only NOP is allowed until the wait has passed
        if (state == POWER_UP) begin
          if (now - clock_since < T_INIT * NS)
            violation("init_wait", $sformatf("command %b %0.1f us after the clock and CKE",
                                             command, (now - clock_since) / NS / 1000.0));
          state = WAIT_PRECHARGE;
        end

        case (command)
          4'b0011: begin
            // ACTIVE
            if (state != RUNNING)
              violation("init_order", "ACTIVE before the mode register");
            if (open_bank[bank])
              violation("active_open", $sformatf("bank %0d already open", bank));
            if (now - pre_time[bank] < T_RP * NS)
              violation("tRP", $sformatf("ACTIVE %0.1f ns after PRECHARGE", (now - pre_time[bank]) / NS));
            if (now - act_time[bank] < T_RC * NS)
              violation("tRC", $sformatf("ACTIVE %0.1f ns after ACTIVE", (now - act_time[bank]) / NS));
            if (now - refresh_time < T_RFC * NS)
              violation("tRFC", $sformatf("ACTIVE %0.1f ns after REFRESH", (now - refresh_time) / NS));
            if (edges_since_mode < T_MRD_CK)
              violation("tMRD", "ACTIVE too soon after the mode register");
            open_bank[bank] = 1'b1;
            open_row[bank]  = a_pin;
            act_time[bank]  = now;
            ras_late[bank]  = 1'b0;
          end
          4'b0101, 4'b0100: begin
            // READ or WRITE, burst length 1
            column = a_pin[8:0];
            if (a_pin[10])
              violation("auto_precharge", "auto precharge is not used by this controller");
            if (!open_bank[bank])
              violation("bank_closed", $sformatf("access to closed bank %0d", bank));
            else if (now - act_time[bank] < T_RCD * NS)
              violation("tRCD", $sformatf("access %0.1f ns after ACTIVE", (now - act_time[bank]) / NS));
            address = word_address(bank, open_row[bank], column);
            slot    = address[STORE_BITS-1:0];
            if (command == 4'b0100) begin
              if (now - last_dq_change < T_IS * NS)
                violation("setup", $sformatf("write data changed %0.2f ns before the clock",
                                             (now - last_dq_change) / NS));
              write_edge = 1'b1;
              writes++;
              write_time[bank] = now;
              if (dqm_pin != 4'b0000)
                violation("write_mask", "the controller writes whole words");
              store_data[slot]  = dq_pin;
              store_tag[slot]   = address[23:STORE_BITS];
              store_valid[slot] = 1'b1;
            end else begin
              reads++;
              if (store_valid[slot] && store_tag[slot] == address[23:STORE_BITS])
                word = store_data[slot];
              else
                word = garbage(address);
              read_pipe[0] = 1'b1;
              data_pipe[0] = word;
            end
          end
          4'b0010: begin
            // PRECHARGE, all banks with A10
            for (int i = 0; i < 4; i++)
              if (a_pin[10] || i == bank) begin
                if (open_bank[i] && now - act_time[i] < T_RAS * NS)
                  violation("tRAS", $sformatf("PRECHARGE %0.1f ns after ACTIVE", (now - act_time[i]) / NS));
                if (open_bank[i] && now - write_time[i] < T_WR * NS)
                  violation("tWR", $sformatf("PRECHARGE %0.1f ns after WRITE", (now - write_time[i]) / NS));
                open_bank[i] = 1'b0;
                pre_time[i]  = now;
              end
            if (state == WAIT_PRECHARGE) begin
              if (!a_pin[10])
                violation("init_order", "the first command must precharge all banks");
              state = WAIT_REFRESH;
              init_refreshes = 0;
            end
          end
          4'b0001: begin
            // AUTO REFRESH
            for (int i = 0; i < 4; i++) begin
              if (open_bank[i])
                violation("refresh_open", $sformatf("REFRESH with bank %0d open", i));
              if (now - pre_time[i] < T_RP * NS)
                violation("tRP", $sformatf("REFRESH %0.1f ns after PRECHARGE", (now - pre_time[i]) / NS));
            end
            if (now - refresh_time < T_RFC * NS)
              violation("tRFC", $sformatf("REFRESH %0.1f ns after REFRESH", (now - refresh_time) / NS));
            if (state == WAIT_PRECHARGE)
              violation("init_order", "REFRESH before the first PRECHARGE");
            if (state == WAIT_REFRESH)
              init_refreshes++;
            refresh_time   = now;
            interval_start = now;
            refresh_late   = 1'b0;
            refreshes++;
          end
          4'b0000: begin
            // LOAD MODE REGISTER
            for (int i = 0; i < 4; i++)
              if (open_bank[i])
                violation("mode_open", "mode register set with a bank open");
            if (state != WAIT_REFRESH || init_refreshes < INIT_REFRESHES)
              violation("init_order", $sformatf("mode register after %0d refreshes", init_refreshes));
            if (now - refresh_time < T_RFC * NS)
              violation("tRFC", "mode register too soon after REFRESH");
            if (a_pin[6:4] != 3'(CAS_LATENCY))
              violation("mode_register", $sformatf("CAS latency %0d, the model is set for %0d",
                                                   a_pin[6:4], CAS_LATENCY));
            if (a_pin[2:0] != 3'd0 || a_pin[3] || a_pin[12:7] != 0)
              violation("mode_register", $sformatf("mode word 0x%03h, expected burst length 1",
                                                   a_pin));
            mode_time        = now;
            edges_since_mode = 0;
            state            = RUNNING;
            interval_start   = now;
          end
          default:
            violation("command", $sformatf("unsupported command %b", command));
        endcase
      end
    end
  end

endmodule
