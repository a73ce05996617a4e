// Event preparation
module block_prepare
  import courante_pkg::*;
#(
  parameter int FRONT_END_LATENCY = 64
) (
  input  logic                                proc_clk,
  input  logic                                proc_rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  block_config_t                       block_config,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                                event_valid,
  output logic                                event_ready,
  input  logic [CHANNELS*INTEGRAL_BITS-1:0]   event_integrals,
  input  event_side_t                         event_side,

  input  logic                                trigger_push,
  input  logic [TAG_BITS-1:0]                 trigger_tag,
  input  logic                                fate_pop_frontend,
  input  logic                                fate_pop_record,

  input  logic [TAG_BITS-1:0]                 local_time_proc,
  input  logic                                capture_ready,
  input  logic [TAG_BITS-1:0]                 newest_tag,
  input  logic                                newest_valid,

  output logic                                net_valid,
  input  logic                                net_ready,
  output logic [CHANNELS*ACT_BITS-1:0]        net_act,
  output event_side_t                         net_side,

  output logic                                count_drop_coarse,
  output logic                                count_drop_queue,

  output logic [TAG_BITS-1:0]                 watermark
);

  localparam int SLOT_BITS     = $clog2(QUEUE_DEPTH);
  localparam int SCHEDULE_BITS = 53;
  localparam int INTERVAL      = 4 * EVENT_INTERVAL;

  // Decision on the held front-end event: coarse window, then admission
  typedef enum logic [2:0] {
    DECIDE_WAIT,
    DECIDE_FORM,
    DECIDE_SCHEDULE,
    DECIDE_CHECK,
    DECIDE_DONE
  } decide_state_t;

  decide_state_t                  decide_state;
  logic                           coarse_pass;
  logic [SCHEDULE_BITS-1:0]       ready_time;
  logic [SCHEDULE_BITS-1:0]       earliest;
  logic [15:0]                    limit;
  logic [SCHEDULE_BITS-1:0]       last_start;
  logic                           scheduled;
  logic [SCHEDULE_BITS-1:0]       start_time;
  logic                           fifo_space;
  logic                           admit_pass;
  logic                           drop_coarse;
  logic                           drop_queue;
  logic                           admit;

  logic signed [SCHEDULE_BITS:0]  lateness;
  logic signed [ENERGY_BITS:0]    energy;

  // Register the energy at the input and test the window one cycle later.
  // The front end holds its event until it is taken, so the register still
  // holds the energy of the waiting event in DECIDE_FORM.
  always_ff @(posedge proc_clk)
    energy <= {event_side.energy[ENERGY_BITS-1], event_side.energy};

  always_ff @(posedge proc_clk) begin
    if (decide_state == DECIDE_WAIT) begin
      ready_time  <= (SCHEDULE_BITS'(event_side.tag) << 2) + SCHEDULE_BITS'(event_side.tag);
      earliest    <= last_start + SCHEDULE_BITS'(INTERVAL);
      limit       <= (16'(block_config.admit_limit) << 9) + (16'(block_config.admit_limit) << 8)
                   + (16'(block_config.admit_limit) << 6);
    end
    if (decide_state == DECIDE_FORM) begin
      coarse_pass <= energy >= $signed({2'b00, block_config.coarse_low})
                  && energy <= $signed({2'b00, block_config.coarse_high});
      lateness    <= $signed({1'b0, earliest}) - $signed({1'b0, ready_time});
    end
    // Test the wait against the limit in the same step. A wait of zero
    // always passes, so only a positive lateness is compared.
    if (decide_state == DECIDE_SCHEDULE) begin
      start_time <= scheduled && lateness > 0 ? earliest : ready_time;
      admit_pass <= !(scheduled && lateness > 0) || lateness <= $signed((SCHEDULE_BITS+1)'(limit));
    end
  end

  // Form the outcome one cycle ahead from the next state and the next FIFO
  // count, so that every handshake output and the FIFO write start at a
  // register. The reset is applied last, because no event is taken in the
  // first cycle of a reset either.
  logic                 done_next;
  logic                 space_next;
  logic                 take_ready;
  logic                 take_coarse;
  logic                 take_queue;
  logic                 take_admit;
  logic                 take_slot;
  logic                 fifo_head_next;
  logic [1:0]           fifo_count_next;

  assign done_next  = !proc_rst && (decide_state == DECIDE_CHECK
                                    || (decide_state == DECIDE_DONE && !event_ready));
  assign space_next = fifo_count_next != 2'd2;

  always_ff @(posedge proc_clk) begin
    take_ready  <= done_next && (!coarse_pass || !admit_pass || space_next);
    take_coarse <= done_next && !coarse_pass;
    take_queue  <= done_next && coarse_pass && !admit_pass;
    take_admit  <= done_next && coarse_pass && admit_pass && space_next;
    take_slot   <= fifo_head_next ^ fifo_count_next[0];
  end

  assign drop_coarse = take_coarse && !proc_rst;
  assign drop_queue  = take_queue && !proc_rst;
  assign admit       = take_admit && !proc_rst;
  assign event_ready = take_ready && !proc_rst;

  always_ff @(posedge proc_clk) begin
    if (proc_rst) begin
      decide_state      <= DECIDE_WAIT;
      scheduled         <= 1'b0;
      count_drop_coarse <= 1'b0;
      count_drop_queue  <= 1'b0;
    end else begin
      count_drop_coarse <= drop_coarse;
      count_drop_queue  <= drop_queue;
      case (decide_state)
        DECIDE_WAIT:     if (event_valid) decide_state <= DECIDE_FORM;
        DECIDE_FORM:     decide_state <= DECIDE_SCHEDULE;
        DECIDE_SCHEDULE: decide_state <= DECIDE_CHECK;
        DECIDE_CHECK:    decide_state <= DECIDE_DONE;
        DECIDE_DONE:     if (event_ready) decide_state <= DECIDE_WAIT;
        default:         decide_state <= DECIDE_WAIT;
      endcase
      if (admit) begin
        last_start <= start_time;
        scheduled  <= 1'b1;
      end
    end
  end

  // Two-entry FIFO of admitted events ahead of normalization
  logic [CHANNELS*INTEGRAL_BITS-1:0] fifo_integrals [2];
  event_side_t                       fifo_side      [2];
  logic                              fifo_head;
  logic [1:0]                        fifo_count;
  logic                              head_pop;

  assign fifo_space      = fifo_count != 2'd2;
  assign fifo_head_next  = fifo_head ^ head_pop;
  assign fifo_count_next = fifo_count + 2'(admit) - 2'(head_pop);

  always_ff @(posedge proc_clk) begin
    if (proc_rst) begin
      fifo_head  <= 1'b0;
      fifo_count <= '0;
    end else begin
      fifo_head  <= fifo_head_next;
      fifo_count <= fifo_count_next;
    end
  end

  // Write from the registered outcome and slot. A write in the first cycle of
  // a reset is harmless, because the reset clears the count.
  always_ff @(posedge proc_clk) begin
    if (take_admit) begin
      fifo_integrals[take_slot] <= event_integrals;
      fifo_side[take_slot]      <= event_side;
    end
  end

  // Normalization and the network queue
  logic                 space;
  logic                 reserve;
  logic [SLOT_BITS-1:0] reserve_slot;
  logic                 side_write;
  logic [SLOT_BITS+1:0] side_address;
  logic [35:0]          side_data;
  logic                 act_write;
  logic [SLOT_BITS+3:0] act_address;
  logic [ACT_BITS-1:0]  act_data;
  logic                 commit;

  prep_normalize #(.SLOT_BITS(SLOT_BITS)) normalize (
    .clk            (proc_clk),
    .rst            (proc_rst),
    .head_valid     (fifo_count != '0),
    .head_integrals (fifo_integrals[fifo_head]),
    .head_side      (fifo_side[fifo_head]),
    .head_pop       (head_pop),
    .gain           (block_config.gain),
    .space          (space),
    .reserve        (reserve),
    .reserve_slot   (reserve_slot),
    .side_write     (side_write),
    .side_address   (side_address),
    .side_data      (side_data),
    .act_write      (act_write),
    .act_address    (act_address),
    .act_data       (act_data),
    .commit         (commit)
  );

  // Offer nothing to the array while in reset
  logic queue_valid;

  assign net_valid = queue_valid && !proc_rst;

  prep_queue #(.SLOTS(QUEUE_DEPTH)) queue (
    .clk          (proc_clk),
    .rst          (proc_rst),
    .space        (space),
    .reserve      (reserve),
    .reserve_slot (reserve_slot),
    .side_write   (side_write),
    .side_address (side_address),
    .side_data    (side_data),
    .act_write    (act_write),
    .act_address  (act_address),
    .act_data     (act_data),
    .commit       (commit),
    .net_valid    (queue_valid),
    .net_ready    (net_ready),
    .net_act      (net_act),
    .net_side     (net_side)
  );

  // Tag FIFO and watermark. The record pop is registered at the input,
  // because it comes from the merge handshake in the same cycle. A late pop
  // only holds the watermark back.
  logic [TAG_BITS-1:0] pending_head;
  logic                pending_empty;
  logic                pop_record;

  always_ff @(posedge proc_clk)
    pop_record <= !proc_rst && fate_pop_record;

  prep_watermark #(.FRONT_END_LATENCY(FRONT_END_LATENCY)) tags (
    .clk           (proc_clk),
    .rst           (proc_rst),
    .trigger_push  (trigger_push),
    .trigger_tag   (trigger_tag),
    .pop_newest    (fate_pop_frontend),
    .decide_drop   (drop_coarse || drop_queue),
    .decide_admit  (admit),
    .pending_head  (pending_head),
    .pending_empty (pending_empty),
    .pop_oldest    (pop_record),
    .local_time    (local_time_proc),
    .capture_ready (capture_ready),
    .newest_tag    (newest_tag),
    .newest_valid  (newest_valid),
    .watermark     (watermark)
  );

`ifndef SYNTHESIS
  always_ff @(posedge proc_clk) begin
    if (!proc_rst && event_ready && (pending_empty || pending_head != event_side.tag))
      $error("block_prepare: decided event %0d is not the oldest pending tag", event_side.tag);
    if (!proc_rst && decide_state == DECIDE_DONE
        && (drop_coarse != !coarse_pass || drop_queue != (coarse_pass && !admit_pass)
            || admit != (coarse_pass && admit_pass && fifo_space)))
      $error("block_prepare: early decision out of step");
    if (!proc_rst && decide_state != DECIDE_DONE && (take_ready || take_admit))
      $error("block_prepare: decision outside DECIDE_DONE");
  end
`endif

endmodule
