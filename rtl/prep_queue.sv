// Network queue
module prep_queue
  import courante_pkg::*;
#(
  parameter int SLOTS = QUEUE_DEPTH
) (
  input  logic                           clk,
  input  logic                           rst,

  // Slots are reserved in event order when normalization starts
  output logic                           space,
  input  logic                           reserve,
  output logic [$clog2(SLOTS)-1:0]       reserve_slot,

  input  logic                           side_write,
  input  logic [$clog2(SLOTS)+1:0]       side_address,
  input  logic [35:0]                    side_data,

  input  logic                           act_write,
  input  logic [$clog2(SLOTS)+3:0]       act_address,
  input  logic [ACT_BITS-1:0]            act_data,

  input  logic                           commit,

  output logic                           net_valid,
  input  logic                           net_ready,
  output logic [CHANNELS*ACT_BITS-1:0]   net_act,
  output event_side_t                    net_side
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Activations, 16 words per slot, and the side in three 36-bit words. A
  // slot is written only between its reservation and its commit and read
  // only after it, so no word is read in the cycle it is written. The
  // attribute tells Yosys so, and it then builds no collision bypass after
  // the EBR output (checked in simulation below).
  (* no_rw_check *) logic [ACT_BITS-1:0] act_memory  [SLOTS*16];
  (* no_rw_check *) logic [35:0]         side_memory [SLOTS*4];

  always_ff @(posedge clk) begin
    if (act_write)
      act_memory[act_address] <= act_data;
  end

  always_ff @(posedge clk) begin
    if (side_write)
      side_memory[side_address] <= side_data;
  end

  // Slot accounting
  logic [SLOT_BITS:0]   used;
  logic [SLOT_BITS:0]   ready_count;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 release_slot;

  assign space = used != (SLOT_BITS+1)'(SLOTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_slot <= '0;
      used         <= '0;
      ready_count  <= '0;
    end else begin
      if (reserve)
        reserve_slot <= reserve_slot + SLOT_BITS'(1);
      used        <= used + (SLOT_BITS+1)'(reserve) - (SLOT_BITS+1)'(release_slot);
      ready_count <= ready_count + (SLOT_BITS+1)'(commit) - (SLOT_BITS+1)'(release_slot);
    end
  end

  // Read one slot into the output register, one word per cycle. The read
  // data is registered twice so that the first register can sit next to
  // the EBR.
  logic                 reading;
  logic [4:0]           word;
  logic [1:0]           act_arrives;
  logic [1:0]           side_arrives;
  logic [1:0]           last_arrives;
  logic [ACT_BITS-1:0]  act_read;
  logic [35:0]          side_read;
  logic [ACT_BITS-1:0]  act_late;
  logic [35:0]          side_late;
  logic [3*36-1:0]      side_words;

  assign release_slot = reading && word == 5'd15;

  always_ff @(posedge clk) begin
    act_read  <= act_memory[{read_slot, word[3:0]}];
    side_read <= side_memory[{read_slot, word[1:0]}];
    act_late  <= act_read;
    side_late <= side_read;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading      <= 1'b0;
      word         <= '0;
      read_slot    <= '0;
      act_arrives  <= '0;
      side_arrives <= '0;
      last_arrives <= '0;
      net_valid    <= 1'b0;
    end else begin
      act_arrives  <= {act_arrives[0], reading};
      side_arrives <= {side_arrives[0], reading && word < 5'd3};
      last_arrives <= {last_arrives[0], release_slot};

      if (!reading && act_arrives == '0 && !net_valid && ready_count != '0) begin
        reading <= 1'b1;
        word    <= '0;
      end else if (reading) begin
        word <= word + 5'd1;
        if (release_slot) begin
          reading   <= 1'b0;
          read_slot <= read_slot + SLOT_BITS'(1);
        end
      end

      if (last_arrives[1])
        net_valid <= 1'b1;
      else if (net_ready)
        net_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (act_arrives[1])
      net_act <= {act_late, net_act[CHANNELS*ACT_BITS-1:ACT_BITS]};
    if (side_arrives[1])
      side_words <= {side_late, side_words[3*36-1:36]};
  end

  assign net_side = side_words[$bits(event_side_t)-1:0];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (act_write && reading && act_address == {read_slot, word[3:0]})
      $error("prep_queue: activation word %0d written while it is read", act_address);
    if (side_write && reading && word < 5'd3 && side_address == {read_slot, word[1:0]})
      $error("prep_queue: side word %0d written while it is read", side_address);
    if (!rst) begin
      if (reserve && !space)
        $error("prep_queue: reserve with no free slot");
      if (commit && ready_count == used)
        $error("prep_queue: commit without a reserved slot");
    end
  end
`endif

endmodule
