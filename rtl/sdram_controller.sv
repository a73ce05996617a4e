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
  parameter int INIT_REFRESHES = 8,
  // Cycles from a READ in the command register to its word in dq_in
  parameter int READ_DELAY     = 7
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

  // Commands as {CS_N, RAS_N, CAS_N, WE_N}
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // Burst length 1, sequential, CAS latency 3, single-word writes
  localparam logic [12:0] MODE_WORD = 13'(CAS_LATENCY << 4);

  // A write after a read waits until the part has released the bus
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

  // Cycles since each kind of command, saturating
  logic [SINCE_BITS-1:0] since_active;
  logic [SINCE_BITS-1:0] since_precharge;
  logic [SINCE_BITS-1:0] since_refresh;
  logic [SINCE_BITS-1:0] since_write;
  logic [SINCE_BITS-1:0] since_read;
  logic [SINCE_BITS-1:0] since_mode;

  logic        row_open;
  logic [1:0]  open_bank;
  logic [12:0] open_row;

  logic [1:0]  request_bank;
  logic [12:0] request_row;
  logic [8:0]  request_column;

  assign request_bank   = request_address[23:22];
  assign request_row    = request_address[21:9];
  assign request_column = request_address[8:0];

  // Choose the command of this cycle
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        take;
  logic        row_hit;
  logic        may_activate;
  logic        may_precharge;
  logic        may_refresh;

  assign row_hit       = row_open && open_bank == request_bank && open_row == request_row;
  assign may_activate  = since_precharge >= SINCE_BITS'(T_RP) && since_active >= SINCE_BITS'(T_RC) &&
                         since_refresh >= SINCE_BITS'(T_RFC) && since_mode >= SINCE_BITS'(T_MRD);
  assign may_precharge = since_active >= SINCE_BITS'(T_RAS) && since_write >= SINCE_BITS'(T_WR);
  assign may_refresh   = since_precharge >= SINCE_BITS'(T_RP) && since_refresh >= SINCE_BITS'(T_RFC);

  always_comb begin
    command         = COMMAND_NOP;
    command_bank    = request_bank;
    command_address = request_row;
    take            = 1'b0;
    case (phase)
      INIT_PRECHARGE:
        if (init_count == 0) begin
          command         = COMMAND_PRECHARGE;
          command_address = 13'h0400;
        end
      INIT_REFRESH:
        if (may_refresh && init_refreshes != 0)
          command = COMMAND_REFRESH;
      INIT_MODE:
        if (since_refresh >= SINCE_BITS'(T_RFC)) begin
          command         = COMMAND_MODE;
          command_bank    = 2'd0;
          command_address = MODE_WORD;
        end
      RUNNING:
        if (refresh_pending) begin
          // Close the row, then refresh
          if (row_open) begin
            if (may_precharge) begin
              command      = COMMAND_PRECHARGE;
              command_bank = open_bank;
              command_address = 13'h0000;
            end
          end else if (may_refresh) begin
            command = COMMAND_REFRESH;
          end
        end else if (request_valid) begin
          if (row_hit) begin
            command_address = {4'd0, request_column};
            if (request_write) begin
              if (since_active >= SINCE_BITS'(T_RCD) && since_read >= SINCE_BITS'(READ_TO_WRITE)) begin
                command = COMMAND_WRITE;
                take    = 1'b1;
              end
            end else if (since_active >= SINCE_BITS'(T_RCD)) begin
              command = COMMAND_READ;
              take    = 1'b1;
            end
          end else if (row_open) begin
            if (may_precharge) begin
              command         = COMMAND_PRECHARGE;
              command_bank    = open_bank;
              command_address = 13'h0000;
            end
          end else if (may_activate) begin
            command = COMMAND_ACTIVE;
          end
        end
      default: ;
    endcase
  end

  assign request_ready = take;
  assign ready         = phase == RUNNING;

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
          if (command == COMMAND_PRECHARGE)
            phase <= INIT_REFRESH;
        INIT_REFRESH:
          if (command == COMMAND_REFRESH) begin
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 1)
              phase <= INIT_MODE;
          end
        INIT_MODE:
          if (command == COMMAND_MODE)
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
        if (command == COMMAND_REFRESH)
          refresh_pending <= 1'b0;
      end
    end

  // Count the cycles since each command
  function automatic logic [SINCE_BITS-1:0] step(input logic [SINCE_BITS-1:0] since, input logic issued);
    if (issued)
      return SINCE_BITS'(1);
    return since == '1 ? since : since + 1'b1;
  endfunction

  always_ff @(posedge ref_clk)
    if (ref_rst) begin
      since_active    <= '1;
      since_precharge <= '1;
      since_refresh   <= '1;
      since_write     <= '1;
      since_read      <= '1;
      since_mode      <= '1;
      row_open        <= 1'b0;
      open_bank       <= '0;
      open_row        <= '0;
    end else begin
      since_active    <= step(since_active, command == COMMAND_ACTIVE);
      since_precharge <= step(since_precharge, command == COMMAND_PRECHARGE);
      since_refresh   <= step(since_refresh, command == COMMAND_REFRESH);
      since_write     <= step(since_write, command == COMMAND_WRITE);
      since_read      <= step(since_read, command == COMMAND_READ);
      since_mode      <= step(since_mode, command == COMMAND_MODE);
      if (command == COMMAND_ACTIVE) begin
        row_open  <= 1'b1;
        open_bank <= command_bank;
        open_row  <= command_address;
      end else if (command == COMMAND_PRECHARGE) begin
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
      sdram_cke <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
      sdram_ba  <= command_bank;
      sdram_a   <= command_address;
      sdram_dqm <= phase == RUNNING ? 4'b0000 : 4'b1111;
      // Release the bus for every read and take it back a cycle before a
      // write may follow, so the enable is never on the critical edge
      dq_drive  <= command != COMMAND_READ && since_read >= SINCE_BITS'(READ_TO_WRITE - 1);
    end

  always_ff @(posedge ref_clk)
    if (command == COMMAND_WRITE)
      dq_out <= request_wdata;

  // Take each read word READ_DELAY cycles after its command
  logic [READ_DELAY:0] read_pipe;

  always_ff @(posedge ref_clk)
    if (ref_rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[READ_DELAY-1:0], command == COMMAND_READ};

  always_ff @(posedge ref_clk)
    if (ref_rst)
      read_valid <= 1'b0;
    else
      read_valid <= read_pipe[READ_DELAY];

  always_ff @(posedge ref_clk)
    read_data <= dq_in;

endmodule
