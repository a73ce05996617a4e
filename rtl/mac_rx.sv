// Ethernet receive MAC and request buffer
module mac_rx
  import courante_pkg::*;
#(
  parameter int RING_LOG2 = 12
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,

  input  logic        link_clk,
  input  logic        link_rst,

  output logic        request_valid,
  output logic [7:0]  request_byte,
  output logic        request_last,
  input  logic        request_ready,
  output logic [47:0] request_source,

  output logic        pause_load,
  output logic [15:0] pause_quanta,

  output logic [2:0][7:0] rx_counts
);

  // Local copy of link_rst, so that no logic here waits on the reset net
  // of the whole link. The link_clk logic below acts on it a cycle after
  // link_rst, and only the crossings take link_rst itself.
  logic local_rst = 1'b1;

  (* keep *)
  always_ff @(posedge link_clk)
    local_rst <= link_rst;

  localparam int RING_BYTES  = 2 ** RING_LOG2;
  localparam int FRAME_MIN   = 64;
  localparam int FRAME_MAX   = 1518;
  localparam int HEADER_SIZE = 14;
  localparam int FCS_SIZE    = 4;
  localparam logic [31:0] CRC_RESIDUE        = 32'hDEBB20E3;
  localparam logic [47:0] PAUSE_ADDRESS      = 48'h0180C2000001;
  localparam logic [15:0] PAUSE_ETHERTYPE    = 16'h8808;
  localparam logic [15:0] PAUSE_OPCODE       = 16'h0001;
  localparam logic [7:0]  FRAME_TYPE_REQUEST = 8'h20;

  typedef logic [RING_LOG2:0] pointer_t;

  // Frames are judged and counted through a link_clk reset, so that none
  // is lost while link_clk is stopped, and only an rx_clk reset restarts
  // that logic. The request store restarts after either reset. After an
  // rx_clk reset it also waits until the request being delivered is
  // complete, then starts writing where the reader stopped, so that request
  // is never cut short.
  logic rx_hold;
  logic rx_rst_seen;
  logic rx_restarting;
  logic reader_idle;

  sync_bit #(.INIT(1'b1)) rx_reset_sync (
    .clk (link_clk),
    .in  (rx_rst),
    .out (rx_rst_seen)
  );

  always_ff @(posedge link_clk)
    if (local_rst)
      rx_restarting <= 1'b0;
    else if (rx_rst_seen)
      rx_restarting <= 1'b1;
    else if (reader_idle)
      rx_restarting <= 1'b0;

  reset_sync rx_join (
    .clk     (rx_clk),
    .request (rx_rst || link_rst || rx_restarting),
    .rst     (rx_hold)
  );

  // Register the receive cells
  logic [7:0] rx_byte;
  logic       rx_valid;
  logic       rx_error;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_byte  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_byte  <= rxd;
      rx_valid <= rx_dv;
      rx_error <= rx_er;
    end

  // Frame reception
  typedef enum logic [1:0] {RX_IDLE, RX_PREAMBLE, RX_DATA, RX_DISCARD} rx_state_t;

  rx_state_t    rx_state;
  logic [10:0]  byte_count;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [143:0] header;
  logic         frame_error;
  logic         overflow;
  pointer_t     write_pointer;
  pointer_t     frame_start;
  pointer_t     read_pointer_seen;
  pointer_t     ring_used;
  logic         ring_room;
  pointer_t     ring_used_late;
  logic         in_payload;
  logic         in_header;
  pointer_t     read_pointer;
  pointer_t     read_pointer_next;
  pointer_t     read_gray;
  pointer_t     read_gray_meta = '0;
  pointer_t     read_gray_seen = '0;
  logic         frame_end;
  logic         frame_good;
  logic         is_request;
  logic         is_pause;
  logic         request_event;
  logic         bad_event;
  logic         pause_event;
  logic [15:0]  quanta_held;

  logic [7:0]           ring [RING_BYTES];
  logic                 ring_write;
  logic [RING_LOG2-1:0] ring_read_address;
  logic [7:0]           ring_read_raw;
  logic [7:0]           ring_read_byte;

  logic                 descriptor_write;
  logic                 descriptor_ready;
  logic [58:0]          descriptor_in;
  logic                 descriptor_valid;
  logic                 descriptor_take;
  logic [58:0]          descriptor_out;

  // Request ring, written in rx_clk and read in link_clk
  always_ff @(posedge rx_clk)
    if (ring_write)
      ring[write_pointer[RING_LOG2-1:0]] <= rx_byte;

  // Register the block RAM output once more, its clock-to-output is long
  always_ff @(posedge link_clk) begin
    ring_read_raw  <= ring[ring_read_address];
    ring_read_byte <= ring_read_raw;
  end

  crc32 checksum (
    .crc_in  (crc),
    .data    (rx_byte),
    .crc_out (crc_next)
  );

  assign frame_end  = rx_state == RX_DATA && !rx_valid;
  assign frame_good = !frame_error && crc == CRC_RESIDUE &&
                      byte_count >= 11'(FRAME_MIN) && byte_count <= 11'(FRAME_MAX);
  assign is_request = header[47:32] == ETHERTYPE && header[31:24] == FRAME_TYPE_REQUEST;
  assign is_pause   = header[143:96] == PAUSE_ADDRESS && header[47:32] == PAUSE_ETHERTYPE &&
                      header[31:16] == PAUSE_OPCODE;

  assign ring_used  = write_pointer - read_pointer_seen;
  assign ring_write = rx_state == RX_DATA && rx_valid && in_payload && !overflow && ring_room;

  // Judge the room two cycles early and two bytes short, to keep the write
  // path short
  always_ff @(posedge rx_clk or posedge rx_hold)
    if (rx_hold) begin
      ring_used_late <= '0;
      ring_room      <= 1'b0;
    end else begin
      ring_used_late <= ring_used;
      ring_room      <= ring_used_late < pointer_t'(RING_BYTES - 2);
    end

  // Judge a frame in the cycle after its end, from registered checks
  logic        finish;
  logic        finish_good;
  logic        finish_request;
  logic        finish_stored;
  logic        finish_pause;
  logic        finish_bad;
  logic [10:0] finish_length;
  logic [47:0] finish_source;
  logic [15:0] finish_quanta;
  logic        kept;
  logic        settling;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      finish     <= 1'b0;
      finish_bad <= 1'b0;
    end else begin
      finish     <= frame_end;
      finish_bad <= (frame_end && !frame_good) || (rx_state == RX_PREAMBLE && !rx_valid) ||
                    (rx_state == RX_DISCARD && !rx_valid);
    end

  always_ff @(posedge rx_clk)
    if (frame_end) begin
      finish_good    <= frame_good;
      finish_request <= is_request;
      finish_stored  <= is_request && !overflow;
      finish_pause   <= is_pause;
      finish_length  <= byte_count - 11'(HEADER_SIZE + FCS_SIZE);
      finish_source  <= header[95:48];
      finish_quanta  <= header[15:0];
    end

  assign descriptor_write = finish && finish_good && finish_stored;
  assign descriptor_in    = {finish_source, finish_length};

  assign request_event = finish && finish_good && finish_request;
  assign pause_event   = finish && finish_good && finish_pause;
  assign bad_event     = finish_bad;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_state      <= RX_IDLE;
      byte_count    <= '0;
      crc           <= '1;
      header        <= '0;
      frame_error   <= 1'b0;
      in_payload    <= 1'b0;
      in_header     <= 1'b0;
      overflow      <= 1'b0;
      quanta_held   <= '0;
      kept          <= 1'b0;
      settling      <= 1'b0;
    end else begin
      case (rx_state)
        RX_IDLE, RX_PREAMBLE: begin
          frame_error <= rx_error;
          in_payload  <= 1'b0;
          in_header   <= 1'b1;
          byte_count  <= '0;
          crc         <= '1;
          overflow    <= 1'b0;
          if (!rx_valid)
            rx_state <= RX_IDLE;
          else if (rx_byte == 8'hD5)
            rx_state <= RX_DATA;
          else if (rx_byte == 8'h55)
            rx_state <= RX_PREAMBLE;
          else
            rx_state <= RX_DISCARD;
        end
        RX_DATA:
          if (rx_valid) begin
            crc <= crc_next;
            if (byte_count != 11'h7FF)
              byte_count <= byte_count + 1'b1;
            if (in_header)
              header <= {header[135:0], rx_byte};
            if (byte_count == 17)
              in_header <= 1'b0;
            if (byte_count == 11'(HEADER_SIZE - 1))
              in_payload <= 1'b1;
            if (rx_error)
              frame_error <= 1'b1;
            if (!ring_write && in_payload)
              overflow <= 1'b1;
          end else begin
            rx_state <= RX_IDLE;
          end
        default:
          if (!rx_valid)
            rx_state <= RX_IDLE;
      endcase

      if (pause_event)
        quanta_held <= finish_quanta;

      kept     <= descriptor_write && descriptor_ready;
      settling <= finish;
    end

  // Keep a stored request without its FCS, or take the bytes back, a cycle
  // after the descriptor was offered
  always_ff @(posedge rx_clk)
    if (rx_hold) begin
      write_pointer <= read_pointer_seen;
      frame_start   <= read_pointer_seen;
    end else if (settling) begin
      if (kept) begin
        frame_start   <= frame_start + pointer_t'(finish_length);
        write_pointer <= frame_start + pointer_t'(finish_length);
      end else begin
        write_pointer <= frame_start;
      end
    end else if (ring_write) begin
      write_pointer <= write_pointer + 1'b1;
    end

  // Read pointer back from link_clk, gray coded

  always_ff @(posedge rx_clk) begin
    read_gray_meta <= read_gray;
    read_gray_seen <= read_gray_meta;
  end

  // Convert in a register of its own. The read pointer only moves on, so
  // the room is judged a cycle more on the safe side.
  always_ff @(posedge rx_clk)
    for (int i = 0; i <= RING_LOG2; i++)
      read_pointer_seen[i] <= ^(read_gray_seen >> i);

  // Frame descriptors: source address and payload length
  cdc_fifo #(.WIDTH(59), .DEPTH_LOG2(2)) descriptors (
    .write_clk   (rx_clk),
    .write_rst   (rx_hold),
    .write_valid (descriptor_write),
    .write_ready (descriptor_ready),
    .write_data  (descriptor_in),
    .write_open  (),
    .read_clk    (link_clk),
    .read_rst    (link_rst),
    .read_valid  (descriptor_valid),
    .read_ready  (descriptor_take),
    .read_data   (descriptor_out),
    .read_open   ()
  );

  // Counts of good requests, bad frames and PAUSE frames into link_clk, gray
  // coded, each through a backlog that holds the frames while link_rst is
  // seen here. A stopped link_clk therefore loses none of them. The counts
  // are cleared at power-up only, so an rx_clk reset loses none either.
  logic [2:0] rx_events = '0;
  logic       link_absent;

  // Register the events for the count sources, which sit beside the link_clk
  // counters, so that the decode of a frame's end stays next to the receiver
  always_ff @(posedge rx_clk)
    rx_events <= {pause_event, bad_event, request_event};

  sync_bit #(.INIT(1'b1)) link_absent_sync (
    .clk (rx_clk),
    .in  (link_rst),
    .out (link_absent)
  );

  for (genvar i = 0; i < 3; i++) begin : event_count
    link_count_source #(.BITS(8)) crossing (
      .source_clk  (rx_clk),
      .dest_absent (link_absent),
      .amount      (rx_events[i]),
      .dest_clk    (link_clk),
      .count_gray  (rx_counts[i])
    );
  end

  // Load the quanta on a toggle of their own, which changes with the quanta
  // register and passes three stages like a count. The PAUSE count can step
  // from its backlog long after the frame, when the quanta have moved on.
  logic pause_toggle = 1'b0;
  logic pause_seen;
  logic pause_last   = 1'b0;

  always_ff @(posedge rx_clk)
    if (pause_event)
      pause_toggle <= ~pause_toggle;

  sync_bit #(.STAGES(3)) pause_sync (
    .clk (link_clk),
    .in  (pause_toggle),
    .out (pause_seen)
  );

  // The quanta register rests for a whole frame after the toggle, so it is
  // stable when the toggle arrives
  always_ff @(posedge link_clk) begin
    pause_last   <= pause_seen;
    pause_load   <= pause_seen != pause_last;
    pause_quanta <= quanta_held;
  end

  // Deliver one stored request at a time
  logic        reading;
  logic [10:0] bytes_left;
  logic        fetch_valid;
  logic        fetch_last;
  logic        byte_valid;
  logic        byte_last;
  logic        fetch_issue;
  logic [7:0]  queue_byte [4];
  logic        queue_last [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign reader_idle       = !reading && queue_count == 0 && !fetch_valid && !byte_valid;
  assign descriptor_take   = reader_idle && descriptor_valid;
  assign fetch_issue       = reading && bytes_left != 0 && queue_count + fetch_valid + byte_valid <= 3;
  assign ring_read_address = read_pointer[RING_LOG2-1:0];
  assign queue_pop         = request_valid && request_ready;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge link_clk)
    if (local_rst) begin
      reading        <= 1'b0;
      bytes_left     <= '0;
      request_source <= '0;
      read_pointer   <= '0;
      read_gray      <= '0;
      fetch_valid    <= 1'b0;
      fetch_last     <= 1'b0;
      byte_valid     <= 1'b0;
      byte_last      <= 1'b0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
    end else begin
      if (descriptor_take) begin
        reading        <= 1'b1;
        request_source <= descriptor_out[58:11];
        bytes_left     <= descriptor_out[10:0];
      end else if (reading && bytes_left == 0) begin
        reading <= 1'b0;
      end

      fetch_valid <= fetch_issue;
      fetch_last  <= bytes_left == 1;
      byte_valid  <= fetch_valid;
      byte_last   <= fetch_last;
      if (fetch_issue) begin
        bytes_left   <= bytes_left - 1'b1;
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end

      if (byte_valid)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + byte_valid - queue_pop;
    end

  always_ff @(posedge link_clk)
    if (byte_valid) begin
      queue_byte[queue_tail] <= ring_read_byte;
      queue_last[queue_tail] <= byte_last;
    end

  assign request_valid = queue_count != 0;
  assign request_byte  = queue_byte[queue_head];
  assign request_last  = queue_last[queue_head];

endmodule
