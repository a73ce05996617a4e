// SDR SDRAM controller
module sdram_controller #(
  // Part timing in ref_clk cycles of 10 ns, from the assumed figures of
  // the SDRAM document
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 5,
  parameter int T_RC           = 6,
  parameter int T_RFC          = 7,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  parameter int CAS_LATENCY    = 3,
  parameter int INIT_CYCLES    = 20000,
  parameter int REFRESH_CYCLES = 760,
  parameter int INIT_REFRESHES = 8
) (
  input  logic        ref_clk,
  input  logic        ref_rst,

  // One word access per accepted request, reads answered in order
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [23:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        ready,

  // Registered command, address and data, towards the I/O cells
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] dq_out,
  output logic        dq_drive,
  input  logic [31:0] dq_in
);

  // Burst length 1, sequential, CAS latency 3, single-word writes
  localparam logic [12:0] MODE_WORD = 13'(CAS_LATENCY << 4);

  // A READ in the command register in cycle 0 reaches the pins in cycle 1.
  // With the SDRAM clock phase of the interface budget, the IDDRX1F takes
  // its word at the ref_clk edge that starts cycle CAS_LATENCY + 2, and Q0
  // and read_data each add a cycle.
  localparam int READ_DELAY = CAS_LATENCY + 3;

  // A write after a read waits until the part has released the bus, tHZ
  // after edge n + CAS_LATENCY. The wait keeps a spare cycle on top, so that
  // the output enable needs no budget of its own.
  localparam int READ_TO_WRITE = CAS_LATENCY + 4;

  localparam int SINCE_BITS = 4;
  localparam int INIT_BITS  = $clog2(INIT_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_CYCLES + 1);

  typedef enum logic [2:0] {
    POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUNNING
  } phase_t;

  phase_t                  phase;
  logic [INIT_BITS-1:0]    init_count;
  logic [3:0]              init_refreshes;
  logic [REFRESH_BITS-1:0] refresh_count;
  logic                    refresh_pending;

  // Cycles since each kind of command, saturating, and a registered flag
  // for each wait that the command decisions test
  logic [SINCE_BITS-1:0] since_active;
  logic [SINCE_BITS-1:0] since_precharge;
  logic [SINCE_BITS-1:0] since_refresh;
  logic [SINCE_BITS-1:0] since_write;
  logic [SINCE_BITS-1:0] since_read;
  logic [SINCE_BITS-1:0] since_mode;

  logic rcd_done;
  logic rc_done;
  logic ras_done;
  logic rp_done;
  logic rfc_done;
  logic wr_done;
  logic mrd_done;
  logic read_turned;

  logic        row_open;
  logic [1:0]  open_bank;
  logic [12:0] open_row;

  // Two request registers. The commands are chosen for the held request,
  // and the next one waits behind it. request_ready is a register, so that
  // the source never waits on a command decision. The row comparison of a
  // request is made as it becomes the held one, so that no command waits on
  // it either. A READ or WRITE leaves the open row as it is, and an empty
  // register sees no ACTIVE, so only a PRECHARGE in the same cycle can make
  // the comparison stale.
  logic        held_valid;
  logic        held_write;
  logic [23:0] held_address;
  logic [31:0] held_wdata;
  logic        held_hit;
  logic        next_valid;
  logic        next_write;
  logic [23:0] next_address;
  logic [31:0] next_wdata;
  logic        room;
  logic        accept;
  logic        row_match;
  logic        next_match;

  logic [1:0]  request_bank;
  logic [12:0] request_row;
  logic [8:0]  request_column;

  assign request_bank   = held_address[23:22];
  assign request_row    = held_address[21:9];
  assign request_column = held_address[8:0];

  // Choose the command of this cycle, one flag per command
  logic        issue_active;
  logic        issue_read;
  logic        issue_write;
  logic        issue_precharge;
  logic        issue_refresh;
  logic        issue_mode;
  logic        take;
  logic        may_activate;
  logic        may_precharge;
  logic        may_refresh;
  logic [1:0]  command_bank;
  logic [12:0] command_address;

  assign row_match     = row_open && open_bank == request_address[23:22] && open_row == request_address[21:9];
  assign next_match    = row_open && open_bank == next_address[23:22] && open_row == next_address[21:9];
  assign may_activate  = rp_done && rc_done && rfc_done && mrd_done;
  assign may_precharge = ras_done && wr_done;
  assign may_refresh   = rp_done && rfc_done;

  // The power-up wait ends with init_count at 0, so the first precharge
  // goes at once
  always_comb begin
    issue_active    = 1'b0;
    issue_read      = 1'b0;
    issue_write     = 1'b0;
    issue_precharge = 1'b0;
    issue_refresh   = 1'b0;
    issue_mode      = 1'b0;
    case (phase)
      INIT_PRECHARGE:
        issue_precharge = 1'b1;
      INIT_REFRESH:
        issue_refresh = may_refresh && init_refreshes != 0;
      INIT_MODE:
        issue_mode = rfc_done;
      RUNNING:
        if (refresh_pending) begin
          // Close the row, then refresh
          issue_precharge = row_open && may_precharge;
          issue_refresh   = !row_open && may_refresh;
        end else if (held_valid) begin
          issue_read      = held_hit && !held_write && rcd_done;
          issue_write     = held_hit && held_write && rcd_done && read_turned;
          issue_precharge = !held_hit && row_open && may_precharge;
          issue_active    = !held_hit && !row_open && may_activate;
        end
      default: ;
    endcase
  end

  assign take = issue_read || issue_write;

  always_comb begin
    command_bank    = request_bank;
    command_address = request_row;
    if (issue_mode) begin
      command_bank    = 2'd0;
      command_address = MODE_WORD;
    end else if (issue_precharge) begin
      command_bank    = open_bank;
      command_address = phase == RUNNING ? 13'h0000 : 13'h0400;
    end else if (issue_read || issue_write) begin
      command_address = {4'd0, request_column};
    end
  end

  assign request_ready = room;
  assign accept        = request_valid && room;
  assign ready         = phase == RUNNING;

  // Move the next request up when the held one is issued or absent, and
  // take a new request into whichever register is free. There is room
  // while fewer than two requests will be held.
  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      held_valid <= 1'b0;
      held_hit   <= 1'b0;
      next_valid <= 1'b0;
      room       <= 1'b0;
    end else begin
      if (!held_valid || take) begin
        if (next_valid) begin
          held_valid <= 1'b1;
          held_hit   <= next_match;
          next_valid <= 1'b0;
        end else begin
          held_valid <= accept;
          held_hit   <= row_match && !issue_precharge;
        end
      end else begin
        if (accept)
          next_valid <= 1'b1;
        if (issue_active)
          held_hit <= 1'b1;
        else if (issue_precharge)
          held_hit <= 1'b0;
      end
      room <= next_valid ? take : !(held_valid && accept && !take);
    end

  always_ff @(posedge ref_clk) begin
    if (accept) begin
      next_write   <= request_write;
      next_address <= request_address;
      next_wdata   <= request_wdata;
    end
    if (!held_valid || take) begin
      held_write   <= next_valid ? next_write : request_write;
      held_address <= next_valid ? next_address : request_address;
      held_wdata   <= next_valid ? next_wdata : request_wdata;
    end
  end

  // Sequence the initialization
  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      phase          <= POWER_UP;
      init_count     <= INIT_BITS'(INIT_CYCLES);
      init_refreshes <= 4'(INIT_REFRESHES);
    end else begin
      case (phase)
        POWER_UP: begin
          init_count <= init_count - 1'b1;
          if (init_count == 1)
            phase <= INIT_PRECHARGE;
        end
        INIT_PRECHARGE:
          phase <= INIT_REFRESH;
        INIT_REFRESH:
          if (issue_refresh) begin
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 1)
              phase <= INIT_MODE;
          end
        INIT_MODE:
          if (issue_mode)
            phase <= RUNNING;
        default: ;
      endcase
    end

  // Request a refresh at a fixed interval. The interval leaves room for the
  // longest wait behind a row that must close first.
  always_ff @(posedge ref_clk)
    if (ref_rst || phase != RUNNING) begin
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
    end else begin
      if (refresh_count == REFRESH_BITS'(REFRESH_CYCLES - 1)) begin
        refresh_count   <= '0;
        refresh_pending <= 1'b1;
      end else begin
        refresh_count <= refresh_count + 1'b1;
        if (issue_refresh)
          refresh_pending <= 1'b0;
      end
    end

  // Count the cycles since each command
  function automatic logic [SINCE_BITS-1:0] step(input logic [SINCE_BITS-1:0] since, input logic issued);
    if (issued)
      return SINCE_BITS'(1);
    return since == '1 ? since : since + 1'b1;
  endfunction

  // Whether a wait has passed in the next cycle, from the count of this one
  function automatic logic waited(input logic [SINCE_BITS-1:0] since, input logic issued, input int cycles);
    if (issued)
      return cycles <= 1;
    return since >= SINCE_BITS'(cycles - 1);
  endfunction

  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      since_active    <= '1;
      since_precharge <= '1;
      since_refresh   <= '1;
      since_write     <= '1;
      since_read      <= '1;
      since_mode      <= '1;
      rcd_done        <= 1'b1;
      rc_done         <= 1'b1;
      ras_done        <= 1'b1;
      rp_done         <= 1'b1;
      rfc_done        <= 1'b1;
      wr_done         <= 1'b1;
      mrd_done        <= 1'b1;
      read_turned     <= 1'b1;
      row_open        <= 1'b0;
      open_bank       <= '0;
      open_row        <= '0;
    end else begin
      since_active    <= step(since_active, issue_active);
      since_precharge <= step(since_precharge, issue_precharge);
      since_refresh   <= step(since_refresh, issue_refresh);
      since_write     <= step(since_write, issue_write);
      since_read      <= step(since_read, issue_read);
      since_mode      <= step(since_mode, issue_mode);
      rcd_done        <= waited(since_active, issue_active, T_RCD);
      rc_done         <= waited(since_active, issue_active, T_RC);
      ras_done        <= waited(since_active, issue_active, T_RAS);
      rp_done         <= waited(since_precharge, issue_precharge, T_RP);
      rfc_done        <= waited(since_refresh, issue_refresh, T_RFC);
      wr_done         <= waited(since_write, issue_write, T_WR);
      mrd_done        <= waited(since_mode, issue_mode, T_MRD);
      read_turned     <= waited(since_read, issue_read, READ_TO_WRITE);
      if (issue_active) begin
        row_open  <= 1'b1;
        open_bank <= request_bank;
        open_row  <= request_row;
      end else if (issue_precharge) begin
        row_open <= 1'b0;
      end
    end

  // Register the pins. CKE rises when the reset ends, so the part sees a
  // running clock with CKE high for the whole wait.
  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      sdram_cke   <= 1'b0;
      sdram_cs_n  <= 1'b1;
      sdram_ras_n <= 1'b1;
      sdram_cas_n <= 1'b1;
      sdram_we_n  <= 1'b1;
      sdram_ba    <= '0;
      sdram_a     <= '0;
      sdram_dqm   <= '1;
      dq_drive    <= 1'b0;
    end else begin
      sdram_cke   <= 1'b1;
      // Encode the command: RAS for ACTIVE, PRECHARGE, REFRESH and MODE,
      // CAS for READ, WRITE, REFRESH and MODE, WE for WRITE, PRECHARGE and
      // MODE, and a NOP with none of them
      sdram_cs_n  <= 1'b0;
      sdram_ras_n <= !(issue_active || issue_precharge || issue_refresh || issue_mode);
      sdram_cas_n <= !(issue_read || issue_write || issue_refresh || issue_mode);
      sdram_we_n  <= !(issue_write || issue_precharge || issue_mode);
      sdram_ba    <= command_bank;
      sdram_a     <= command_address;
      sdram_dqm   <= phase == RUNNING ? 4'b0000 : 4'b1111;
      // Release the bus for every read and take it back a cycle before a
      // write may follow, so the enable is never on the critical edge
      dq_drive    <= !issue_read && since_read >= SINCE_BITS'(READ_TO_WRITE - 1);
    end

  // Clear the write data in reset, because the bus is driven whenever no
  // read is pending and would otherwise carry an unknown word until the
  // first write
  always_ff @(posedge ref_clk)
    if (ref_rst)
      dq_out <= '0;
    else if (issue_write)
      dq_out <= held_wdata;

  // Take each read word READ_DELAY cycles after its command
  logic [READ_DELAY:0] read_pipe;

  always_ff @(posedge ref_clk)
    if (ref_rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[READ_DELAY-1:0], issue_read};

  always_ff @(posedge ref_clk)
    if (ref_rst)
      read_valid <= 1'b0;
    else
      read_valid <= read_pipe[READ_DELAY];

  always_ff @(posedge ref_clk)
    read_data <= dq_in;

endmodule
