// Light-pattern normalization
module prep_normalize
  import courante_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 head_valid,
  input  logic [CHANNELS*INTEGRAL_BITS-1:0]    head_integrals,
  input  event_side_t                          head_side,
  output logic                                 head_pop,

  input  logic [CHANNELS-1:0][15:0]            gain,

  input  logic                                 space,
  output logic                                 reserve,
  input  logic [SLOT_BITS-1:0]                 reserve_slot,
  output logic                                 side_write,
  output logic [SLOT_BITS+1:0]                 side_address,
  output logic [35:0]                          side_data,
  output logic                                 act_write,
  output logic [SLOT_BITS+3:0]                 act_address,
  output logic [ACT_BITS-1:0]                  act_data,
  output logic                                 commit
);

  localparam int U_BITS   = 17;
  localparam int SUM_BITS = 21;
  localparam logic [U_BITS-1:0] U_MAX = '1;

  // Gain stage: one product per cycle, the first issued in the start cycle
  logic                 gain_active;
  logic [3:0]           gain_count;
  logic [1:0]           gain_bank;
  logic [SLOT_BITS-1:0] gain_slot;
  logic                 issue;
  logic [3*36-1:0]      side_hold;

  assign reserve  = head_valid && !gain_active && space;
  assign issue    = reserve || gain_active;
  assign head_pop = gain_active && gain_count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_active <= 1'b0;
      gain_count  <= '0;
      gain_bank   <= '0;
    end else if (reserve) begin
      gain_active <= 1'b1;
      gain_count  <= 4'd1;
    end else if (gain_active) begin
      gain_count <= gain_count + 4'd1;
      if (gain_count == 4'd15) begin
        gain_active <= 1'b0;
        gain_bank   <= gain_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      gain_slot <= reserve_slot;
      side_hold <= (3*36)'(head_side);
    end
  end

  // Store the side in the queue slot while the products run
  logic [1:0] side_word;

  assign side_word    = 2'(gain_count - 4'd1);
  assign side_write   = gain_active && gain_count >= 4'd1 && gain_count <= 4'd3;
  assign side_address = {gain_slot, side_word};
  assign side_data    = side_hold[36*side_word +: 36];

  // Select the integral and the gain in two registered steps, by the low
  // channel bits and then by the high ones. A 32-way multiplexer from the
  // counter did not fit one cycle once the block was spread over its region.
  // The count is zero whenever the stage is idle, so it is the channel of
  // every issue, including the first one in the start cycle.
  logic                            pick_valid;
  logic [3:0]                      pick_channel;
  logic [1:0]                      pick_bank;
  logic [SLOT_BITS-1:0]            pick_slot;
  logic [INTEGRAL_BITS-1:0]        pick_integral [4];
  logic [15:0]                     pick_gain     [4];
  logic [INTEGRAL_BITS-1:0]        head_channel  [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    assign head_channel[c] = head_integrals[INTEGRAL_BITS*c +: INTEGRAL_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= issue;
    pick_channel <= gain_count;
    pick_bank    <= gain_bank;
    pick_slot    <= reserve ? reserve_slot : gain_slot;
    for (int g = 0; g < 4; g++) begin
      pick_integral[g] <= head_channel[{2'(g), gain_count[1:0]}];
      pick_gain[g]     <= gain[{2'(g), gain_count[1:0]}];
    end
  end

  logic                            m0_valid;
  logic                            m0_first;
  logic                            m0_last;
  logic [3:0]                      m0_channel;
  logic [1:0]                      m0_bank;
  logic [SLOT_BITS-1:0]            m0_slot;
  logic signed [INTEGRAL_BITS-1:0] m0_integral;
  logic [15:0]                     m0_gain;

  always_ff @(posedge clk) begin
    if (rst)
      m0_valid <= 1'b0;
    else
      m0_valid <= pick_valid;
    m0_first    <= pick_channel == 4'd0;
    m0_last     <= pick_channel == 4'd15;
    m0_channel  <= pick_channel;
    m0_bank     <= pick_bank;
    m0_slot     <= pick_slot;
    m0_integral <= $signed(pick_integral[pick_channel[3:2]]);
    m0_gain     <= pick_gain[pick_channel[3:2]];
  end

  // Gain products of max(I, 0) in the input, pipeline and output registers
  // of a DSP cell, three cycles after m0
  logic [U_BITS-1:0] gain_input;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]       gain_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain_input = m0_integral < 0 ? '0 : U_BITS'(m0_integral);

  unsigned_multiply gain_multiply (
    .clk     (clk),
    .a       ({1'b0, gain_input}),
    .b       ({2'b0, m0_gain}),
    .product (gain_product)
  );

  typedef struct packed {
    logic                 valid;
    logic                 first;
    logic                 last;
    logic [3:0]           channel;
    logic [1:0]           bank;
    logic [SLOT_BITS-1:0] slot;
  } gain_side_t;

  gain_side_t [2:0] gain_side;

  always_ff @(posedge clk) begin
    gain_side[0].first   <= m0_first;
    gain_side[0].last    <= m0_last;
    gain_side[0].channel <= m0_channel;
    gain_side[0].bank    <= m0_bank;
    gain_side[0].slot    <= m0_slot;
    gain_side[2:1]       <= gain_side[1:0];
    if (rst)
      {gain_side[2].valid, gain_side[1].valid, gain_side[0].valid} <= '0;
    else
      gain_side[0].valid <= m0_valid;
  end

  // Saturate
  logic                 m3_valid;
  logic                 m3_first;
  logic                 m3_last;
  logic [3:0]           m3_channel;
  logic [1:0]           m3_bank;
  logic [SLOT_BITS-1:0] m3_slot;
  logic [U_BITS-1:0]    m3_scaled;

  always_ff @(posedge clk) begin
    if (rst)
      m3_valid <= 1'b0;
    else
      m3_valid <= gain_side[2].valid;
    m3_first   <= gain_side[2].first;
    m3_last    <= gain_side[2].last;
    m3_channel <= gain_side[2].channel;
    m3_bank    <= gain_side[2].bank;
    m3_slot    <= gain_side[2].slot;
    m3_scaled  <= gain_product[32:31] != '0 ? U_MAX : gain_product[30:14];
  end

  // Keep u[c] for the final products, and sum U
  logic [U_BITS-1:0]   scaled_bank [64];
  logic [SUM_BITS-1:0] partial_sum;
  logic [SUM_BITS-1:0] total;

  assign total = (m3_first ? '0 : partial_sum) + SUM_BITS'(m3_scaled);

  always_ff @(posedge clk) begin
    if (m3_valid) begin
      scaled_bank[{m3_bank, m3_channel}] <= m3_scaled;
      partial_sum <= total;
    end
  end

  // Reciprocal stage: normalize U to U1, then R = 2**33 // U1
  logic                 recip_go;
  logic [SUM_BITS-1:0]  recip_total;
  logic [1:0]           recip_bank;
  logic [SLOT_BITS-1:0] recip_slot;

  always_ff @(posedge clk) begin
    if (rst)
      recip_go <= 1'b0;
    else
      recip_go <= m3_valid && m3_last;
    if (m3_valid && m3_last) begin
      recip_total <= total;
      recip_bank  <= m3_bank;
      recip_slot  <= m3_slot;
    end
  end

  // Find the leading one, then the shift, each in its own cycle
  logic [4:0]           leading;
  logic                 lead_go;
  logic [4:0]           lead_position;
  logic [SUM_BITS-1:0]  lead_total;
  logic [1:0]           lead_bank;
  logic [SLOT_BITS-1:0] lead_slot;
  logic                 shift_go;
  logic [SUM_BITS-1:0]  shift_total;
  logic                 shift_right;
  logic [4:0]           shift_amount;
  logic [1:0]           shift_bank;
  logic [SLOT_BITS-1:0] shift_slot;
  logic [U_BITS-1:0]    normalized;

  always_comb begin
    leading = '0;
    for (int i = 0; i < SUM_BITS; i++)
      if (recip_total[i])
        leading = 5'(i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_go  <= 1'b0;
      shift_go <= 1'b0;
    end else begin
      lead_go  <= recip_go;
      shift_go <= lead_go;
    end
    if (recip_go) begin
      lead_position <= leading;
      lead_total    <= recip_total;
      lead_bank     <= recip_bank;
      lead_slot     <= recip_slot;
    end
    if (lead_go) begin
      shift_total  <= lead_total;
      shift_right  <= lead_position >= 5'd16;
      shift_amount <= lead_position >= 5'd16 ? lead_position - 5'd16 : 5'd16 - lead_position;
      shift_bank   <= lead_bank;
      shift_slot   <= lead_slot;
    end
  end

  assign normalized = shift_right ? U_BITS'(shift_total >> shift_amount)
                                  : U_BITS'(shift_total << shift_amount);

  // Radix-4 restoring division against D, 2D and 3D in parallel. The
  // dividend 2**33 has no set bit below the first 16, so the remainder
  // starts at 2**15 and nine digits follow from shifting in zeros.
  logic                 triple_go;
  logic                 dividing;
  logic [3:0]           divide_step;
  logic [U_BITS-1:0]    divisor;
  logic [U_BITS+1:0]    divisor_triple;
  logic [U_BITS-1:0]    remainder;
  logic [U_BITS:0]      quotient;
  logic                 zero;
  logic                 right_hold;
  logic [4:0]           amount_hold;
  logic [1:0]           divide_bank;
  logic [SLOT_BITS-1:0] divide_slot;
  logic                 final_go;

  logic [U_BITS+1:0]    trial;
  logic [U_BITS+2:0]    less_one;
  logic [U_BITS+2:0]    less_two;
  logic [U_BITS+2:0]    less_three;
  logic [1:0]           digit;
  logic [U_BITS-1:0]    remainder_next;

  always_comb begin
    trial      = {remainder, 2'b00};
    less_one   = {1'b0, trial} - (U_BITS+3)'(divisor);
    less_two   = {1'b0, trial} - (U_BITS+3)'({divisor, 1'b0});
    less_three = {1'b0, trial} - (U_BITS+3)'(divisor_triple);
    if (!less_three[U_BITS+2]) begin
      digit          = 2'd3;
      remainder_next = U_BITS'(less_three);
    end else if (!less_two[U_BITS+2]) begin
      digit          = 2'd2;
      remainder_next = U_BITS'(less_two);
    end else if (!less_one[U_BITS+2]) begin
      digit          = 2'd1;
      remainder_next = U_BITS'(less_one);
    end else begin
      digit          = 2'd0;
      remainder_next = U_BITS'(trial);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      triple_go <= 1'b0;
      dividing  <= 1'b0;
      final_go  <= 1'b0;
    end else begin
      triple_go <= shift_go;
      final_go  <= 1'b0;
      if (shift_go) begin
        divisor     <= normalized;
        zero        <= shift_total == '0;
        right_hold  <= shift_right;
        amount_hold <= shift_amount;
        divide_bank <= shift_bank;
        divide_slot <= shift_slot;
      end
      if (triple_go) begin
        divisor_triple <= (U_BITS+2)'(divisor) + (U_BITS+2)'({divisor, 1'b0});
        remainder      <= U_BITS'(1 << 15);
        quotient       <= '0;
        divide_step    <= '0;
        dividing       <= 1'b1;
      end else if (dividing) begin
        remainder   <= remainder_next;
        quotient    <= {quotient[U_BITS-2:0], digit};
        divide_step <= divide_step + 4'd1;
        if (divide_step == 4'd8) begin
          dividing <= 1'b0;
          final_go <= 1'b1;
        end
      end
    end
  end

  // Final stage: n[c] = (u1[c] * R) >> 21, one product per cycle
  logic                 final_active;
  logic [3:0]           final_count;
  logic [U_BITS:0]      reciprocal;
  logic                 final_right;
  logic [4:0]           final_amount;
  logic [1:0]           final_bank;
  logic [SLOT_BITS-1:0] final_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_active <= 1'b0;
    end else if (final_go) begin
      final_active <= 1'b1;
      final_count  <= '0;
    end else if (final_active) begin
      final_count <= final_count + 4'd1;
      if (final_count == 4'd15)
        final_active <= 1'b0;
    end
    if (final_go) begin
      reciprocal   <= zero ? '0 : quotient;
      final_right  <= right_hold;
      final_amount <= amount_hold;
      final_bank   <= divide_bank;
      final_slot   <= divide_slot;
    end
  end

  // Each step carries its own copy of R and the shift, because the next
  // event may load the final-stage registers before this one drains.
  logic                 n1_valid;
  logic                 n1_last;
  logic [3:0]           n1_channel;
  logic [SLOT_BITS-1:0] n1_slot;
  logic [U_BITS-1:0]    n1_scaled;
  logic [U_BITS:0]      n1_reciprocal;
  logic                 n1_right;
  logic [4:0]           n1_amount;

  always_ff @(posedge clk) begin
    if (rst)
      n1_valid <= 1'b0;
    else
      n1_valid <= final_active;
    n1_last       <= final_count == 4'd15;
    n1_channel    <= final_count;
    n1_slot       <= final_slot;
    n1_scaled     <= scaled_bank[{final_bank, final_count}];
    n1_reciprocal <= reciprocal;
    n1_right      <= final_right;
    n1_amount     <= final_amount;
  end

  // Shift into a fabric register first. The DSP cell sits in a multiplier
  // column away from the block logic, so the shift and the long net into
  // the cell's input register would share one cycle otherwise.
  logic                 n2_valid;
  logic                 n2_last;
  logic [3:0]           n2_channel;
  logic [SLOT_BITS-1:0] n2_slot;
  logic [U_BITS-1:0]    n2_input;
  logic [U_BITS:0]      n2_reciprocal;

  always_ff @(posedge clk) begin
    if (rst)
      n2_valid <= 1'b0;
    else
      n2_valid <= n1_valid;
    n2_last       <= n1_last;
    n2_channel    <= n1_channel;
    n2_slot       <= n1_slot;
    n2_input      <= n1_right ? n1_scaled >> n1_amount : U_BITS'(n1_scaled << n1_amount);
    n2_reciprocal <= n1_reciprocal;
  end

  // Final products in the registers of a DSP cell, three cycles after n2
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] final_product;
  /* verilator lint_on UNUSEDSIGNAL */

  unsigned_multiply final_multiply (
    .clk     (clk),
    .a       ({1'b0, n2_input}),
    .b       (n2_reciprocal),
    .product (final_product)
  );

  typedef struct packed {
    logic                 valid;
    logic                 last;
    logic [3:0]           channel;
    logic [SLOT_BITS-1:0] slot;
  } final_side_t;

  final_side_t [2:0] final_side;

  always_ff @(posedge clk) begin
    final_side[0].last    <= n2_last;
    final_side[0].channel <= n2_channel;
    final_side[0].slot    <= n2_slot;
    final_side[2:1]       <= final_side[1:0];
    if (rst)
      {final_side[2].valid, final_side[1].valid, final_side[0].valid} <= '0;
    else
      final_side[0].valid <= n2_valid;
  end

  // Take n[c] into a fabric register before the queue write, for the same
  // reason as the input register
  logic                 n6_valid;
  logic                 n6_last;
  logic [3:0]           n6_channel;
  logic [SLOT_BITS-1:0] n6_slot;
  logic [ACT_BITS-1:0]  n6_data;

  always_ff @(posedge clk) begin
    if (rst)
      n6_valid <= 1'b0;
    else
      n6_valid <= final_side[2].valid;
    n6_last    <= final_side[2].last;
    n6_channel <= final_side[2].channel;
    n6_slot    <= final_side[2].slot;
    n6_data    <= ACT_BITS'(final_product[34:21]);
  end

  assign act_write   = n6_valid;
  assign act_address = {n6_slot, n6_channel};
  assign act_data    = n6_data;
  assign commit      = n6_valid && n6_last;

endmodule
