// Pipelined 5x5 bilateral filter for one pixel pair per issue.
module dnp_bilateral #(
  parameter int FILTER_TAPS = 13
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue,
  input  logic [9:0]   issue_row,
  input  logic [9:0]   issue_col,
  input  logic [479:0] win_depth,
  input  logic [47:0]  cfg_ws,
  input  logic [3:0]   cfg_range_shift,
  input  logic [255:0] cfg_rk,
  output logic         frq_valid,
  output logic [20:0]  frq_x,
  input  logic [15:0]  res_y,
  input  logic [5:0]   res_e,
  output logic         filt_valid,
  output logic [15:0]  filt_depth,
  output logic [9:0]   filt_col,
  output logic [9:0]   filt_row,
  output logic         idle
);

  import dnp_pkg::*;

  function automatic int csa_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int csa_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  // Spatial class of tap k of the 5x5 kernel, k = 5 (i + 2) + (j + 2).
  function automatic int tap_class(input int k);
    int di;
    int dj;
    int near;
    int far;
    di = (k / 5 >= 2) ? k / 5 - 2 : 2 - k / 5;
    dj = (k % 5 >= 2) ? k % 5 - 2 : 2 - k % 5;
    near = (di < dj) ? di : dj;
    far = (di < dj) ? dj : di;
    return (far == 0) ? 0 : (far == 1) ? 1 + near : 3 + near;
  endfunction

  // Window element of slot s for one pixel and part, or -1 when past tap 24.
  function automatic int tap_element(input int slot, input int lane, input int part);
    int k;
    k = part * FILTER_TAPS + slot;
    return (k < 25) ? 6 * (k / 5) + k % 5 + lane : -1;
  endfunction

  // PIPELINE DEPTHS
  // Stage n holds the result of the n-th register after tap selection.
  // Pixels A and B alternate part by part, so B finishes one cycle after A.
  localparam int TAPS = FILTER_TAPS;
  localparam int PARTS = (25 + TAPS - 1) / TAPS;
  localparam int PHASES = 2 * PARTS;
  localparam int LAST_A = 2 * (PARTS - 1);
  localparam int WEIGHT_STAGE = 6;
  localparam int PRODUCT_STAGE = 8;
  localparam int D_TREE_STAGES = (csa_levels(TAPS) + 1) / 2;
  localparam int N_TREE_STAGES = (csa_levels(2 * TAPS) + 1) / 2;
  localparam int D_ACC_STAGE = WEIGHT_STAGE + D_TREE_STAGES + 2;
  localparam int N_ACC_STAGE = PRODUCT_STAGE + N_TREE_STAGES + 2;
  localparam int D_READY = LAST_A + D_ACC_STAGE;
  localparam int N_READY = LAST_A + N_ACC_STAGE;
  localparam int RESULT = OFF_FILT_A + RECIP_LATENCY;
  localparam int D_DELAY = OFF_FILT_A - D_READY - 2;
  localparam int SIDE_DELAY = N_READY - D_READY - 1;
  localparam int N4_DELAY = RESULT - N_READY - 2;
  localparam int IDLE_COUNT = OFF_FILT_OUT + 2;
  localparam int LINE_DELAY = (D_DELAY > SIDE_DELAY) ? D_DELAY : SIDE_DELAY;

  typedef struct packed {
    logic       active;
    logic [2:0] phase;
    logic       centre;               // centre depth nonzero
  } control_t;

  typedef struct packed {
    logic        exists;
    logic        valid;               // centre nonzero and weight sum nonzero
    logic [20:0] value;
  } pixel_t;

  logic                busy;
  logic [2:0]          phase_q;
  logic [2:0]          phase_now;
  logic                active_now;
  control_t            control [1:N_ACC_STAGE];

  logic [15:0]         tap_next [TAPS];
  logic [15:0]         tap_q [TAPS];
  logic [15:0]         centre_next;
  logic [15:0]         centre_q;
  logic [7:0]          spatial_q [6];
  logic [9:0]          spatial3_q [6];
  logic [7:0]          spatial [TAPS];
  logic [9:0]          spatial3 [TAPS];
  logic [15:0]         weight [TAPS];
  logic [31:0]         product_sum [TAPS];
  logic [31:0]         product_carry [TAPS];

  logic [19:0]         weight_part_q;
  logic [20:0]         weight_acc [2];    // sum so far, and the same pixel's sum two cycles back
  logic [35:0]         product_part_q;
  logic [36:0]         product_acc [2];

  control_t            weight_next;        // control of the part that enters the accumulator next
  control_t            product_next;
  pixel_t              weight_pixel;
  logic [4:0]          exponent;
  logic                request_exists [0:D_DELAY];
  logic                request_valid [0:D_DELAY];
  logic [20:0]         request_value [0:D_DELAY];
  logic [4:0]          side_exponent [0:SIDE_DELAY];
  logic [1:0]          side_flags [0:SIDE_DELAY];
  logic                side_exists;
  logic                product_exists;       // numerator of a finished pixel this cycle
  logic [40:0]         numerator16;
  logic [20:0]         n4_next;
  logic [1:0]          n4_flags [0:N4_DELAY];  // exists, valid
  logic [20:0]         n4_value [0:N4_DELAY];

  logic                operand_exists;
  logic                operand_valid;
  logic [20:0]         operand_n4;
  logic [22:0]         operand_n4x3;
  logic [36:0]         scale_rows [8];
  logic [36:0]         scale_level1 [6];
  logic [36:0]         scale_level2 [4];
  logic [32:0]         scale_a_q;
  logic [27:4]         scale_b_q;
  logic [36:9]         scale_c_q;
  logic [35:13]        scale_d_q;
  logic [1:0]          scale1_flags;
  logic [36:0]         scale_level3 [4];
  logic [36:0]         scale_level4 [3];
  logic [36:0]         scale_sum_q;
  logic [36:6]         scale_carry_q;
  logic [1:0]          scale2_flags;
  logic [36:0]         scaled;
  logic [16:0]         quotient;
  logic [15:0]         clamped;
  logic                output_lane;

  logic [18:0]         pair_ring [8];    // centre row and column / 2 of issued pairs
  logic [2:0]          ring_write;
  logic [2:0]          ring_read;
  logic [5:0]          quiet;

  logic                clk_config;
  logic                line_load [0:LINE_DELAY];
  logic                clk_line [0:LINE_DELAY];
  logic                clk_operand;
  logic                clk_scale1;
  logic                clk_scale2;
  logic                output_load;
  logic                clk_output;

  function automatic logic [36:0] majority37(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // PHASE SEQUENCE
  // The window holds win_depth until the next issue, which comes no sooner
  // than PHASES cycles later, so the taps are read from it directly.
  assign phase_now = issue ? 3'd0 : phase_q;
  assign active_now = issue || busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase_q <= 3'd0;
    end else if (issue) begin
      busy <= 1'b1;
      phase_q <= 3'd1;
    end else if (busy) begin
      busy <= phase_q != 3'(PHASES - 1);
      phase_q <= phase_q + 3'd1;
    end
  end

  // TAP SELECTION
  always_comb begin
    for (int slot = 0; slot < TAPS; slot++) begin
      tap_next[slot] = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (phase_now == 3'(phase) && tap_element(slot, phase % 2, phase / 2) >= 0) begin
          tap_next[slot] = win_depth[16 * tap_element(slot, phase % 2, phase / 2) +: 16];
        end
      end
    end
    centre_next = phase_now[0] ? win_depth[16 * 15 +: 16] : win_depth[16 * 14 +: 16];
  end

  always_ff @(posedge clk) begin
    tap_q <= tap_next;
    centre_q <= centre_next;
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= N_ACC_STAGE; stage++) begin
        control[stage] <= '0;
      end
    end else begin
      control[1] <= '{active: active_now, phase: phase_now, centre: centre_next != 16'd0};
      for (int stage = 2; stage <= N_ACC_STAGE; stage++) begin
        control[stage] <= control[stage - 1];
      end
    end
  end

  // CONFIGURATION COPIES
  // The copies reload only while the filter is idle. Configuration writes
  // wait for an idle datapath and come while this clock is stopped, so the
  // copies take the new values in the warm-up cycles before a frame's first
  // issue.
  dnp_clock_gate #(
    .DRIVE (gate_drive(6 * 8 + 6 * 10 + 4 * TAPS))
  ) u_cg_config (
    .clk         (clk),
    .enable      (idle | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_config)
  );

  // SPATIAL WEIGHTS
  // The weights and 3 ws are copied into local registers, so the kernel
  // product stage starts from flops and not from the configuration block.
  always_ff @(posedge clk_config) begin
    for (int class_index = 0; class_index < 6; class_index++) begin
      spatial_q[class_index] <= cfg_ws[8 * class_index +: 8];
      spatial3_q[class_index] <= 10'(cfg_ws[8 * class_index +: 8]) + {1'b0, cfg_ws[8 * class_index +: 8], 1'b0};
    end
  end

  always_comb begin
    for (int slot = 0; slot < TAPS; slot++) begin
      spatial[slot] = spatial_q[0];
      spatial3[slot] = spatial3_q[0];
      for (int part = 0; part < PARTS; part++) begin
        if (control[4].phase[2:1] == 2'(part) && part * TAPS + slot < 25) begin
          spatial[slot] = spatial_q[tap_class(part * TAPS + slot)];
          spatial3[slot] = spatial3_q[tap_class(part * TAPS + slot)];
        end
      end
    end
  end

  // TAPS
  // The tap stages and the sum trees stay on the unit clock, because the
  // parts of a pair keep them busy in every cycle of a row at 9 taps and in
  // four of five at 13.
  for (genvar slot = 0; slot < TAPS; slot++) begin : g_tap
    dnp_bilateral_tap u_tap (
      .clk             (clk),
      .clk_config      (clk_config),
      .tap_depth       (tap_q[slot]),
      .centre_depth    (centre_q),
      .range_shift     (cfg_range_shift),
      .range_kernel    (cfg_rk),
      .spatial_weight  (spatial[slot]),
      .spatial_weight3 (spatial3[slot]),
      .weight          (weight[slot]),
      .product_sum     (product_sum[slot]),
      .product_carry   (product_carry[slot])
    );
  end

  // WEIGHT SUM TREE
  for (genvar stage = 0; stage < D_TREE_STAGES; stage++) begin : g_weight_tree
    localparam int ROWS_IN = csa_rows(TAPS, 2 * stage);
    localparam int ROWS_MID = csa_rows(TAPS, 2 * stage + 1);
    localparam int ROWS_OUT = csa_rows(TAPS, 2 * stage + 2);
    logic [19:0] rows_in [ROWS_IN];
    logic [19:0] rows_mid [ROWS_MID];
    logic [19:0] rows_out [ROWS_OUT];
    logic [19:0] rows_q [ROWS_OUT];

    if (stage == 0) begin : g_leaves
      for (genvar slot = 0; slot < TAPS; slot++) begin : g_slot
        assign rows_in[slot] = 20'(weight[slot]);
      end
    end else begin : g_inner
      assign rows_in = g_weight_tree[stage - 1].rows_q;
    end

    always_comb begin
      for (int group = 0; group < ROWS_IN / 3; group++) begin
        rows_mid[2 * group] = rows_in[3 * group] ^ rows_in[3 * group + 1] ^ rows_in[3 * group + 2];
        rows_mid[2 * group + 1] = ((rows_in[3 * group] & rows_in[3 * group + 1])
                                 | (rows_in[3 * group] & rows_in[3 * group + 2])
                                 | (rows_in[3 * group + 1] & rows_in[3 * group + 2])) << 1;
      end
      for (int row = 3 * (ROWS_IN / 3); row < ROWS_IN; row++) begin
        rows_mid[row - ROWS_IN / 3] = rows_in[row];
      end
      for (int group = 0; group < ROWS_MID / 3; group++) begin
        rows_out[2 * group] = rows_mid[3 * group] ^ rows_mid[3 * group + 1] ^ rows_mid[3 * group + 2];
        rows_out[2 * group + 1] = ((rows_mid[3 * group] & rows_mid[3 * group + 1])
                                 | (rows_mid[3 * group] & rows_mid[3 * group + 2])
                                 | (rows_mid[3 * group + 1] & rows_mid[3 * group + 2])) << 1;
      end
      for (int row = 3 * (ROWS_MID / 3); row < ROWS_MID; row++) begin
        rows_out[row - ROWS_MID / 3] = rows_mid[row];
      end
    end

    always_ff @(posedge clk) begin
      rows_q <= rows_out;
    end
  end

  // PRODUCT SUM TREE
  for (genvar stage = 0; stage < N_TREE_STAGES; stage++) begin : g_product_tree
    localparam int ROWS_IN = csa_rows(2 * TAPS, 2 * stage);
    localparam int ROWS_MID = csa_rows(2 * TAPS, 2 * stage + 1);
    localparam int ROWS_OUT = csa_rows(2 * TAPS, 2 * stage + 2);
    logic [35:0] rows_in [ROWS_IN];
    logic [35:0] rows_mid [ROWS_MID];
    logic [35:0] rows_out [ROWS_OUT];
    logic [35:0] rows_q [ROWS_OUT];

    if (stage == 0) begin : g_leaves
      for (genvar slot = 0; slot < TAPS; slot++) begin : g_slot
        assign rows_in[2 * slot] = 36'(product_sum[slot]);
        assign rows_in[2 * slot + 1] = 36'(product_carry[slot]);
      end
    end else begin : g_inner
      assign rows_in = g_product_tree[stage - 1].rows_q;
    end

    always_comb begin
      for (int group = 0; group < ROWS_IN / 3; group++) begin
        rows_mid[2 * group] = rows_in[3 * group] ^ rows_in[3 * group + 1] ^ rows_in[3 * group + 2];
        rows_mid[2 * group + 1] = ((rows_in[3 * group] & rows_in[3 * group + 1])
                                 | (rows_in[3 * group] & rows_in[3 * group + 2])
                                 | (rows_in[3 * group + 1] & rows_in[3 * group + 2])) << 1;
      end
      for (int row = 3 * (ROWS_IN / 3); row < ROWS_IN; row++) begin
        rows_mid[row - ROWS_IN / 3] = rows_in[row];
      end
      for (int group = 0; group < ROWS_MID / 3; group++) begin
        rows_out[2 * group] = rows_mid[3 * group] ^ rows_mid[3 * group + 1] ^ rows_mid[3 * group + 2];
        rows_out[2 * group + 1] = ((rows_mid[3 * group] & rows_mid[3 * group + 1])
                                 | (rows_mid[3 * group] & rows_mid[3 * group + 2])
                                 | (rows_mid[3 * group + 1] & rows_mid[3 * group + 2])) << 1;
      end
      for (int row = 3 * (ROWS_MID / 3); row < ROWS_MID; row++) begin
        rows_out[row - ROWS_MID / 3] = rows_mid[row];
      end
    end

    always_ff @(posedge clk) begin
      rows_q <= rows_out;
    end
  end

  // PART SUMS AND ACCUMULATION
  // The parts of A and B alternate, so the previous part of a pixel is two
  // cycles back. The second register of each loop is cleared one cycle
  // ahead of a first part, which leaves only the adder in the stage.
  assign weight_next = control[D_ACC_STAGE - 2];
  assign product_next = control[N_ACC_STAGE - 2];

  always_ff @(posedge clk) begin
    weight_part_q <= g_weight_tree[D_TREE_STAGES - 1].rows_q[0] + g_weight_tree[D_TREE_STAGES - 1].rows_q[1];
    product_part_q <= g_product_tree[N_TREE_STAGES - 1].rows_q[0] + g_product_tree[N_TREE_STAGES - 1].rows_q[1];

    weight_acc[0] <= weight_acc[1] + 21'(weight_part_q);
    weight_acc[1] <= (weight_next.phase[2:1] == 2'd0) ? '0 : weight_acc[0];
    product_acc[0] <= product_acc[1] + 37'(product_part_q);
    product_acc[1] <= (product_next.phase[2:1] == 2'd0) ? '0 : product_acc[0];
  end

  // WEIGHT SUM OF A FINISHED PIXEL
  always_comb begin
    weight_pixel.exists = control[D_ACC_STAGE].active && control[D_ACC_STAGE].phase[2:1] == 2'(PARTS - 1);
    weight_pixel.value = weight_acc[0];
    weight_pixel.valid = weight_pixel.exists && control[D_ACC_STAGE].centre && weight_pixel.value != '0;
    exponent = '0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (weight_pixel.value[bit_index]) begin
        exponent = 5'(bit_index);
      end
    end
  end

  // RECIPROCAL REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= D_DELAY; stage++) begin
        request_exists[stage] <= 1'b0;
      end
    end else begin
      request_exists[0] <= weight_pixel.exists;
      for (int stage = 1; stage <= D_DELAY; stage++) begin
        request_exists[stage] <= request_exists[stage - 1];
      end
    end
  end

  // A stage of the request line and the same stage of the exponent line take
  // the same pixel, so they share a gate. The exponent line is at most one
  // stage longer, so request_exists gives the flag of every stage before.
  if (SIDE_DELAY > D_DELAY + 1) begin : g_line_check
    $error("dnp_bilateral: exponent line too long for the request flags");
  end

  assign line_load[0] = weight_pixel.exists;

  for (genvar stage = 1; stage <= LINE_DELAY; stage++) begin : g_line_load
    assign line_load[stage] = request_exists[stage - 1];
  end

  for (genvar stage = 0; stage <= LINE_DELAY; stage++) begin : g_line
    dnp_clock_gate #(
      .DRIVE (gate_drive((stage <= D_DELAY ? 22 : 0) + (stage <= SIDE_DELAY ? 5 : 0)))
    ) u_cg_line (
      .clk         (clk),
      .enable      (line_load[stage] | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_line[stage])
    );
  end

  for (genvar stage = 0; stage <= D_DELAY; stage++) begin : g_request
    logic        valid_q;
    logic [20:0] value_q;

    if (stage == 0) begin : g_first
      always_ff @(posedge clk_line[0]) begin
        valid_q <= weight_pixel.valid;
        value_q <= weight_pixel.value;
      end
    end else begin : g_next
      always_ff @(posedge clk_line[stage]) begin
        valid_q <= request_valid[stage - 1];
        value_q <= request_value[stage - 1];
      end
    end

    assign request_valid[stage] = valid_q;
    assign request_value[stage] = value_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frq_valid <= 1'b0;
      frq_x <= '0;
    end else begin
      frq_valid <= request_exists[D_DELAY] && request_valid[D_DELAY];
      frq_x <= (request_exists[D_DELAY] && request_valid[D_DELAY]) ? request_value[D_DELAY] : '0;
    end
  end

  // NUMERATOR SCALING
  // The exponent is the highest set bit of the weight sum, exactly what the
  // shared unit returns in res_e. Taking it from the weight sum lets n4 and
  // 3 n4 be ready when the result arrives, so the product fits the three
  // post stages. res_e is therefore not used.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= SIDE_DELAY; stage++) begin
        side_flags[stage] <= 2'b00;
      end
    end else begin
      side_flags[0] <= {weight_pixel.exists, weight_pixel.valid};
      for (int stage = 1; stage <= SIDE_DELAY; stage++) begin
        side_flags[stage] <= side_flags[stage - 1];
      end
    end
  end

  for (genvar stage = 0; stage <= SIDE_DELAY; stage++) begin : g_side
    logic [4:0] exponent_q;

    if (stage == 0) begin : g_first
      always_ff @(posedge clk_line[0]) begin
        exponent_q <= exponent;
      end
    end else begin : g_next
      always_ff @(posedge clk_line[stage]) begin
        exponent_q <= side_exponent[stage - 1];
      end
    end

    assign side_exponent[stage] = exponent_q;
  end

  assign side_exists = side_flags[SIDE_DELAY][1];
  assign product_exists = control[N_ACC_STAGE].active && control[N_ACC_STAGE].phase[2:1] == 2'(PARTS - 1);
  assign numerator16 = {product_acc[0], 4'b0};
  assign n4_next = 21'(numerator16 >> side_exponent[SIDE_DELAY]);

  // NUMERATOR DELAY LINE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= N4_DELAY; stage++) begin
        n4_flags[stage] <= 2'b00;
      end
    end else begin
      n4_flags[0] <= side_flags[SIDE_DELAY];
      for (int stage = 1; stage <= N4_DELAY; stage++) begin
        n4_flags[stage] <= n4_flags[stage - 1];
      end
    end
  end

  // Each stage is gated by the exists flag of the pixel that it takes.
  for (genvar stage = 0; stage <= N4_DELAY; stage++) begin : g_n4
    logic        load;
    logic        clk_n4;
    logic [20:0] value_q;

    if (stage == 0) begin : g_first
      assign load = side_exists;

      always_ff @(posedge clk_n4) begin
        value_q <= n4_next;
      end
    end else begin : g_next
      assign load = n4_flags[stage - 1][1];

      always_ff @(posedge clk_n4) begin
        value_q <= n4_value[stage - 1];
      end
    end

    dnp_clock_gate #(
      .DRIVE (gate_drive(21))
    ) u_cg_n4 (
      .clk         (clk),
      .enable      (load | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_n4)
    );

    assign n4_value[stage] = value_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_exists <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      operand_exists <= n4_flags[N4_DELAY][1];
      operand_valid <= n4_flags[N4_DELAY][0];
    end
  end

  dnp_clock_gate #(
    .DRIVE (gate_drive(21 + 23))
  ) u_cg_operand (
    .clk         (clk),
    .enable      (n4_flags[N4_DELAY][1] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_n4 <= n4_value[N4_DELAY];
    operand_n4x3 <= 23'(n4_value[N4_DELAY]) + {1'b0, n4_value[N4_DELAY], 1'b0};
  end

  // SCALE, FIRST HALF
  // Radix 4 on res_y, with 3 n4 prepared before the result arrives.
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      case (res_y[2 * digit +: 2])
        2'd0: scale_rows[digit] = '0;
        2'd1: scale_rows[digit] = 37'(operand_n4) << (2 * digit);
        2'd2: scale_rows[digit] = 37'(operand_n4) << (2 * digit + 1);
        default: scale_rows[digit] = 37'(operand_n4x3) << (2 * digit);
      endcase
    end
    for (int group = 0; group < 2; group++) begin
      scale_level1[2 * group] = scale_rows[3 * group] ^ scale_rows[3 * group + 1] ^ scale_rows[3 * group + 2];
      scale_level1[2 * group + 1] = majority37(scale_rows[3 * group], scale_rows[3 * group + 1], scale_rows[3 * group + 2]) << 1;
    end
    scale_level1[4] = scale_rows[6];
    scale_level1[5] = scale_rows[7];
    for (int group = 0; group < 2; group++) begin
      scale_level2[2 * group] = scale_level1[3 * group] ^ scale_level1[3 * group + 1] ^ scale_level1[3 * group + 2];
      scale_level2[2 * group + 1] = majority37(scale_level1[3 * group], scale_level1[3 * group + 1], scale_level1[3 * group + 2]) << 1;
    end
  end

  dnp_clock_gate #(
    .DRIVE (gate_drive(33 + 24 + 28 + 23))
  ) u_cg_scale1 (
    .clk         (clk),
    .enable      (operand_exists | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_scale1)
  );

  always_ff @(posedge clk_scale1) begin
    scale_a_q <= scale_level2[0][32:0];
    scale_b_q <= scale_level2[1][27:4];
    scale_c_q <= scale_level2[2][36:9];
    scale_d_q <= scale_level2[3][35:13];
  end

  // SCALE, SECOND HALF
  always_comb begin
    scale_level3[0] = 37'(scale_a_q);
    scale_level3[1] = {9'd0, scale_b_q, 4'd0};
    scale_level3[2] = {scale_c_q, 9'd0};
    scale_level3[3] = {1'b0, scale_d_q, 13'd0};
    scale_level4[0] = scale_level3[0] ^ scale_level3[1] ^ scale_level3[2];
    scale_level4[1] = majority37(scale_level3[0], scale_level3[1], scale_level3[2]) << 1;
    scale_level4[2] = scale_level3[3];
  end

  dnp_clock_gate #(
    .DRIVE (gate_drive(37 + 31))
  ) u_cg_scale2 (
    .clk         (clk),
    .enable      (scale1_flags[1] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_scale2)
  );

  always_ff @(posedge clk_scale2) begin
    scale_sum_q <= scale_level4[0] ^ scale_level4[1] ^ scale_level4[2];
    scale_carry_q <= 31'(majority37(scale_level4[0], scale_level4[1], scale_level4[2]) >> 5);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale1_flags <= 2'b00;
      scale2_flags <= 2'b00;
    end else begin
      scale1_flags <= {operand_exists, operand_valid};
      scale2_flags <= scale1_flags;
    end
  end

  // FINAL ADD AND CLAMP
  assign scaled = scale_sum_q + {scale_carry_q, 6'd0};
  assign quotient = scaled[36:20];
  assign clamped = quotient[16] ? 16'hffff : (quotient[15:0] == 16'd0) ? 16'd1 : quotient[15:0];

  // PAIR POSITIONS
  for (genvar entry = 0; entry < 8; entry++) begin : g_ring
    logic        load;
    logic        clk_ring;
    logic [18:0] position_q;

    assign load = issue && ring_write == 3'(entry);

    dnp_clock_gate #(
      .DRIVE (gate_drive(19))
    ) u_cg_ring (
      .clk         (clk),
      .enable      (load | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_ring)
    );

    always_ff @(posedge clk_ring) begin
      position_q <= {issue_row, issue_col[9:1]};
    end

    assign pair_ring[entry] = position_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_write <= '0;
      ring_read <= '0;
      output_lane <= 1'b0;
      filt_valid <= 1'b0;
    end else begin
      if (issue) begin
        ring_write <= ring_write + 3'd1;
      end
      filt_valid <= scale2_flags[1];
      if (scale2_flags[1]) begin
        output_lane <= !output_lane;
        if (output_lane) begin
          ring_read <= ring_read + 3'd1;
        end
      end
    end
  end

  // The output fields are cleared whenever no pixel leaves, so they need no
  // reset of their own. The gate opens once more after the last pixel to
  // clear them, and they then hold zero as before.
  assign output_load = scale2_flags[1] || filt_valid;

  dnp_clock_gate #(
    .DRIVE (gate_drive(16 + 10 + 10))
  ) u_cg_output (
    .clk         (clk),
    .enable      (output_load | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (scale2_flags[1]) begin
      filt_depth <= scale2_flags[0] ? clamped : 16'd0;
      filt_row <= pair_ring[ring_read][18:9];
      filt_col <= {pair_ring[ring_read][8:0], output_lane};
    end else begin
      filt_depth <= '0;
      filt_col <= '0;
      filt_row <= '0;
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 6'(IDLE_COUNT);
    end else if (issue) begin
      quiet <= '0;
    end else if (quiet != 6'(IDLE_COUNT)) begin
      quiet <= quiet + 6'd1;
    end
  end

  assign idle = !issue && quiet == 6'(IDLE_COUNT);

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !issue || !busy);
  assert property (@(posedge clk) disable iff (rst) side_exists == product_exists);

endmodule
