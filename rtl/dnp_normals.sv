// Vertices and unit surface normals of every pyramid level, scaled by the shared rsqrt.
module dnp_normals
  import dnp_pkg::*;
#(
  parameter int FILTER_TAPS = 13
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         nin_valid,
  input  logic [1:0]   nin_level,
  input  logic [9:0]   nin_col,
  input  logic [9:0]   nin_row,
  input  logic [15:0]  nin_depth,
  input  logic [15:0]  nin_up_depth,
  input  logic [23:0]  cfg_inv_fx,
  input  logic [23:0]  cfg_inv_fy,
  input  logic [15:0]  cfg_cx,
  input  logic [15:0]  cfg_cy,
  output logic         nrq_valid,
  output logic [63:0]  nrq_x,
  input  logic [15:0]  res_y,
  input  logic [5:0]   res_e,
  output logic         pair_valid,
  output logic [1:0]   pair_level,
  output logic [127:0] pair_data,
  output logic         idle
);

  // STAGES
  // Edges after the entry at which each result is registered. The entry
  // fields are delayed first, so that the wide vectors wait as little as
  // possible for the shared unit.
  localparam int STAGE_OFFSET = normal_latency(FILTER_TAPS) - 23;
  localparam int STAGE_PROJECT = STAGE_OFFSET + 4;
  localparam int STAGE_ANGLE = STAGE_PROJECT + 2;
  localparam int STAGE_VERTEX = STAGE_ANGLE + 5;
  localparam int STAGE_EDGES = STAGE_VERTEX + 1;
  localparam int STAGE_NORMAL = STAGE_EDGES + 5;
  localparam int STAGE_REQUEST = STAGE_NORMAL + 6;
  localparam int STAGE_RESULT = STAGE_REQUEST + RECIP_LATENCY;
  localparam int STAGE_SCALE = STAGE_RESULT + 1;
  localparam int STAGE_PAIR = STAGE_SCALE + 4;

  // CARRY-SAVE HELPERS
  localparam int MAX_ROWS = 54;

  typedef logic [MAX_ROWS-1:0][63:0] rows_t;

  function automatic int rows_after(input int count, input int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      result = result - result / 3;
    end
    return result;
  endfunction

  // one level of 3:2 counters over the first count rows, the rest zero
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t result;
    result = '0;
    for (int g = 0; g < MAX_ROWS / 3; g++) begin
      if (3 * g + 2 < count) begin
        result[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        result[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end else begin
        result[2*g] = rows[3*g];
        result[2*g+1] = rows[3*g+1];
      end
    end
    return result;
  endfunction

  function automatic rows_t compress_twice(input rows_t rows, input int count);
    return compress(compress(rows, count), rows_after(count, 1));
  endfunction

  // Bits of negative weight enter the tree inverted, and this constant
  // (minus the sum of their weights) restores the value.
  function automatic logic [63:0] sign_constant(input int a_width, input bit a_signed, input int b_width, input bit b_signed, input bit negate);
    logic [63:0] total;
    total = '0;
    for (int i = 0; i < b_width; i++) begin
      for (int j = 0; j < a_width; j++) begin
        if (negate ^ (a_signed && j == a_width - 1) ^ (b_signed && i == b_width - 1)) begin
          total = total - (64'd1 << (i + j));
        end
      end
    end
    return total;
  endfunction

  localparam logic [63:0] PROJECT_CONSTANT = sign_constant(24, 1'b0, 18, 1'b1, 1'b0);
  localparam logic [63:0] VERTEX_CONSTANT = sign_constant(24, 1'b1, 16, 1'b0, 1'b0);
  localparam logic [63:0] CROSS_CONSTANT = sign_constant(16, 1'b1, 16, 1'b1, 1'b0) + sign_constant(16, 1'b1, 16, 1'b1, 1'b1);
  localparam logic [63:0] SCALE_CONSTANT = sign_constant(17, 1'b1, 16, 1'b0, 1'b0);

  localparam int PROJECT_ROWS = 19;
  localparam int VERTEX_ROWS = 17;
  localparam int CROSS_ROWS = 33;
  localparam int SQUARE_ROWS = 51;
  localparam int SCALE_ROWS = 17;

  typedef struct packed {
    logic [1:0]  level;
    logic [9:0]  col;
    logic [9:0]  row;
    logic [15:0] depth;
  } entry_t;

  // ENTRY DELAY LINE
  logic   [STAGE_PAIR-1:1] stage_valid;
  entry_t              entry_pipe [1:STAGE_PAIR-1];
  logic   [15:0]       up_depth_pipe [1:STAGE_VERTEX];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGE_PAIR-2:1], nin_valid};
    end
  end

  always_ff @(posedge clk) begin
    entry_pipe[1] <= '{level: nin_level, col: nin_col, row: nin_row, depth: nin_depth};
    up_depth_pipe[1] <= nin_up_depth;
    for (int k = 2; k < STAGE_PAIR; k++) begin
      entry_pipe[k] <= entry_pipe[k-1];
    end
    for (int k = 2; k <= STAGE_VERTEX; k++) begin
      up_depth_pipe[k] <= up_depth_pipe[k-1];
    end
  end

  // PIXEL OFFSETS FROM THE PRINCIPAL POINT
  logic   [1:0]        offset_level;
  logic   [9:0]        offset_col;
  logic   [9:0]        offset_row;
  logic   [16:0]       col_scaled;
  logic   [16:0]       row_scaled;
  logic signed [17:0]  offset_u;
  logic signed [17:0]  offset_v;

  assign offset_level = entry_pipe[STAGE_OFFSET-1].level;
  assign offset_col = entry_pipe[STAGE_OFFSET-1].col;
  assign offset_row = entry_pipe[STAGE_OFFSET-1].row;

  // The centre term 8*(2^l - 1) lies below the shifted coordinate, so it is ORed in
  always_comb begin
    case (offset_level)
      2'd0: begin
        col_scaled = {3'd0, offset_col, 4'd0};
        row_scaled = {3'd0, offset_row, 4'd0};
      end
      2'd1: begin
        col_scaled = {2'd0, offset_col, 5'd8};
        row_scaled = {2'd0, offset_row, 5'd8};
      end
      default: begin
        col_scaled = {1'd0, offset_col, 6'd24};
        row_scaled = {1'd0, offset_row, 6'd24};
      end
    endcase
  end

  logic signed [17:0] offset_u_q;
  logic signed [17:0] offset_v_q;

  assign offset_u = signed'({1'b0, col_scaled}) - signed'({2'b0, cfg_cx});
  assign offset_v = signed'({1'b0, row_scaled}) - signed'({2'b0, cfg_cy});

  always_ff @(posedge clk) begin
    offset_u_q <= offset_u;
    offset_v_q <= offset_v;
  end

  // BACK-PROJECTION PRODUCTS
  // offset times inverse focal length, one row per offset bit
  rows_t project_rows [2];
  rows_t project_stage1 [2];
  rows_t project_stage2 [2];
  rows_t project_stage3 [2];

  always_comb begin
    project_rows[0] = '0;
    project_rows[1] = '0;
    for (int i = 0; i < 18; i++) begin
      for (int j = 0; j < 24; j++) begin
        project_rows[0][i][i+j] = (cfg_inv_fx[j] & offset_u_q[i]) ^ (i == 17);
        project_rows[1][i][i+j] = (cfg_inv_fy[j] & offset_v_q[i]) ^ (i == 17);
      end
    end
    project_rows[0][18] = PROJECT_CONSTANT;
    project_rows[1][18] = PROJECT_CONSTANT;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      project_stage1[p] <= compress_twice(project_rows[p], PROJECT_ROWS);
      project_stage2[p] <= compress_twice(project_stage1[p], rows_after(PROJECT_ROWS, 2));
      project_stage3[p] <= compress_twice(project_stage2[p], rows_after(PROJECT_ROWS, 4));
    end
  end

  logic signed [29:0] project_u;          // product >> 12
  logic signed [41:0] project_v;
  logic signed [29:0] project_u_held;
  logic signed [29:0] project_v_held;     // product >> 12
  logic signed [29:0] project_up;
  logic        [29:0] up_step;

  always_ff @(posedge clk) begin
    project_u <= 30'((project_stage3[0][0] + project_stage3[0][1]) >> 12);
    project_v <= 42'(project_stage3[1][0] + project_stage3[1][1]);
  end

  // The row above is one scaled row step back, so its product is a subtraction
  always_comb begin
    case (entry_pipe[STAGE_PROJECT].level)
      2'd0: up_step = {6'd0, cfg_inv_fy} << 4;
      2'd1: up_step = {6'd0, cfg_inv_fy} << 5;
      default: up_step = {6'd0, cfg_inv_fy} << 6;
    endcase
  end

  always_ff @(posedge clk) begin
    project_u_held <= project_u;
    project_v_held <= project_v[41:12];
    project_up <= 30'((project_v - signed'({12'd0, up_step})) >>> 12);
  end

  // RAY ANGLES
  function automatic logic signed [23:0] angle_clamp(input logic signed [29:0] shifted);
    if (shifted[29:23] == '0 || shifted[29:23] == '1) begin
      return shifted[23:0];
    end
    return shifted[29] ? 24'sh800000 : 24'sh7fffff;
  endfunction

  logic signed [23:0] angle_u;
  logic signed [23:0] angle_v;
  logic signed [23:0] angle_up;

  always_ff @(posedge clk) begin
    angle_u <= angle_clamp(project_u_held);
    angle_v <= angle_clamp(project_v_held);
    angle_up <= angle_clamp(project_up);
  end

  // VERTEX PRODUCTS
  // X and Y of P, then X and Y of U, one row per depth bit
  logic  [15:0] vertex_depth;
  logic  [15:0] vertex_up_depth;
  rows_t        vertex_rows [4];
  rows_t        vertex_stage1 [4];
  rows_t        vertex_stage2 [4];
  rows_t        vertex_stage3 [4];

  assign vertex_depth = entry_pipe[STAGE_ANGLE].depth;
  assign vertex_up_depth = up_depth_pipe[STAGE_ANGLE];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      vertex_rows[p] = '0;
      vertex_rows[p][16] = VERTEX_CONSTANT;
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 24; j++) begin
        vertex_rows[0][i][i+j] = (angle_u[j] & vertex_depth[i]) ^ (j == 23);
        vertex_rows[1][i][i+j] = (angle_v[j] & vertex_depth[i]) ^ (j == 23);
        vertex_rows[2][i][i+j] = (angle_u[j] & vertex_up_depth[i]) ^ (j == 23);
        vertex_rows[3][i][i+j] = (angle_up[j] & vertex_up_depth[i]) ^ (j == 23);
      end
    end
  end

  logic signed [23:0] vertex_product [4];   // product >> 16

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      vertex_stage1[p] <= compress_twice(vertex_rows[p], VERTEX_ROWS);
      vertex_stage2[p] <= compress_twice(vertex_stage1[p], rows_after(VERTEX_ROWS, 2));
      vertex_stage3[p] <= compress_twice(vertex_stage2[p], rows_after(VERTEX_ROWS, 4));
      vertex_product[p] <= 24'((vertex_stage3[p][0] + vertex_stage3[p][1]) >> 16);
    end
  end

  // VERTEX COORDINATES
  function automatic logic signed [17:0] coordinate_clamp(input logic signed [23:0] shifted);
    if (shifted[23:17] == '0 || shifted[23:17] == '1) begin
      return shifted[17:0];
    end
    return shifted[23] ? 18'sh20000 : 18'sh1ffff;
  endfunction

  logic signed [17:0] vertex_x [STAGE_VERTEX:STAGE_PAIR-1];
  logic signed [17:0] vertex_y [STAGE_VERTEX:STAGE_PAIR-1];
  logic signed [17:0] up_x;
  logic signed [17:0] up_y;

  always_ff @(posedge clk) begin
    vertex_x[STAGE_VERTEX] <= coordinate_clamp(vertex_product[0]);
    vertex_y[STAGE_VERTEX] <= coordinate_clamp(vertex_product[1]);
    up_x <= coordinate_clamp(vertex_product[2]);
    up_y <= coordinate_clamp(vertex_product[3]);
    for (int k = STAGE_VERTEX + 1; k < STAGE_PAIR; k++) begin
      vertex_x[k] <= vertex_x[k-1];
      vertex_y[k] <= vertex_y[k-1];
    end
  end

  // HELD LEFT VERTEX PER LEVEL
  // The previous entry of the same level is the left neighbour. Two entries
  // of one level can be one cycle apart, so the held vertex is written in the
  // cycle that the entry reads it and the next entry sees the new value.
  entry_t             here;
  logic [1:0]         side;
  logic signed [17:0] left_x [3];
  logic signed [17:0] left_y [3];
  logic        [15:0] left_z [3];
  logic        [2:0]  left_valid;

  assign here = entry_pipe[STAGE_VERTEX];
  assign side = (here.level == 2'd3) ? 2'd2 : here.level;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGE_VERTEX]) begin
      left_x[side] <= vertex_x[STAGE_VERTEX];
      left_y[side] <= vertex_y[STAGE_VERTEX];
      left_z[side] <= here.depth;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left_valid <= '0;
    end else if (stage_valid[STAGE_VERTEX]) begin
      left_valid[side] <= here.depth != 16'd0;
    end
  end

  // DIFFERENCES
  function automatic logic signed [15:0] difference_clamp(input logic signed [18:0] value);
    if (value[18:15] == '0 || value[18:15] == '1) begin
      return value[15:0];
    end
    return value[18] ? 16'sh8000 : 16'sh7fff;
  endfunction

  logic signed [15:0] edge_a [3];
  logic signed [15:0] edge_b [3];
  logic               normal_ok;
  logic               normal_pipe [STAGE_EDGES:STAGE_PAIR-1];

  assign normal_ok = here.col != 10'd0 && here.row != 10'd0 && here.depth != 16'd0 && up_depth_pipe[STAGE_VERTEX] != 16'd0 && left_valid[side];

  always_ff @(posedge clk) begin
    edge_a[0] <= difference_clamp(19'(vertex_x[STAGE_VERTEX]) - 19'(left_x[side]));
    edge_a[1] <= difference_clamp(19'(vertex_y[STAGE_VERTEX]) - 19'(left_y[side]));
    edge_a[2] <= difference_clamp(signed'({3'd0, here.depth}) - signed'({3'd0, left_z[side]}));
    edge_b[0] <= difference_clamp(19'(vertex_x[STAGE_VERTEX]) - 19'(up_x));
    edge_b[1] <= difference_clamp(19'(vertex_y[STAGE_VERTEX]) - 19'(up_y));
    edge_b[2] <= difference_clamp(signed'({3'd0, here.depth}) - signed'({3'd0, up_depth_pipe[STAGE_VERTEX]}));
    normal_pipe[STAGE_EDGES] <= normal_ok;
  end

  // CROSS PRODUCT
  // Each component is one tree of two 16x16 products, the second negated
  rows_t cross_rows [3];
  rows_t cross_stage1 [3];
  rows_t cross_stage2 [3];
  rows_t cross_stage3 [3];
  rows_t cross_stage4 [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cross_rows[c] = '0;
      cross_rows[c][32] = CROSS_CONSTANT;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          cross_rows[c][i][i+j] = (edge_a[(c+1)%3][j] & edge_b[(c+2)%3][i]) ^ ((i == 15) ^ (j == 15));
          cross_rows[c][16+i][i+j] = (edge_a[(c+2)%3][j] & edge_b[(c+1)%3][i]) ^ ((i == 15) == (j == 15));
        end
      end
    end
  end

  logic signed [31:0] normal_pipe_n [3][STAGE_NORMAL:STAGE_RESULT];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      cross_stage1[c] <= compress_twice(cross_rows[c], CROSS_ROWS);
      cross_stage2[c] <= compress_twice(cross_stage1[c], rows_after(CROSS_ROWS, 2));
      cross_stage3[c] <= compress_twice(cross_stage2[c], rows_after(CROSS_ROWS, 4));
      cross_stage4[c] <= compress_twice(cross_stage3[c], rows_after(CROSS_ROWS, 6));
      normal_pipe_n[c][STAGE_NORMAL] <= 32'(cross_stage4[c][0] + cross_stage4[c][1]);
      for (int k = STAGE_NORMAL + 1; k <= STAGE_RESULT; k++) begin
        normal_pipe_n[c][k] <= normal_pipe_n[c][k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = STAGE_EDGES + 1; k < STAGE_PAIR; k++) begin
      normal_pipe[k] <= normal_pipe[k-1];
    end
  end

  // SQUARED LENGTH
  // A negative component is squared through its complement,
  // n^2 = m^2 + 2m + 1 with m = ~n, and m^2 folds into 17 rows.
  rows_t square_rows;
  rows_t square_stage1;
  rows_t square_stage2;
  rows_t square_stage3;
  rows_t square_stage4;
  logic [1:0][63:0] square_stage5;

  always_comb begin
    logic [30:0] magnitude;
    logic        negative;
    square_rows = '0;
    for (int c = 0; c < 3; c++) begin
      negative = normal_pipe_n[c][STAGE_NORMAL][31];
      magnitude = normal_pipe_n[c][STAGE_NORMAL][30:0] ^ {31{negative}};
      for (int i = 0; i < 30; i++) begin
        for (int j = i + 1; j < 31; j++) begin
          square_rows[17*c + i%15][i+j+1] = magnitude[i] & magnitude[j];
        end
      end
      for (int i = 0; i < 31; i++) begin
        square_rows[17*c + 15][2*i] = magnitude[i];
      end
      square_rows[17*c + 16][31:0] = {magnitude, 1'b1} & {32{negative}};
    end
  end

  always_ff @(posedge clk) begin
    square_stage1 <= compress_twice(square_rows, SQUARE_ROWS);
    square_stage2 <= compress_twice(square_stage1, rows_after(SQUARE_ROWS, 2));
    square_stage3 <= compress_twice(square_stage2, rows_after(SQUARE_ROWS, 4));
    square_stage4 <= compress_twice(square_stage3, rows_after(SQUARE_ROWS, 6));
    square_stage5 <= compress(square_stage4, rows_after(SQUARE_ROWS, 8))[1:0];
  end

  // RSQRT REQUEST
  logic normal_valid [STAGE_NORMAL+1:STAGE_PAIR-1];
  logic request_valid;

  always_ff @(posedge clk) begin
    normal_valid[STAGE_NORMAL+1] <= normal_pipe[STAGE_NORMAL] && (normal_pipe_n[0][STAGE_NORMAL] != 0 || normal_pipe_n[1][STAGE_NORMAL] != 0 || normal_pipe_n[2][STAGE_NORMAL] != 0);
    for (int k = STAGE_NORMAL + 2; k < STAGE_PAIR; k++) begin
      normal_valid[k] <= normal_valid[k-1];
    end
  end

  assign request_valid = stage_valid[STAGE_REQUEST-1] & normal_valid[STAGE_REQUEST-1];

  always_ff @(posedge clk) begin
    nrq_x <= (square_stage5[0] + square_stage5[1]) & {64{request_valid}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nrq_valid <= 1'b0;
    end else begin
      nrq_valid <= request_valid;
    end
  end

  // SCALING SHIFT
  // t = n * 2^15 >> k covers both directions of the shift in the
  // specification, and fits 17 bits because |n| < 2^(k+1).
  logic signed [16:0] scale_t [3];
  logic        [15:0] scale_y;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      scale_t[c] <= 17'(signed'({normal_pipe_n[c][STAGE_RESULT], 15'd0}) >>> res_e[5:1]);
    end
    scale_y <= res_y;
  end

  // SCALING PRODUCTS
  rows_t scale_rows [3];
  rows_t scale_stage1 [3];
  rows_t scale_stage2 [3];
  rows_t scale_stage3 [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scale_rows[c] = '0;
      scale_rows[c][16] = SCALE_CONSTANT;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 17; j++) begin
          scale_rows[c][i][i+j] = (scale_t[c][j] & scale_y[i]) ^ (j == 16);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      scale_stage1[c] <= compress_twice(scale_rows[c], SCALE_ROWS);
      scale_stage2[c] <= compress_twice(scale_stage1[c], rows_after(SCALE_ROWS, 2));
      scale_stage3[c] <= compress_twice(scale_stage2[c], rows_after(SCALE_ROWS, 4));
    end
  end

  // OUTPUT WORD
  // The clamp of the specification never acts: |t| <= 2^16 and y < 2^16
  // keep (t * y) >> 17 within 16 signed bits.
  entry_t        last;
  logic          vertex_ok;
  logic          normal_out;
  logic [32:0]   scaled [3];
  logic [127:0]  word;

  assign last = entry_pipe[STAGE_PAIR-1];
  assign vertex_ok = stage_valid[STAGE_PAIR-1] && last.depth != 16'd0;
  assign normal_out = stage_valid[STAGE_PAIR-1] && normal_valid[STAGE_PAIR-1];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled[c] = 33'(scale_stage3[c][0] + scale_stage3[c][1]);
    end
    word = '0;
    if (vertex_ok) begin
      word[17:0] = vertex_x[STAGE_PAIR-1];
      word[35:18] = vertex_y[STAGE_PAIR-1];
      word[51:36] = last.depth;
      word[120] = 1'b1;
    end
    if (normal_out) begin
      word[67:52] = scaled[0][32:17];
      word[83:68] = scaled[1][32:17];
      word[99:84] = scaled[2][32:17];
      word[121] = 1'b1;
    end
    if (stage_valid[STAGE_PAIR-1]) begin
      word[109:100] = last.col;
      word[119:110] = last.row;
    end
  end

  always_ff @(posedge clk) begin
    pair_data <= word;
    pair_level <= stage_valid[STAGE_PAIR-1] ? last.level : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= stage_valid[STAGE_PAIR-1];
    end
  end

  assign idle = ~|stage_valid & ~pair_valid;

endmodule
