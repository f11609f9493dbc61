// One tap of the bilateral filter, from depth difference to weighted depth.
module dnp_bilateral_tap (
  input  logic         clk,
  input  logic         clk_config,        // gated clock of the configuration copies
  input  logic [15:0]  tap_depth,
  input  logic [15:0]  centre_depth,
  input  logic [3:0]   range_shift,
  input  logic [255:0] range_kernel,
  input  logic [7:0]   spatial_weight,    // ws of this tap, in the kernel product cycle
  input  logic [9:0]   spatial_weight3,   // 3 ws, same cycle
  output logic [15:0]  weight,            // ws x rk, four stages after tap_depth
  output logic [31:0]  product_sum,       // weight x depth in carry-save form, two stages later
  output logic [31:0]  product_carry
);

  logic [3:0]  shift_q;             // local copy of the static range shift
  logic [15:0] difference_q;
  logic [15:0] depth_diff_q;
  logic        valid_diff_q;
  logic [15:0] shifted;
  logic [4:0]  index_q;
  logic [15:0] depth_index_q;
  logic        valid_index_q;
  logic [7:0]  kernel_q;
  logic [15:0] depth_kernel_q;
  logic [15:0] kernel_rows [4];
  logic [15:0] kernel_sum1;
  logic [15:0] kernel_carry1;
  logic [15:0] kernel_sum2;
  logic [15:0] kernel_carry2;
  logic [15:0] weight_sum_q;
  logic [14:4] weight_carry_q;
  logic [15:0] depth_weight_q;
  logic [15:0] weight_q;
  logic [15:0] depth_q;
  logic [17:0] depth3_q;
  logic [31:0] product_rows [8];
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [27:0] product_a_q;
  logic [22:4] product_b_q;
  logic [31:9] product_c_q;
  logic [30:13] product_d_q;
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];
  logic [31:0] product_sum_q;
  logic [31:6] product_carry_q;

  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // DIFFERENCE
  always_ff @(posedge clk) begin
    if (tap_depth >= centre_depth) begin
      difference_q <= tap_depth - centre_depth;
    end else begin
      difference_q <= centre_depth - tap_depth;
    end
    depth_diff_q <= tap_depth;
    valid_diff_q <= tap_depth != 16'd0;
  end

  // RANGE INDEX
  // Each tap keeps its own copy of the shift, so that the four select lines
  // of the shifter start from a nearby flop with a small fan-out.
  always_ff @(posedge clk_config) begin
    shift_q <= range_shift;
  end

  assign shifted = difference_q >> shift_q;

  always_ff @(posedge clk) begin
    index_q <= (shifted[15:5] != '0) ? 5'd31 : shifted[4:0];
    depth_index_q <= depth_diff_q;
    valid_index_q <= valid_diff_q;
  end

  // RANGE KERNEL
  // An invalid tap reads a zero kernel entry, so its weight and its product
  // are both zero.
  always_ff @(posedge clk) begin
    kernel_q <= valid_index_q ? range_kernel[8 * index_q +: 8] : 8'd0;
    depth_kernel_q <= depth_index_q;
  end

  // SPATIAL TIMES RANGE
  // Radix 4 on the kernel value, with 3 ws supplied ready-made.
  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      case (kernel_q[2 * digit +: 2])
        2'd0: kernel_rows[digit] = '0;
        2'd1: kernel_rows[digit] = 16'(spatial_weight) << (2 * digit);
        2'd2: kernel_rows[digit] = 16'(spatial_weight) << (2 * digit + 1);
        default: kernel_rows[digit] = 16'(spatial_weight3) << (2 * digit);
      endcase
    end
    kernel_sum1 = kernel_rows[0] ^ kernel_rows[1] ^ kernel_rows[2];
    kernel_carry1 = 16'(majority(32'(kernel_rows[0]), 32'(kernel_rows[1]), 32'(kernel_rows[2])) << 1);
    kernel_sum2 = kernel_sum1 ^ kernel_carry1 ^ kernel_rows[3];
    kernel_carry2 = 16'(majority(32'(kernel_sum1), 32'(kernel_carry1), 32'(kernel_rows[3])) << 1);
  end

  always_ff @(posedge clk) begin
    weight_sum_q <= kernel_sum2;
    weight_carry_q <= kernel_carry2[14:4];
    depth_weight_q <= depth_kernel_q;
  end

  // WEIGHT
  always_ff @(posedge clk) begin
    weight_q <= weight_sum_q + {weight_carry_q, 4'b0};
    depth_q <= depth_weight_q;
    depth3_q <= 18'(depth_weight_q) + {1'b0, depth_weight_q, 1'b0};
  end

  assign weight = weight_q;

  // WEIGHT TIMES DEPTH, FIRST HALF
  // Radix 4 on the weight. Registers keep only the bit ranges that the
  // carry-save rows can occupy.
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      case (weight_q[2 * digit +: 2])
        2'd0: product_rows[digit] = '0;
        2'd1: product_rows[digit] = 32'(depth_q) << (2 * digit);
        2'd2: product_rows[digit] = 32'(depth_q) << (2 * digit + 1);
        default: product_rows[digit] = 32'(depth3_q) << (2 * digit);
      endcase
    end
    for (int group = 0; group < 2; group++) begin
      level1[2 * group] = product_rows[3 * group] ^ product_rows[3 * group + 1] ^ product_rows[3 * group + 2];
      level1[2 * group + 1] = majority(product_rows[3 * group], product_rows[3 * group + 1], product_rows[3 * group + 2]) << 1;
    end
    level1[4] = product_rows[6];
    level1[5] = product_rows[7];
    for (int group = 0; group < 2; group++) begin
      level2[2 * group] = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
      level2[2 * group + 1] = majority(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]) << 1;
    end
  end

  always_ff @(posedge clk) begin
    product_a_q <= level2[0][27:0];
    product_b_q <= level2[1][22:4];
    product_c_q <= level2[2][31:9];
    product_d_q <= level2[3][30:13];
  end

  // WEIGHT TIMES DEPTH, SECOND HALF
  always_comb begin
    level3[0] = 32'(product_a_q);
    level3[1] = {9'd0, product_b_q, 4'd0};
    level3[2] = {product_c_q, 9'd0};
    level3[3] = {1'b0, product_d_q, 13'd0};
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority(level3[0], level3[1], level3[2]) << 1;
    level4[2] = level3[3];
  end

  always_ff @(posedge clk) begin
    product_sum_q <= level4[0] ^ level4[1] ^ level4[2];
    product_carry_q <= 26'(majority(level4[0], level4[1], level4[2]) >> 5);
  end

  assign product_sum = product_sum_q;
  assign product_carry = {product_carry_q, 6'd0};

endmodule
