// Transmit arbiter
module link_arbiter (
  input  logic        link_clk,
  input  logic        link_rst,

  input  logic [47:0] dest_mac,

  input  logic        record_offer,
  input  logic        record_valid,
  input  logic [7:0]  record_byte,
  input  logic        record_last,
  output logic        record_ready,

  input  logic        response_valid,
  input  logic [7:0]  response_byte,
  input  logic        response_last,
  output logic        response_ready,
  input  logic [47:0] response_destination,

  input  logic        snapshot_offer,
  input  logic        snapshot_valid,
  input  logic [7:0]  snapshot_byte,
  input  logic        snapshot_last,
  output logic        snapshot_ready,

  output logic        payload_valid,
  output logic [7:0]  payload_byte,
  output logic        payload_last,
  input  logic        payload_ready,
  output logic [47:0] payload_destination,
  input  logic        start_open,
  output logic        frame_start,
  input  logic        frame_sent,

  output logic        record_start,
  output logic        snapshot_start,
  output logic        record_frame_sent,
  output logic        snapshot_frame_sent
);

  // Local copy of link_rst, so that no logic here waits on the reset net
  // of the whole link. Everything below acts on it a cycle after link_rst.
  logic local_rst = 1'b1;

  (* keep *)
  always_ff @(posedge link_clk)
    local_rst <= link_rst;

  typedef enum logic [1:0] {FREE, RECORD_FRAME, RESPONSE_FRAME, SNAPSHOT_FRAME} owner_t;

  owner_t owner;
  owner_t pick;
  owner_t source;
  logic   frame_offer;
  logic   response_last_sent;

  // Choose from registered flags and offer the chosen frame to the MAC from
  // them. A source keeps a frame that it offered for the next cycle, so the
  // pick alone shows that the frame is still there, and the start waits for
  // no source.
  always_ff @(posedge link_clk)
    if (local_rst) begin
      pick               <= FREE;
      response_last_sent <= 1'b0;
    end else begin
      // A waiting response wins at a frame boundary, but not twice in a row
      // while a record frame waits. Snapshots go last.
      if (response_valid && !(response_last_sent && record_offer))
        pick <= RESPONSE_FRAME;
      else if (record_offer)
        pick <= RECORD_FRAME;
      else if (snapshot_offer)
        pick <= SNAPSHOT_FRAME;
      else
        pick <= FREE;
      if (owner == FREE && frame_start)
        response_last_sent <= pick == RESPONSE_FRAME;
    end

  assign source      = owner == FREE ? pick : owner;
  assign frame_offer = owner == FREE && pick != FREE;

  // The MAC reports in start_open that it can start a frame. The decision
  // is registered here, and the start follows in the next cycle if a frame
  // is still picked then, so that it is formed from this unit's registers
  // and reaches the MAC, the outbound ring and the owner in one step. A
  // pick that changed in between is taken as it stands, since every source
  // keeps a frame that it offered for the next cycle. start_pending is
  // never high two cycles in a row, so no second start follows before
  // start_open falls.
  logic start_pending;

  always_ff @(posedge link_clk)
    if (local_rst)
      start_pending <= 1'b0;
    else
      start_pending <= start_open && frame_offer && !start_pending;

  assign frame_start = start_pending && frame_offer;

  // The bytes follow the owner alone, and only the destination follows the
  // pick before the start, for the MAC's header
  always_comb begin
    case (owner)
      RESPONSE_FRAME: begin
        payload_valid = response_valid;
        payload_byte  = response_byte;
        payload_last  = response_last;
      end
      SNAPSHOT_FRAME: begin
        payload_valid = snapshot_valid;
        payload_byte  = snapshot_byte;
        payload_last  = snapshot_last;
      end
      RECORD_FRAME: begin
        payload_valid = record_valid;
        payload_byte  = record_byte;
        payload_last  = record_last;
      end
      default: begin
        payload_valid = 1'b0;
        payload_byte  = record_byte;
        payload_last  = record_last;
      end
    endcase
    payload_destination = source == RESPONSE_FRAME ? response_destination : dest_mac;
  end

  assign response_ready = owner == RESPONSE_FRAME && payload_ready;
  assign record_ready   = owner == RECORD_FRAME && payload_ready;
  assign snapshot_ready = owner == SNAPSHOT_FRAME && payload_ready;
  assign record_start   = owner == FREE && frame_start && pick == RECORD_FRAME;
  assign snapshot_start = owner == FREE && frame_start && pick == SNAPSHOT_FRAME;

  always_ff @(posedge link_clk)
    if (local_rst)
      owner <= FREE;
    else if (owner == FREE && frame_start)
      owner <= pick;
    else if (payload_valid && payload_ready && payload_last)
      owner <= FREE;

  // Keep the kind of the frame in the MAC until the MAC reports it sent,
  // which is after its FCS, long after the owner was freed. The gap keeps
  // the next start behind the report.
  owner_t on_wire;

  always_ff @(posedge link_clk)
    if (local_rst)
      on_wire <= FREE;
    else if (owner == FREE && frame_start)
      on_wire <= pick;
    else if (frame_sent)
      on_wire <= FREE;

`ifndef SYNTHESIS
  always @(posedge link_clk)
    if (!local_rst && owner == FREE && frame_start && on_wire != FREE)
      $error("link_arbiter: frame start before the last frame was reported sent");
`endif

  // Report record and snapshot frames sent. RECORDS, FRAMES_SENT, the
  // running count and SNAPSHOT_FRAMES all take these two registers.
  always_ff @(posedge link_clk)
    if (local_rst) begin
      record_frame_sent   <= 1'b0;
      snapshot_frame_sent <= 1'b0;
    end else begin
      record_frame_sent   <= frame_sent && on_wire == RECORD_FRAME;
      snapshot_frame_sent <= frame_sent && on_wire == SNAPSHOT_FRAME;
    end

endmodule
