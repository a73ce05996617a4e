// Energy correction and record
module energy_record
  import courante_pkg::*;
#(
  parameter int BLOCK   = 0,
  parameter int OUTPUTS = NET_OUTPUTS
) (
  input  logic                     proc_clk,
  input  logic                     proc_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  block_config_t            block_config,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [OUTPUTS-1:0][15:0] in_position,
  input  logic                     in_set,
  input  event_side_t              in_side,

  input  logic [TAG_BITS-1:0]      offset,
  input  logic                     unsynchronized,
  input  logic                     calibration,

  // Integrals of every event offered to admission, and its refusal a cycle later
  input  logic                     admit_taken,
  input  logic [CHANNELS*INTEGRAL_BITS-1:0] admit_integrals,
  input  logic                     admit_refused,

  output logic                     record_valid,
  input  logic                     record_ready,
  output logic [RECORD_WORD_BITS-1:0] record_data,
  output logic [TIME_BITS-1:0]     record_time,

  output logic                     count_record,
  output logic                     count_drop_fine,
  output logic                     fate_pop,

  input  logic                     link_clk,
  input  logic                     link_rst,
  input  logic                     map_write,
  input  logic [9:0]               map_address,
  input  logic [15:0]              map_data,
  output logic                     map_ready
);

  // Steps of one event, counted from its acceptance
  localparam logic [3:0] STEP_CELL   = 4'd1;
  localparam logic [3:0] STEP_LOOKUP = 4'd2;
  localparam logic [3:0] STEP_DECIDE = 4'd10;

  logic                     busy;
  logic [3:0]               step;
  logic [OUTPUTS-1:0][15:0] position;
  logic                     weight_set;
  event_side_t              side;
  logic                     lookup;
  logic                     drop;
  logic                     record_taken;

  // Take an event only once its integrals are fetched. They are written
  // about a thousand cycles before the event can arrive, so this only
  // matters for events that follow each other closely in a testbench.
  logic head_loaded;

  assign in_ready = !proc_rst && !busy && head_loaded;
  assign lookup   = busy && step == STEP_LOOKUP;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (in_valid && in_ready) begin
      busy <= 1'b1;
      step <= STEP_CELL;
    end else if (busy && step != STEP_DECIDE + 1'b1) begin
      step <= step + 1'b1;
    end else if (drop || record_taken) begin
      busy <= 1'b0;
      step <= '0;
    end

  // Follow the offered event on every idle cycle, so that the wide hold
  // registers are enabled by the busy flag alone and not by the handshake
  always_ff @(posedge proc_clk)
    if (!busy) begin
      position   <= in_position;
      weight_set <= in_set;
      side       <= in_side;
    end

  // Map writes cross from link_clk through a FIFO of their own, with gray
  // pointers that start at zero on configuration and are never reset. A
  // write is refused only during link_rst or when the FIFO has fewer than
  // two free entries, so a write in the first link cycle after a reset lands, and a proc_clk reset
  // loses no write. The map is configuration like the weights, so writes are
  // also applied while proc_clk is in reset.
  localparam int MAP_FIFO_BITS = 6;

  logic [25:0]              map_fifo [2**MAP_FIFO_BITS];
  logic [MAP_FIFO_BITS:0]   map_write_binary = '0;
  logic [MAP_FIFO_BITS:0]   map_write_gray   = '0;
  logic [MAP_FIFO_BITS:0]   map_read_binary  = '0;
  logic [MAP_FIFO_BITS:0]   map_read_gray    = '0;
  logic [MAP_FIFO_BITS:0]   map_read_gray_seen;
  logic [MAP_FIFO_BITS:0]   map_write_gray_seen;
  logic                     map_accept;
  logic                     map_pending;
  logic                     map_apply;
  logic [25:0]              map_entry;

  function automatic logic [MAP_FIFO_BITS:0] to_gray(input logic [MAP_FIFO_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write side in link_clk
  sync_bit #(.STAGES (2), .WIDTH (MAP_FIFO_BITS + 1)) map_read_sync (
    .clk (link_clk),
    .in  (map_read_gray),
    .out (map_read_gray_seen)
  );

  // Take each accepted write into a register first and write the FIFO from
  // it, so that the write port from the register file ends on a register.
  // The room flag is registered and assumes a write in the current cycle,
  // so it keeps one entry free for the write in that register.
  logic                   map_staged = 1'b0;
  logic [25:0]            map_staged_entry;
  logic                   map_room   = 1'b0;
  logic [MAP_FIFO_BITS:0] map_read_binary_seen;
  logic [MAP_FIFO_BITS:0] map_used;

  always_ff @(posedge link_clk)
    for (int i = 0; i <= MAP_FIFO_BITS; i++)
      map_read_binary_seen[i] <= ^(map_read_gray_seen >> i);

  assign map_used = map_write_binary - map_read_binary_seen + (MAP_FIFO_BITS+1)'(map_staged);

  always_ff @(posedge link_clk)
    map_room <= map_used <= (MAP_FIFO_BITS+1)'(2**MAP_FIFO_BITS - 2);

  assign map_ready  = !link_rst && map_room;
  assign map_accept = map_write && map_ready;

  always_ff @(posedge link_clk) begin
    map_staged       <= map_accept;
    map_staged_entry <= {map_address, map_data};
  end

  always_ff @(posedge link_clk)
    if (map_staged) begin
      map_fifo[map_write_binary[MAP_FIFO_BITS-1:0]] <= map_staged_entry;
      map_write_binary <= map_write_binary + 1'b1;
      map_write_gray   <= to_gray(map_write_binary + 1'b1);
    end

  // Read side in proc_clk, one write per cycle without a lookup
  sync_bit #(.STAGES (2), .WIDTH (MAP_FIFO_BITS + 1)) map_write_sync (
    .clk (proc_clk),
    .in  (map_write_gray),
    .out (map_write_gray_seen)
  );

  assign map_pending = map_read_gray != map_write_gray_seen;
  assign map_apply   = map_pending && !lookup;
  assign map_entry   = map_fifo[map_read_binary[MAP_FIFO_BITS-1:0]];

  always_ff @(posedge proc_clk)
    if (map_apply) begin
      map_read_binary <= map_read_binary + 1'b1;
      map_read_gray   <= to_gray(map_read_binary + 1'b1);
    end

  // Cell of the corrected position: 4 mm cells in x and y, 4 mm layers in depth
  logic signed [16:0] x_shifted;
  logic signed [16:0] y_shifted;
  logic signed [15:0] depth;
  logic signed [7:0]  x_cell;
  logic signed [7:0]  y_cell;
  logic signed [6:0]  z_cell;
  logic [9:0]         map_cell;
  logic [21:0]        positive_energy;

  assign x_shifted = 17'($signed(position[0])) + 17'sd4096;
  assign y_shifted = 17'($signed(position[1])) + 17'sd4096;
  assign depth     = position[2];
  assign x_cell    = 8'(x_shifted >>> 9);
  assign y_cell    = 8'(y_shifted >>> 9);
  assign z_cell    = 7'(depth >>> 9);

  function automatic logic [3:0] clamp_cell(input logic signed [7:0] value,
                                            input logic [3:0] highest);
    if (value < 0)
      return 4'd0;
    if (value > 8'(highest))
      return highest;
    return value[3:0];
  endfunction

  logic [1:0] z_index;

  assign z_index = 2'(clamp_cell(8'(z_cell), 4'd3));

  always_ff @(posedge proc_clk)
    if (busy && step == STEP_CELL) begin
      map_cell        <= {z_index, clamp_cell(y_cell, 4'd15), clamp_cell(x_cell, 4'd15)};
      positive_energy <= side.energy < 0 ? 22'd0 : side.energy[21:0];
    end

  // Correction map, one port: a lookup and a write never share a cycle
  logic [15:0] map [1024];
  logic [9:0]  map_port;
  logic [15:0] map_read;
  logic [15:0] map_value;

  assign map_port = lookup ? map_cell : map_entry[25:16];

  always_ff @(posedge proc_clk) begin
    if (map_apply)
      map[map_port] <= map_entry[15:0];
    map_read <= map[map_port];
  end

  always_ff @(posedge proc_clk)
    if (busy && step == STEP_LOOKUP + 1'b1)
      map_value <= map_read;

  // Ec = (max(E, 0) * MAP) >> 14 as two 11-bit halves through one DSP
  logic signed [17:0] multiply_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product;
  logic [37:0]        energy_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [26:0]        product_low;
  logic [23:0]        corrected;

  always_ff @(posedge proc_clk)
    multiply_a <= step == STEP_LOOKUP + 1'b1 ? 18'(positive_energy[10:0]) : 18'(positive_energy[21:11]);

  nn_multiply multiply (
    .clk     (proc_clk),
    .a       (multiply_a),
    .b       (18'(map_value)),
    .product (product)
  );

  always_ff @(posedge proc_clk) begin
    product_low    <= product[26:0];
    energy_product <= {product[26:0], 11'd0} + 38'(product_low);
  end

  // The product is below 2**38, so the 24-bit clamp of the formula never acts.
  // The sum is right for one cycle only, so take it and its window test into
  // registers there, and decide one cycle later.
  logic [23:0] corrected_sum;
  logic        in_window;

  assign corrected_sum = energy_product[37:14];

  always_ff @(posedge proc_clk)
    if (busy && step == STEP_DECIDE - 1'b1) begin
      corrected <= corrected_sum;
      in_window <= corrected_sum >= block_config.fine_low && corrected_sum <= block_config.fine_high;
    end

  // Integrals FIFO beside the network path. Every admitted event writes its
  // sixteen integrals as eight words of two, and every event that reaches
  // this stage takes the head. The admitted section of the tag FIFO bounds
  // the events between admission and this stage, so the FIFO has as many
  // entries (128).
  localparam int INTEGRAL_EVENTS_LOG2 = 7;
  localparam int INTEGRAL_WORDS       = CHANNELS / 2;
  localparam int PAIR_BITS            = 2 * INTEGRAL_BITS;

  typedef logic [INTEGRAL_EVENTS_LOG2:0] event_pointer_t;

  // The write slot is never the head that is read, except in a full FIFO,
  // which an assertion reports, so the memory needs no collision logic
  (* no_rw_check *)
  logic [PAIR_BITS-1:0]                integral_memory [2**INTEGRAL_EVENTS_LOG2 * INTEGRAL_WORDS];
  logic [CHANNELS*INTEGRAL_BITS-1:0]   admit_held;
  logic                                admit_check;
  logic                                integral_writing;
  logic [2:0]                          write_word;
  event_pointer_t                      write_event;
  event_pointer_t                      read_event;
  event_pointer_t                      stored_events;
  logic                                head_reading;
  logic [2:0]                          read_word;
  logic [1:0]                          read_pipe;
  logic [PAIR_BITS-1:0]                read_raw;
  logic [PAIR_BITS-1:0]                read_pair;
  logic [CHANNELS*INTEGRAL_BITS-1:0]   head_integrals;
  logic [CHANNELS*INTEGRAL_BITS-1:0]   event_integrals;

  assign stored_events = write_event - read_event;

  // Hold the offered integrals, write them once admission is known
  always_ff @(posedge proc_clk)
    if (admit_taken)
      admit_held <= admit_integrals;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      admit_check      <= 1'b0;
      integral_writing <= 1'b0;
      write_word       <= '0;
      write_event      <= '0;
    end else begin
      admit_check <= admit_taken;
      if (admit_check && !admit_refused)
        integral_writing <= 1'b1;
      if (integral_writing) begin
        write_word <= write_word + 1'b1;
        if (write_word == 3'(INTEGRAL_WORDS - 1)) begin
          integral_writing <= 1'b0;
          write_event      <= write_event + 1'b1;
        end
      end
    end

  always_ff @(posedge proc_clk)
    if (integral_writing)
      integral_memory[{write_event[INTEGRAL_EVENTS_LOG2-1:0], write_word}] <=
        admit_held[PAIR_BITS*write_word +: PAIR_BITS];

  // Fetch the head event ahead of its arrival, behind two registers
  logic head_take;

  assign head_take = in_valid && in_ready;

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      head_loaded  <= 1'b0;
      head_reading <= 1'b0;
      read_word    <= '0;
      read_pipe    <= '0;
      read_event   <= '0;
    end else begin
      read_pipe <= {read_pipe[0], head_reading};
      if (head_take) begin
        head_loaded <= 1'b0;
        read_event  <= read_event + 1'b1;
      end else if (!head_loaded && !head_reading && read_pipe == 2'b00
                   && stored_events != 0) begin
        head_reading <= 1'b1;
        read_word    <= '0;
      end else if (head_reading) begin
        read_word <= read_word + 1'b1;
        if (read_word == 3'(INTEGRAL_WORDS - 1))
          head_reading <= 1'b0;
      end else if (read_pipe == 2'b10) begin
        head_loaded <= 1'b1;
      end
    end

  always_ff @(posedge proc_clk) begin
    read_raw  <= integral_memory[{read_event[INTEGRAL_EVENTS_LOG2-1:0], read_word}];
    read_pair <= read_raw;
    if (read_pipe[1])
      head_integrals <= {read_pair, head_integrals[CHANNELS*INTEGRAL_BITS-1:PAIR_BITS]};
  end

  always_ff @(posedge proc_clk)
    if (!busy)
      event_integrals <= head_integrals;

  // Take the time base and the mode as the record is built. The difference
  // wraps at 2**48, because a global time written by RESYNC may exceed local
  // time and leave the offset above every tag.
  logic signed [TAG_BITS:0] tag_offset;
  logic                     unsynchronized_taken;
  logic                     calibration_taken;

  always_ff @(posedge proc_clk)
    if (busy && step == STEP_DECIDE - 1'b1) begin
      tag_offset           <= {1'b0, side.tag - offset};
      unsynchronized_taken <= unsynchronized;
      calibration_taken    <= calibration;
    end

  // Integrals as signed 20-bit fields, channel 0 first
  logic [CHANNELS*CAL_INTEGRAL_BITS-1:0] integral_fields;

  always_comb
    for (int c = 0; c < CHANNELS; c++)
      integral_fields[CAL_INTEGRAL_BITS*(CHANNELS-1-c) +: CAL_INTEGRAL_BITS] =
        CAL_INTEGRAL_BITS'($signed(event_integrals[INTEGRAL_BITS*c +: INTEGRAL_BITS]));

  // Build the record in wire order
  logic [15:0] scatter;
  logic [7:0]  flags;
  logic [63:0] timestamp;

  assign scatter = OUTPUTS > 3 ? position[OUTPUTS - 1] : 16'd0;
  assign flags   = {4'd0, side.fit_clamped, unsynchronized_taken, weight_set, BLOCK != 0};
  assign timestamp = (64'(tag_offset) <<< 10) - 64'(side.back);

  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      record_valid <= 1'b0;
      drop         <= 1'b0;
    end else begin
      record_valid <= busy && step == STEP_DECIDE ? in_window : record_valid && !record_ready;
      drop         <= busy && step == STEP_DECIDE && !in_window;
    end

  always_ff @(posedge proc_clk)
    if (busy && step == STEP_DECIDE) begin
      record_data <= {calibration_taken, timestamp, corrected, flags, position[0], position[1],
                      position[2], scatter, 8'd0, 2'd0, positive_energy,
                      calibration_taken ? integral_fields : '0};
      record_time <= {side.tag, 10'd0} - TIME_BITS'(side.back);
    end

  assign record_taken    = record_valid && record_ready;
  assign count_drop_fine = drop;
  assign fate_pop        = record_taken || drop;

  // Register the record count, because record_ready comes from the merge.
  // It is never reset, so a record that the merge took in the last cycle
  // before a reset is still counted.
  initial count_record = 1'b0;

  always_ff @(posedge proc_clk)
    count_record <= record_taken;

`ifndef SYNTHESIS
  // A map write that the crossing refuses would be lost without a trace
  always_ff @(posedge link_clk)
    if (!link_rst && map_write && !map_ready)
      $error("energy_record: map write to cell %0d refused", map_address);

  // The integrals FIFO relies on the event spacing and the tag FIFO bound
  logic [7:0] integral_wait;

  always_ff @(posedge proc_clk)
    if (!proc_rst) begin
      if (admit_taken && (admit_check || integral_writing))
        $error("energy_record: event offered while the last integrals are written");
      if (admit_check && !admit_refused && stored_events == event_pointer_t'(2**INTEGRAL_EVENTS_LOG2))
        $error("energy_record: integrals FIFO full at admission");
      if (integral_wait == 8'hFF)
        $error("energy_record: event waits for integrals that were never admitted");
    end

  always_ff @(posedge proc_clk)
    if (proc_rst || !in_valid || head_loaded)
      integral_wait <= '0;
    else if (integral_wait != 8'hFF)
      integral_wait <= integral_wait + 1'b1;
`endif

endmodule
