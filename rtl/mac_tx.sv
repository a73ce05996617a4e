// Ethernet transmit MAC
module mac_tx
  import courante_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst,

  input  logic [47:0] source_mac,

  input  logic        payload_valid,
  input  logic [7:0]  payload_byte,
  input  logic        payload_last,
  output logic        payload_ready,
  input  logic [47:0] payload_destination,
  output logic        start_open,
  input  logic        frame_start,

  input  logic        pause_load,
  input  logic [15:0] pause_quanta,
  output logic        paused,

  output logic        frame_sent,

  output logic [7:0]  txd,
  output logic        tx_en,
  output logic        tx_er
);

  // Local copy of link_rst, so that no logic here waits on the reset net
  // of the whole link. All but the output stage and the sent report act on
  // it a cycle after link_rst.
  logic local_rst = 1'b1;

  (* keep *)
  always_ff @(posedge link_clk)
    local_rst <= link_rst;

  localparam int PREAMBLE_BYTES = 7;
  localparam int HEADER_BYTES   = 14;
  localparam int PAYLOAD_MIN    = 46;
  localparam int GAP_BYTES      = 12;
  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD      = 8'hD5;

  typedef enum logic [2:0] {
    IDLE, PREAMBLE_SEND, SFD_SEND, HEADER_SEND, PAYLOAD_SEND, PAD_SEND, FCS_SEND, GAP
  } state_t;

  state_t       state;
  logic [3:0]   step;
  logic [5:0]   pad_left;
  logic         pad_more;
  logic [111:0] header;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [7:0]   byte_out;
  logic         enable_out;
  logic         error_out;
  logic         crc_take;
  logic [7:0]   stage_byte;
  logic         stage_enable;
  logic         stage_error;
  logic         stage_crc;
  logic         stage_fcs;
  logic         stage_end;
  logic         stage_start;
  logic [21:0]  pause_count;

  crc32 checksum (
    .crc_in  (crc),
    .data    (stage_byte),
    .crc_out (crc_next)
  );

  // Start a frame only between frames and while not paused. Both
  // conditions are judged a cycle ahead into one register, start_open,
  // which goes to the arbiter. The arbiter registers its decision next to
  // its own pick and sends the start back a cycle later, so that the start
  // is formed from the arbiter's registers alone and crosses the link band
  // once (rtl/link_arbiter.sv). A start therefore arrives in the cycle after
  // start_open, while the MAC is still idle, and a PAUSE received in that
  // cycle takes effect after the frame. start_open equals
  // state == IDLE && !paused in every cycle out of reset, which the check
  // below asserts in simulation, with a second check that a start arrives
  // only in IDLE.
  logic idle_next;
  logic paused_next;

  always_comb begin
    case (state)
      IDLE:    idle_next = !frame_start;
      GAP:     idle_next = step == 4'(GAP_BYTES - 3);
      default: idle_next = 1'b0;
    endcase
    if (pause_load)
      paused_next = pause_quanta != 0;
    else if (paused && (state == IDLE || state == GAP))
      paused_next = pause_count != 1;
    else
      paused_next = paused;
  end

  always_ff @(posedge link_clk)
    if (local_rst)
      start_open <= 1'b1;
    else
      start_open <= idle_next && !paused_next;

`ifndef SYNTHESIS
  always @(posedge link_clk)
    if (!local_rst && start_open != (state == IDLE && !paused))
      $error("mac_tx: start_open differs from the idle and pause state");

  always @(posedge link_clk)
    if (!local_rst && frame_start && state != IDLE)
      $error("mac_tx: frame start outside IDLE");
`endif

  // Take the payload into a queue of four bytes from the start of the frame
  // until its last byte, so that the ready flag and the byte leave
  // registers here and the source has four bytes of slack. The room is
  // judged for the next cycle. An accepted byte is written into the queue a
  // cycle later from a stage register, so that the source's byte path ends
  // at a register and drives no queue write. The queue counts a byte as
  // taken when it is accepted and as readable when it is written.
  localparam int PAYLOAD_QUEUE = 4;

  logic [7:0] queue_byte [PAYLOAD_QUEUE];
  logic       queue_last [PAYLOAD_QUEUE];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] queue_next;
  logic [2:0] queue_stored;
  logic       queue_valid;
  logic       accepting;
  logic       room;
  logic       push;
  logic       pop;
  logic       store;
  logic [1:0] store_tail;
  logic [7:0] store_byte;
  logic       store_last;

  assign payload_ready = accepting && room;
  assign push          = payload_valid && payload_ready;
  assign queue_valid   = queue_stored != 0;
  assign pop           = state == PAYLOAD_SEND && queue_valid;
  assign queue_next    = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge link_clk)
    if (local_rst) begin
      accepting    <= 1'b0;
      room         <= 1'b0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      queue_stored <= '0;
      store        <= 1'b0;
    end else begin
      if (frame_start)
        accepting <= 1'b1;
      else if (push && payload_last)
        accepting <= 1'b0;
      room         <= queue_next < 3'(PAYLOAD_QUEUE);
      queue_count  <= queue_next;
      queue_stored <= queue_stored + 3'(store) - 3'(pop);
      store        <= push;
      if (push)
        queue_tail <= queue_tail + 1'b1;
      if (pop)
        queue_head <= queue_head + 1'b1;
    end

  always_ff @(posedge link_clk) begin
    store_tail <= queue_tail;
    store_byte <= payload_byte;
    store_last <= payload_last;
  end

  always_ff @(posedge link_clk)
    if (store) begin
      queue_byte[store_tail] <= store_byte;
      queue_last[store_tail] <= store_last;
    end

`ifndef SYNTHESIS
  // A byte is readable only after it was accepted
  always @(posedge link_clk)
    if (!local_rst && (queue_stored > queue_count || queue_count > 3'(PAYLOAD_QUEUE)))
      $error("mac_tx: payload queue counts out of order");
`endif

  // Choose the next byte. The FCS bytes come from the CRC a stage later.
  always_comb begin
    byte_out   = 8'h00;
    enable_out = 1'b1;
    error_out  = 1'b0;
    crc_take   = 1'b0;
    case (state)
      PREAMBLE_SEND: byte_out = PREAMBLE;
      SFD_SEND:      byte_out = SFD;
      HEADER_SEND: begin
        byte_out = header[111:104];
        crc_take = 1'b1;
      end
      PAYLOAD_SEND: begin
        // Send an error byte if the queue runs dry, so the frame is discarded
        byte_out  = queue_valid ? queue_byte[queue_head] : 8'h00;
        error_out = !queue_valid;
        crc_take  = queue_valid;
      end
      PAD_SEND:      crc_take = 1'b1;
      FCS_SEND:      ;
      default:       enable_out = 1'b0;
    endcase
  end

  always_ff @(posedge link_clk)
    if (local_rst) begin
      stage_byte   <= '0;
      stage_enable <= 1'b0;
      stage_error  <= 1'b0;
      stage_crc    <= 1'b0;
      stage_fcs    <= 1'b0;
      stage_end    <= 1'b0;
      stage_start  <= 1'b0;
    end else begin
      stage_byte   <= byte_out;
      stage_enable <= enable_out;
      stage_error  <= error_out;
      stage_crc    <= crc_take;
      stage_fcs    <= state == FCS_SEND;
      stage_end    <= state == FCS_SEND && step == 3;
      stage_start  <= state == SFD_SEND;
    end

  // Output stage and CRC. They take link_rst itself, so that tx_en falls
  // from the first edge of the reset.
  logic end_out;

  always_ff @(posedge link_clk)
    if (link_rst) begin
      crc     <= '1;
      txd     <= '0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      end_out <= 1'b0;
    end else begin
      txd     <= stage_fcs ? ~crc[7:0] : stage_byte;
      tx_en   <= stage_enable;
      tx_er   <= stage_error;
      end_out <= stage_end;
      if (stage_start)
        crc <= '1;
      else if (stage_fcs)
        crc <= {8'hFF, crc[31:8]};
      else if (stage_crc)
        crc <= crc_next;
    end

  // Report a frame sent once the RGMII cells have taken its last FCS byte.
  // The top level carries txd to the cells through two registers without
  // reset (rtl/courante_top.sv), and end_out passes two of its own beside
  // them. frame_sent is set at the edge at which the cells take the byte,
  // unless link_rst is asserted then. It takes link_rst itself and not the
  // local copy, because a copy is stale at the first edge after a clock
  // stop, and a byte that waited in the pipe through the stop reaches the
  // cells only then, after the frame is broken.
  localparam int CELL_STAGES = 2;

  logic [CELL_STAGES-1:0] end_pipe = '0;

  always_ff @(posedge link_clk)
    end_pipe <= {end_pipe[CELL_STAGES-2:0], end_out};

  always_ff @(posedge link_clk)
    if (link_rst)
      frame_sent <= 1'b0;
    else
      frame_sent <= end_pipe[CELL_STAGES-1];

  always_ff @(posedge link_clk)
    if (local_rst) begin
      state    <= IDLE;
      step     <= '0;
      pad_left <= '0;
      pad_more <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // Follow the offered destination until the frame starts
          header <= {payload_destination, source_mac, ETHERTYPE};
          if (frame_start) begin
            state <= PREAMBLE_SEND;
            step  <= '0;
          end
        end
        PREAMBLE_SEND: begin
          step <= step + 1'b1;
          if (step == 4'(PREAMBLE_BYTES - 1))
            state <= SFD_SEND;
        end
        SFD_SEND: begin
          state <= HEADER_SEND;
          step  <= '0;
        end
        HEADER_SEND: begin
          header <= header << 8;
          step   <= step + 1'b1;
          if (step == 4'(HEADER_BYTES - 1)) begin
            state    <= PAYLOAD_SEND;
            pad_left <= 6'(PAYLOAD_MIN);
            pad_more <= 1'b1;
          end
        end
        PAYLOAD_SEND:
          if (queue_valid) begin
            if (pad_left != 0) begin
              pad_left <= pad_left - 1'b1;
              pad_more <= pad_left > 2;
            end
            if (queue_last[queue_head])
              state <= pad_more ? PAD_SEND : FCS_SEND;
            step <= '0;
          end
        PAD_SEND: begin
          pad_left <= pad_left - 1'b1;
          pad_more <= pad_left > 2;
          if (!pad_more)
            state <= FCS_SEND;
        end
        FCS_SEND: begin
          step <= step + 1'b1;
          if (step == 3) begin
            state <= GAP;
            step  <= '0;
          end
        end
        default: begin
          // The two idle cycles before the next start, the one of start_open
          // and the one of the start, are the last two gap bytes
          step <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 3))
            state <= IDLE;
        end
      endcase
    end

  // Pause timer, loaded on every PAUSE and counted down between frames
  always_ff @(posedge link_clk)
    if (local_rst) begin
      pause_count <= '0;
      paused      <= 1'b0;
    end else if (pause_load) begin
      pause_count <= {pause_quanta, 6'd0};
      paused      <= pause_quanta != 0;
    end else if (paused && (state == IDLE || state == GAP)) begin
      pause_count <= pause_count - 1'b1;
      paused      <= pause_count != 1;
    end

endmodule
