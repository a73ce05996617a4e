// Network layer lanes
module nn_layer #(
  parameter int ROWS          = 10,
  parameter int COLUMNS       = 1,
  parameter int GROUP_INPUTS  = 16,
  parameter int GROUPS        = 13,
  parameter int OUTPUTS       = 128,
  parameter bit RELU          = 1'b1,
  parameter int MEMORY_BASE   = 0,
  parameter int BIAS_DEPTH    = 128,
  parameter int READ_STAGE    = 0,
  parameter int WRITE_LATENCY = 14
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             start,
  input  logic                             event_valid,
  input  logic                             event_set,
  input  logic [1:0][3:0]                  shifts,

  output logic                             read_half,
  output logic [$clog2(GROUP_INPUTS)-1:0]  read_offset,
  input  logic [COLUMNS-1:0][15:0]         read_data,

  output logic                             write_valid,
  output logic                             write_half,
  output logic [7:0]                       write_index,
  output logic signed [15:0]               write_data,

  input  logic                             link_clk,
  input  logic                             weight_write,
  input  logic [4:0]                       weight_memory,
  input  logic [8:0]                       weight_entry,
  input  logic [35:0]                      weight_value,
  input  logic                             bias_write,
  input  logic [$clog2(2*BIAS_DEPTH)-1:0]  bias_entry,
  input  logic [15:0]                      bias_value
);

  localparam int LANES        = ROWS * COLUMNS;
  localparam int MEMORIES     = (LANES + 3) / 4;
  localparam int CYCLES       = GROUP_INPUTS * GROUPS;
  localparam int OFFSET_BITS  = $clog2(GROUP_INPUTS);
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int TREE_LEVELS  = $clog2(COLUMNS);
  localparam int BIAS_BITS    = $clog2(BIAS_DEPTH);
  localparam int PRODUCT_BITS = 25;
  localparam int SUM_BITS     = PRODUCT_BITS + TREE_LEVELS;

  // The product of counter value c is in the accumulator after edge
  // c + ACC_STAGE: memory, two weight registers, three DSP registers, a
  // product register where a row sums several lanes, the tree levels and
  // the accumulator itself. READ_STAGE adds a register after the
  // activation read and delays the weight address to match.
  localparam int PRODUCT_STAGE = COLUMNS > 1 ? 1 : 0;
  localparam int ACC_STAGE     = 7 + READ_STAGE + PRODUCT_STAGE + TREE_LEVELS;

  // Check the figures that the frame schedule is built on
  if (WRITE_LATENCY != ACC_STAGE + 7) begin : latency_check
    $fatal(1, "nn_layer: WRITE_LATENCY must be %0d", ACC_STAGE + 7);
  end
  if (GROUP_INPUTS != 2**OFFSET_BITS || COLUMNS != 2**TREE_LEVELS
      || BIAS_DEPTH != 2**BIAS_BITS) begin : size_check
    $fatal(1, "nn_layer: GROUP_INPUTS, COLUMNS and BIAS_DEPTH must be powers of two");
  end
  if (READ_STAGE < 0 || READ_STAGE > 1) begin : read_stage_check
    $fatal(1, "nn_layer: READ_STAGE is 0 or 1");
  end
  if (GROUP_INPUTS < ROWS || CYCLES > 256 || ROWS * GROUPS > 256) begin : schedule_check
    $fatal(1, "nn_layer: the results of one group must leave before the next group");
  end

  typedef struct packed {
    logic                  active;
    logic                  valid;
    logic                  set;
    logic                  half;
    logic                  first;
    logic                  last;
    logic [GROUP_BITS-1:0] group;
  } control_t;

  // Frame counter
  logic       running;
  logic [7:0] cycle;
  logic       frame_valid;
  logic       frame_set;
  logic       frame_half;
  logic       parity;

  always_ff @(posedge clk)
    if (rst) begin
      running     <= 1'b0;
      cycle       <= '0;
      frame_valid <= 1'b0;
      frame_set   <= 1'b0;
      frame_half  <= 1'b0;
      parity      <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      cycle       <= '0;
      frame_valid <= event_valid;
      frame_set   <= event_set;
      frame_half  <= parity;
      parity      <= !parity;
    end else if (running) begin
      running <= cycle != 8'(CYCLES - 1);
      cycle   <= cycle + 1'b1;
    end

  // Control words, one per pipeline stage
  control_t control [ACC_STAGE+1];

  assign control[0] = '{
    active: running,
    valid:  frame_valid,
    set:    frame_set,
    half:   frame_half,
    first:  cycle[OFFSET_BITS-1:0] == '0,
    last:   cycle[OFFSET_BITS-1:0] == '1,
    group:  GROUP_BITS'(cycle >> OFFSET_BITS)
  };

  always_ff @(posedge clk)
    if (rst)
      for (int stage = 1; stage <= ACC_STAGE; stage++)
        control[stage] <= '0;
    else
      for (int stage = 1; stage <= ACC_STAGE; stage++)
        control[stage] <= control[stage-1];

  // Address word c of the event's set, and input c of each column's bank
  logic [8:0] weight_address;

  if (READ_STAGE != 0) begin : late_address
    always_ff @(posedge clk)
      weight_address <= {frame_set, cycle};
  end else begin : address
    assign weight_address = {frame_set, cycle};
  end

  assign read_offset = cycle[OFFSET_BITS-1:0];
  assign read_half   = !frame_half;

  // Delay the activations to meet their weights at the DSP, through a
  // register tree: one copy per column, one per group of up to ROW_GROUP
  // rows, and one per lane next to its DSP. The keep attributes stop the
  // copies from being merged back into one register.
  localparam int ROW_GROUP  = 4;
  localparam int ROW_GROUPS = (ROWS + ROW_GROUP - 1) / ROW_GROUP;

  logic [COLUMNS-1:0][15:0]                 activation;
  logic [COLUMNS-1:0][15:0]                 activation_near;
  logic [ROW_GROUPS-1:0][COLUMNS-1:0][15:0] activation_group;
  logic [LANES-1:0][15:0]                   activation_lane;

  always_ff @(posedge clk)
    activation <= read_data;

  // Keep an EBR buffer's output on a short net. Yosys moves the activation
  // register into the EBR, whose output takes 4.1 ns, so the copy here can
  // sit next to it while the row groups sit next to their DSPs.
  if (READ_STAGE != 0) begin : near_stage
    (* keep *) always_ff @(posedge clk)
      activation_near <= activation;
  end else begin : no_near_stage
    assign activation_near = activation;
  end

  for (genvar group = 0; group < ROW_GROUPS; group++) begin : activation_groups
    (* keep *) always_ff @(posedge clk)
      activation_group[group] <= activation_near;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : activation_lanes
    (* keep *) always_ff @(posedge clk)
      activation_lane[lane] <= activation_group[(lane / COLUMNS) / ROW_GROUP][lane % COLUMNS];
  end

  // Weight memories, four lanes to a memory and the set in the top address
  // bit. Two registers follow the memory, so that one can sit next to the
  // memory and one next to the DSP: the memory output alone takes 4.1 ns.
  logic [LANES-1:0][8:0] weight_near;
  logic [LANES-1:0][8:0] weight;

  // Stage the link_clk writes, one copy per layer and one per memory, so
  // that no write net spans the array. Weights and biases both land on the
  // third link_clk edge after they reach the layer. Like the activation
  // copies, they carry keep attributes.
  logic                    layer_weight_write = 1'b0;
  logic [4:0]              layer_weight_memory;
  logic [8:0]              layer_weight_entry;
  logic [35:0]             layer_weight_value;
  logic                    layer_bias_write = 1'b0;
  logic [BIAS_BITS:0]      layer_bias_entry;
  logic [15:0]             layer_bias_value;
  logic                    bias_store = 1'b0;
  logic [BIAS_BITS:0]      bias_store_entry;
  logic [15:0]             bias_store_value;

  (* keep *) always_ff @(posedge link_clk) begin
    layer_weight_write  <= weight_write && 5'(weight_memory - 5'(MEMORY_BASE)) < 5'(MEMORIES);
    layer_weight_memory <= weight_memory;
    layer_weight_entry  <= weight_entry;
    layer_weight_value  <= weight_value;
    layer_bias_write    <= bias_write;
    layer_bias_entry    <= bias_entry;
    layer_bias_value    <= bias_value;
    bias_store          <= layer_bias_write;
    bias_store_entry    <= layer_bias_entry;
    bias_store_value    <= layer_bias_value;
  end

  always_ff @(posedge clk)
    weight <= weight_near;

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : memories
    logic [35:0] words [512];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] word_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        store = 1'b0;
    logic [8:0]  store_entry;
    logic [35:0] store_value;

    // Take a copy of the write next to this memory
    (* keep *) always_ff @(posedge link_clk) begin
      store       <= layer_weight_write && layer_weight_memory == 5'(MEMORY_BASE + memory);
      store_entry <= layer_weight_entry;
      store_value <= layer_weight_value;
    end

    always_ff @(posedge link_clk)
      if (store)
        words[store_entry] <= store_value;

    always_ff @(posedge clk)
      word_read <= words[weight_address];

    for (genvar field = 0; field < 4; field++) begin : fields
      if (4*memory + field < LANES) begin : used
        always_ff @(posedge clk)
          weight_near[4*memory + field] <= word_read[9*field +: 9];
      end
    end
  end

  // Multiply, lane index row * COLUMNS + column
  logic signed [LANES-1:0][35:0] product;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    nn_multiply #(
      .A_WIDTH (16),
      .B_WIDTH (9)
    ) multiply (
      .clk     (clk),
      .a       (18'($signed(activation_lane[lane]))),
      .b       (18'($signed(weight[lane]))),
      .product (product[lane])
    );
  end

  // Sum each row over its columns, then accumulate over the group. The
  // lanes of a row sit in DSP cells far apart, so each product is first
  // registered next to its own DSP.
  logic signed [31:0] accumulator [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : rows
    logic signed [SUM_BITS-1:0] tree [TREE_LEVELS+1][COLUMNS];

    for (genvar column = 0; column < COLUMNS; column++) begin : leaves
      if (PRODUCT_STAGE != 0) begin : near
        always_ff @(posedge clk)
          tree[0][column] <= SUM_BITS'($signed(product[row*COLUMNS + column][PRODUCT_BITS-1:0]));
      end else begin : direct
        assign tree[0][column] = SUM_BITS'($signed(product[row*COLUMNS + column][PRODUCT_BITS-1:0]));
      end
    end

    for (genvar level = 1; level <= TREE_LEVELS; level++) begin : levels
      for (genvar node = 0; node < (COLUMNS >> level); node++) begin : nodes
        always_ff @(posedge clk)
          tree[level][node] <= tree[level-1][2*node] + tree[level-1][2*node + 1];
      end
    end

    // Give each row its own copy of the group start, next to its
    // accumulator, because the rows spread with their DSP cells
    logic first;

    (* keep *) always_ff @(posedge clk)
      first <= control[ACC_STAGE-2].first;

    always_ff @(posedge clk)
      accumulator[row] <= (first ? 32'sd0 : accumulator[row]) + 32'($signed(tree[TREE_LEVELS][0]));
  end

  // Serialize the finished sums of a group, output j = group * ROWS + row.
  // The hold chain shifts on every cycle without a load, so that only the
  // load select fans out to it, and the index runs on from the last group.
  logic signed [31:0] hold [ROWS];
  logic [4:0]         serial_left;
  logic               serial_active;
  logic [7:0]         serial_index;
  logic [7:0]         group_base;
  logic               serial_valid;
  logic               serial_set;
  logic               serial_half;
  logic               group_done;

  assign group_done = control[ACC_STAGE].active && control[ACC_STAGE].last;

  always_ff @(posedge clk)
    if (rst) begin
      serial_left   <= '0;
      serial_active <= 1'b0;
    end else if (group_done) begin
      serial_left   <= 5'(ROWS);
      serial_active <= 1'b1;
    end else if (serial_active) begin
      serial_left   <= serial_left - 1'b1;
      serial_active <= serial_left != 5'd1;
    end

  always_ff @(posedge clk)
    if (group_done) begin
      hold         <= accumulator;
      group_base   <= control[ACC_STAGE].group == '0 ? 8'd0 : group_base + 8'(ROWS);
      serial_index <= control[ACC_STAGE].group == '0 ? 8'd0 : group_base + 8'(ROWS);
      serial_valid <= control[ACC_STAGE].valid;
      serial_set   <= control[ACC_STAGE].set;
      serial_half  <= control[ACC_STAGE].half;
    end else begin
      for (int row = 0; row < ROWS - 1; row++)
        hold[row] <= hold[row + 1];
      serial_index <= serial_index + 1'b1;
    end

  // Bias memory, entry {set, j}
  logic [15:0] biases [2*BIAS_DEPTH];
  logic [15:0] bias_read;

  always_ff @(posedge link_clk)
    if (bias_store)
      biases[bias_store_entry] <= bias_store_value;

  always_ff @(posedge clk)
    bias_read <= biases[{serial_set, serial_index[BIAS_BITS-1:0]}];

  // Requantize: y = sat16(((b << sh) + sum + round) >> sh)
  typedef struct packed {
    logic       active;
    logic       valid;
    logic       half;
    logic [7:0] index;
  } result_t;

  result_t            result_1;
  result_t            result_2;
  result_t            result_3;
  result_t            result_4;
  result_t            result_5;
  logic signed [31:0] value_1;
  logic signed [31:0] value_2;
  logic signed [31:0] value_3;
  logic               set_1;
  logic [3:0]         shift_2;
  logic [3:0]         shift_3;
  logic [3:0]         shift_4;
  logic signed [15:0] bias_2;
  logic signed [31:0] bias_term;
  logic signed [31:0] total;
  logic signed [31:0] scaled;

  always_ff @(posedge clk)
    if (rst) begin
      result_1.active <= 1'b0;
      result_2.active <= 1'b0;
      result_3.active <= 1'b0;
      result_4.active <= 1'b0;
      result_5.active <= 1'b0;
    end else begin
      result_1.active <= serial_active;
      result_2.active <= result_1.active;
      result_3.active <= result_2.active;
      result_4.active <= result_3.active;
      result_5.active <= result_4.active;
    end

  always_ff @(posedge clk) begin
    // Take the next serialized sum
    {result_1.valid, result_1.half, result_1.index} <= {serial_valid, serial_half, serial_index};
    value_1 <= hold[0];
    set_1   <= serial_set;

    // Register the bias and pick the shift of the event's set
    {result_2.valid, result_2.half, result_2.index} <= {result_1.valid, result_1.half, result_1.index};
    value_2 <= value_1;
    bias_2  <= bias_read;
    shift_2 <= shifts[set_1];

    // Align the bias and add the rounding bit
    {result_3.valid, result_3.half, result_3.index} <= {result_2.valid, result_2.half, result_2.index};
    value_3   <= value_2;
    shift_3   <= shift_2;
    bias_term <= (32'(bias_2) <<< shift_2)
                 | (shift_2 == 4'd0 ? 32'd0 : 32'd1 << (shift_2 - 1'b1));

    // Add the bias term
    {result_4.valid, result_4.half, result_4.index} <= {result_3.valid, result_3.half, result_3.index};
    shift_4 <= shift_3;
    total   <= value_3 + bias_term;

    // Shift down
    {result_5.valid, result_5.half, result_5.index} <= {result_4.valid, result_4.half, result_4.index};
    scaled <= total >>> shift_4;
  end

  // Saturate, apply ReLU and write
  logic signed [15:0] saturated;

  always_comb
    if (scaled > 32'sd32767)
      saturated = 16'sd32767;
    else if (scaled < -32'sd32768)
      saturated = RELU ? 16'sd0 : -16'sd32768;
    else if (RELU && scaled < 0)
      saturated = 16'sd0;
    else
      saturated = 16'(scaled);

  always_ff @(posedge clk)
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= result_5.active && result_5.valid && result_5.index < 8'(OUTPUTS);

  always_ff @(posedge clk) begin
    write_half  <= result_5.half;
    write_index <= result_5.index;
    write_data  <= saturated;
  end

`ifndef SYNTHESIS
  // Flag a group that finishes before the previous one has left
  always_ff @(posedge clk)
    if (!rst && group_done && serial_active && serial_left > 5'd1)
      $error("nn_layer: group finished while %0d results still wait", serial_left);
`endif

endmodule
