// Vertices and unit surface normals of every pyramid level, scaled by the shared rsqrt.
module dnp_normals
  import dnp_pkg::*;
#(
  parameter int FILTER_TAPS = 13
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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
  // fields wait first, so that the wide vectors wait as little as possible
  // for the shared unit.
  localparam int STAGE_OFFSET = normal_latency(FILTER_TAPS) - 21;
  localparam int STAGE_PROJECT = STAGE_OFFSET + 4;
  localparam int STAGE_ANGLE = STAGE_PROJECT + 1;
  localparam int STAGE_VERTEX = STAGE_ANGLE + 3;
  localparam int STAGE_EDGES = STAGE_VERTEX + 1;
  localparam int STAGE_NORMAL = STAGE_EDGES + 4;
  localparam int STAGE_LARGEST = STAGE_NORMAL + 1;
  localparam int STAGE_SHIFT = STAGE_LARGEST + 1;
  localparam int STAGE_REDUCED = STAGE_SHIFT + 1;
  localparam int STAGE_REQUEST = STAGE_REDUCED + 5;
  localparam int STAGE_RESULT = STAGE_REQUEST + RECIP_LATENCY;
  localparam int STAGE_PAIR = STAGE_RESULT + 4;

  // CARRY-SAVE ROWS
  // A row bit is either free or a known constant. Stage registers hold only
  // the free bits, and the constants are wired back in after the register.
  localparam int MAX_ROWS = 28;
  localparam int ROW_BITS = 42;
  localparam int MAX_FREE = MAX_ROWS * ROW_BITS;

  typedef logic [MAX_ROWS-1:0][ROW_BITS-1:0] rows_t;

  typedef struct packed {
    rows_t known;
    rows_t value;
  } shape_t;

  typedef logic [MAX_FREE-1:0] packed_t;

  function automatic int rows_after(input int count, input int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      result = result - result / 3;
    end
    return result;
  endfunction

  // one level of 3:2 counters over the first count rows, result cut to width bits
  function automatic rows_t compress(input rows_t rows, input int count, input int width);
    rows_t result;
    result = '0;
    for (int g = 0; g < MAX_ROWS / 3; g++) begin
      if (3 * g + 2 < count) begin
        result[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        result[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end else if (3 * g < count) begin
        result[2*g] = rows[3*g];
        result[2*g+1] = rows[3*g+1];
      end
    end
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int b = width; b < ROW_BITS; b++) begin
        result[r][b] = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic rows_t compress_twice(input rows_t rows, input int count, input int width);
    return compress(compress(rows, count, width), rows_after(count, 1), width);
  endfunction

  // The same level applied to the known bits: a sum bit is known when its
  // three inputs are, a carry bit when two of its inputs are known and equal.
  function automatic shape_t compress_shape(input shape_t shape, input int count, input int width);
    shape_t result;
    logic k0, k1, k2, v0, v1, v2;
    result.known = '1;
    result.value = '0;
    for (int g = 0; g < MAX_ROWS / 3; g++) begin
      if (3 * g + 2 < count) begin
        for (int b = 0; b < ROW_BITS; b++) begin
          k0 = shape.known[3*g][b];
          k1 = shape.known[3*g+1][b];
          k2 = shape.known[3*g+2][b];
          v0 = shape.value[3*g][b];
          v1 = shape.value[3*g+1][b];
          v2 = shape.value[3*g+2][b];
          result.known[2*g][b] = k0 & k1 & k2;
          result.value[2*g][b] = v0 ^ v1 ^ v2;
          if (b + 1 < ROW_BITS) begin
            if (k0 && k1 && k2) begin
              result.known[2*g+1][b+1] = 1'b1;
              result.value[2*g+1][b+1] = (v0 & v1) | (v0 & v2) | (v1 & v2);
            end else if (k0 && k1 && v0 == v1) begin
              result.known[2*g+1][b+1] = 1'b1;
              result.value[2*g+1][b+1] = v0;
            end else if (k0 && k2 && v0 == v2) begin
              result.known[2*g+1][b+1] = 1'b1;
              result.value[2*g+1][b+1] = v0;
            end else if (k1 && k2 && v1 == v2) begin
              result.known[2*g+1][b+1] = 1'b1;
              result.value[2*g+1][b+1] = v1;
            end else begin
              result.known[2*g+1][b+1] = 1'b0;
            end
          end
        end
      end else if (3 * g < count) begin
        result.known[2*g] = shape.known[3*g];
        result.value[2*g] = shape.value[3*g];
        result.known[2*g+1] = shape.known[3*g+1];
        result.value[2*g+1] = shape.value[3*g+1];
      end
    end
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int b = width; b < ROW_BITS; b++) begin
        result.known[r][b] = 1'b1;
        result.value[r][b] = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic shape_t compress_shape_twice(input shape_t shape, input int count, input int width);
    return compress_shape(compress_shape(shape, count, width), rows_after(count, 1), width);
  endfunction

  function automatic int free_bits(input shape_t shape);
    int total;
    total = 0;
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int b = 0; b < ROW_BITS; b++) begin
        total += shape.known[r][b] ? 0 : 1;
      end
    end
    return total;
  endfunction

  // The stage registers store the complement of the free bits, for the same
  // reason as the delay lines below.
  function automatic packed_t pack(input rows_t rows, input shape_t shape);
    packed_t result;
    int index;
    result = '0;
    index = 0;
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int b = 0; b < ROW_BITS; b++) begin
        if (!shape.known[r][b]) begin
          result[index] = ~rows[r][b];
          index++;
        end
      end
    end
    return result;
  endfunction

  function automatic rows_t unpack(input packed_t bits, input shape_t shape);
    rows_t result;
    int index;
    result = shape.value;
    index = 0;
    for (int r = 0; r < MAX_ROWS; r++) begin
      for (int b = 0; b < ROW_BITS; b++) begin
        if (!shape.known[r][b]) begin
          result[r][b] = ~bits[index];
          index++;
        end
      end
    end
    return result;
  endfunction

  // BOOTH RADIX-4 ROWS
  // The multiplier is encoded one stage ahead into digits of three bits
  // {negate, two, one}, so that the row stage starts from registered
  // selects. A signed multiplier of width w has (w + 1) / 2 digits, and an
  // unsigned one is encoded as signed with one bit more.
  typedef logic [8:0][2:0] digits_t;

  function automatic logic bit_at(input logic [ROW_BITS-1:0] value, input int position);
    if (position < 0) begin
      return 1'b0;
    end
    if (position >= ROW_BITS) begin
      return value[ROW_BITS-1];
    end
    return value[position];
  endfunction

  function automatic digits_t booth_encode(input logic [ROW_BITS-1:0] b, input int b_width);
    digits_t result;
    logic high, middle, low;
    result = '0;
    for (int i = 0; i < (b_width + 1) / 2; i++) begin
      high = bit_at(b, 2 * i + 1);
      middle = bit_at(b, 2 * i);
      low = bit_at(b, 2 * i - 1);
      result[i][0] = middle ^ low;
      result[i][1] = (high & ~middle & ~low) | (~high & middle & low);
      result[i][2] = high;
    end
    return result;
  endfunction

  // Rows of a * b from row first on, with a signed of a_width bits. Sign
  // extension uses the usual prefix bits, and the negate bit of digit i sits
  // in row i + 1. The caller places the negate bit of the last digit.
  function automatic rows_t booth_rows(input rows_t rows, input int first, input logic [ROW_BITS-1:0] a, input int a_width,
                                       input digits_t b, input int digit_count, input bit negate, input int width);
    rows_t result;
    int row_width;
    logic one, two, neg, sign, previous_neg;
    logic [ROW_BITS:0] selected;
    result = rows;
    row_width = a_width + 1;
    previous_neg = 1'b0;
    for (int i = 0; i < digit_count; i++) begin
      one = b[i][0];
      two = b[i][1];
      neg = b[i][2] ^ negate;
      selected = '0;
      for (int j = 0; j < row_width; j++) begin
        selected[j] = ((one & bit_at(a, j)) | (two & bit_at(a, j - 1))) ^ neg;
      end
      sign = selected[row_width-1];
      result[first+i] = '0;
      for (int j = 0; j < row_width - 1; j++) begin
        if (2 * i + j < width) result[first+i][2*i+j] = selected[j];
      end
      if (i == 0) begin
        if (row_width - 1 < width) result[first][row_width-1] = sign;
        if (row_width < width) result[first][row_width] = sign;
        if (row_width + 1 < width) result[first][row_width+1] = ~sign;
      end else begin
        if (2 * i + row_width - 1 < width) result[first+i][2*i+row_width-1] = ~sign;
        for (int p = 2 * i + row_width; p < width; p++) begin
          if (p == 2 * i + row_width || i == digit_count - 1) result[first+i][p] = 1'b1;
        end
        result[first+i][2*i-2] = previous_neg;
      end
      previous_neg = neg;
    end
    return result;
  endfunction

  function automatic shape_t booth_shape(input shape_t shape, input int first, input int a_width, input int b_width, input int width);
    shape_t result;
    int digits;
    int row_width;
    result = shape;
    digits = (b_width + 1) / 2;
    row_width = a_width + 1;
    for (int i = 0; i < digits; i++) begin
      result.known[first+i] = '1;
      result.value[first+i] = '0;
      for (int p = 2 * i; p < 2 * i + row_width + ((i == 0) ? 2 : 0); p++) begin
        if (p < width) result.known[first+i][p] = 1'b0;
      end
      if (i > 0) begin
        for (int p = 2 * i + row_width; p < width; p++) begin
          if (p == 2 * i + row_width || i == digits - 1) result.value[first+i][p] = 1'b1;
        end
        result.known[first+i][2*i-2] = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic shape_t empty_shape();
    shape_t result;
    result.known = '1;
    result.value = '0;
    return result;
  endfunction

  function automatic shape_t free_bit(input shape_t shape, input int row, input int position);
    shape_t result;
    result = shape;
    result.known[row][position] = 1'b0;
    return result;
  endfunction

  // PRODUCT SHAPES
  // projection: 18-bit signed offset times 24-bit unsigned inverse focal length
  localparam int PROJECT_WIDTH = 41;
  localparam int PROJECT_ROWS = 10;
  localparam shape_t PROJECT_SHAPE0 = free_bit(booth_shape(empty_shape(), 0, 25, 18, PROJECT_WIDTH), 9, 16);
  localparam shape_t PROJECT_SHAPE1 = compress_shape_twice(PROJECT_SHAPE0, PROJECT_ROWS, PROJECT_WIDTH);
  localparam shape_t PROJECT_SHAPE2 = compress_shape_twice(PROJECT_SHAPE1, rows_after(PROJECT_ROWS, 2), PROJECT_WIDTH);
  localparam shape_t PROJECT_SHAPE3 = compress_shape(PROJECT_SHAPE2, rows_after(PROJECT_ROWS, 4), PROJECT_WIDTH);
  localparam int PROJECT_BITS1 = free_bits(PROJECT_SHAPE1);
  localparam int PROJECT_BITS2 = free_bits(PROJECT_SHAPE2);
  localparam int PROJECT_BITS3 = free_bits(PROJECT_SHAPE3);

  // vertex: 24-bit signed angle times 16-bit unsigned depth
  localparam int VERTEX_WIDTH = 40;
  localparam int VERTEX_ROWS = 9;
  localparam shape_t VERTEX_SHAPE0 = booth_shape(empty_shape(), 0, 24, 17, VERTEX_WIDTH);
  localparam shape_t VERTEX_SHAPE1 = compress_shape_twice(VERTEX_SHAPE0, VERTEX_ROWS, VERTEX_WIDTH);
  localparam shape_t VERTEX_SHAPE2 = compress_shape_twice(VERTEX_SHAPE1, rows_after(VERTEX_ROWS, 2), VERTEX_WIDTH);
  localparam int VERTEX_BITS1 = free_bits(VERTEX_SHAPE1);
  localparam int VERTEX_BITS2 = free_bits(VERTEX_SHAPE2);

  // cross product component: two 16x16 signed products, the second negated
  localparam int CROSS_WIDTH = 32;
  localparam int CROSS_ROWS = 17;
  localparam shape_t CROSS_SHAPE0 = free_bit(free_bit(booth_shape(booth_shape(empty_shape(), 0, 16, 16, CROSS_WIDTH), 8, 16, 16, CROSS_WIDTH), 16, 14), 16, 15);
  localparam shape_t CROSS_SHAPE1 = compress_shape_twice(CROSS_SHAPE0, CROSS_ROWS, CROSS_WIDTH);
  localparam shape_t CROSS_SHAPE2 = compress_shape_twice(CROSS_SHAPE1, rows_after(CROSS_ROWS, 2), CROSS_WIDTH);
  localparam shape_t CROSS_SHAPE3 = compress_shape_twice(CROSS_SHAPE2, rows_after(CROSS_ROWS, 4), CROSS_WIDTH);
  localparam int CROSS_BITS1 = free_bits(CROSS_SHAPE1);
  localparam int CROSS_BITS2 = free_bits(CROSS_SHAPE2);
  localparam int CROSS_BITS3 = free_bits(CROSS_SHAPE3);

  // squared length: three folded squares of 15-bit magnitudes
  localparam int SQUARE_WIDTH = 32;
  localparam int SQUARE_ROWS = 27;

  function automatic shape_t square_shape();
    shape_t result;
    result = empty_shape();
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 14; i++) begin
        for (int j = i + 1; j < 15; j++) begin
          result.known[9*c + i%7][i+j+1] = 1'b0;
        end
      end
      for (int i = 0; i < 15; i++) begin
        result.known[9*c + 7][2*i] = 1'b0;
      end
      for (int i = 0; i < 16; i++) begin
        result.known[9*c + 8][i] = 1'b0;
      end
    end
    return result;
  endfunction

  localparam shape_t SQUARE_SHAPE0 = square_shape();
  localparam shape_t SQUARE_SHAPE1 = compress_shape_twice(SQUARE_SHAPE0, SQUARE_ROWS, SQUARE_WIDTH);
  localparam shape_t SQUARE_SHAPE2 = compress_shape_twice(SQUARE_SHAPE1, rows_after(SQUARE_ROWS, 2), SQUARE_WIDTH);
  localparam shape_t SQUARE_SHAPE3 = compress_shape_twice(SQUARE_SHAPE2, rows_after(SQUARE_ROWS, 4), SQUARE_WIDTH);
  localparam shape_t SQUARE_SHAPE4 = compress_shape(SQUARE_SHAPE3, rows_after(SQUARE_ROWS, 6), SQUARE_WIDTH);
  localparam int SQUARE_BITS1 = free_bits(SQUARE_SHAPE1);
  localparam int SQUARE_BITS2 = free_bits(SQUARE_SHAPE2);
  localparam int SQUARE_BITS3 = free_bits(SQUARE_SHAPE3);
  localparam int SQUARE_BITS4 = free_bits(SQUARE_SHAPE4);

  // scaling: 16-bit signed reduced component times the 16-bit unsigned rsqrt
  localparam int SCALE_WIDTH = 32;
  localparam int SCALE_ROWS = 9;
  localparam shape_t SCALE_SHAPE0 = free_bit(booth_shape(empty_shape(), 0, 17, 16, SCALE_WIDTH), 8, 14);
  localparam shape_t SCALE_SHAPE1 = compress_shape_twice(SCALE_SHAPE0, SCALE_ROWS, SCALE_WIDTH);
  localparam shape_t SCALE_SHAPE2 = compress_shape_twice(SCALE_SHAPE1, rows_after(SCALE_ROWS, 2), SCALE_WIDTH);
  localparam int SCALE_BITS1 = free_bits(SCALE_SHAPE1);
  localparam int SCALE_BITS2 = free_bits(SCALE_SHAPE2);

  typedef struct packed {
    logic [1:0]  level;
    logic [9:0]  col;
    logic [9:0]  row;
    logic [15:0] depth;
  } entry_t;

  // Named signed element types keep each element of the packed delay lines signed. Packed
  // arrays are used because each stage is written on its own gated clock, and an unpacked
  // array written from several clocks is read as one memory by the formal tools.
  typedef logic signed [17:0] coordinate_t;
  typedef logic signed [15:0] component_t;

  // STAGE CLOCKS
  // Registers of stage k load only when the item that they take is valid
  // (stage_load[k]) and hold otherwise. The gates are also open during rst,
  // which clears the output word as the free clock did.

  // flops of each stage bank, for the gate drive
  function automatic int stage_flops(input int k);
    int total;
    total = 0;
    if (k < STAGE_PAIR) total += $bits(entry_t);
    if (k <= STAGE_VERTEX) total += 16;
    if (k >= STAGE_VERTEX && k < STAGE_PAIR) total += 2 * 18;
    if (k >= STAGE_REDUCED && k < STAGE_RESULT) total += 3 * 16;
    if (k > STAGE_RESULT && k < STAGE_PAIR) total += 4;
    case (k)
      STAGE_OFFSET: total += 2 * $bits(digits_t);
      STAGE_OFFSET + 1: total += 2 * PROJECT_BITS1;
      STAGE_OFFSET + 2: total += 2 * PROJECT_BITS2;
      STAGE_OFFSET + 3: total += 2 * PROJECT_BITS3;
      STAGE_PROJECT: total += 24 + 37;
      STAGE_ANGLE: total += 3 * 24 + 2 * $bits(digits_t);
      STAGE_ANGLE + 1: total += 4 * VERTEX_BITS1;
      STAGE_ANGLE + 2: total += 4 * VERTEX_BITS2;
      STAGE_VERTEX: total += 2 * 18;
      STAGE_EDGES: total += 3 * 16 + 3 * $bits(digits_t);
      STAGE_EDGES + 1: total += 3 * CROSS_BITS1;
      STAGE_EDGES + 2: total += 3 * CROSS_BITS2;
      STAGE_EDGES + 3: total += 3 * CROSS_BITS3;
      STAGE_NORMAL: total += 3 * 32;
      STAGE_LARGEST: total += 31 + 3 * 32;
      STAGE_SHIFT: total += 3 * 5 + 3 * 32;
      STAGE_REDUCED + 1: total += SQUARE_BITS1;
      STAGE_REDUCED + 2: total += SQUARE_BITS2;
      STAGE_REDUCED + 3: total += SQUARE_BITS3;
      STAGE_REDUCED + 4: total += SQUARE_BITS4;
      STAGE_REQUEST: total += 32;
      STAGE_RESULT: total += 3 * $bits(digits_t);
      STAGE_RESULT + 1: total += 3 * SCALE_BITS1;
      STAGE_RESULT + 2: total += 3 * SCALE_BITS2;
      STAGE_RESULT + 3: total += 3 * 30;
      STAGE_PAIR: total += 122 + 2;
      default: ;
    endcase
    return total;
  endfunction

  logic [STAGE_PAIR-1:1] stage_valid;
  logic [STAGE_PAIR:1]   stage_load;
  logic [STAGE_PAIR:1]   clk_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGE_PAIR-2:1], nin_valid};
    end
  end

  assign stage_load = {stage_valid, nin_valid};

  for (genvar k = 1; k <= STAGE_PAIR; k++) begin : g_stage
    dnp_clock_gate #(
      .DRIVE (gate_drive(stage_flops(k)))
    ) u_cg_stage (
      .clk         (clk),
      .enable      (stage_load[k] | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_stage[k])
    );
  end

  // ENTRY DELAY LINE
  // Every delay stage stores the complement of the one before it. The flops
  // have only an inverted output, which then drives the next stage directly
  // without an inverter. The *_pipe arrays hold the stored values and the
  // *_at arrays the true ones.
  entry_t [1:STAGE_PAIR-1] entry_pipe;
  entry_t              entry_at [1:STAGE_PAIR-1];
  logic   [1:STAGE_VERTEX][15:0] up_depth_pipe;
  logic   [15:0]       up_depth_at [1:STAGE_VERTEX];

  always_ff @(posedge clk_stage[1]) begin
    entry_pipe[1] <= ~{nin_level, nin_col, nin_row, nin_depth};
    up_depth_pipe[1] <= ~nin_up_depth;
  end

  for (genvar k = 2; k < STAGE_PAIR; k++) begin : g_entry
    always_ff @(posedge clk_stage[k]) begin
      entry_pipe[k] <= ~entry_pipe[k-1];
    end
  end

  for (genvar k = 2; k <= STAGE_VERTEX; k++) begin : g_up_depth
    always_ff @(posedge clk_stage[k]) begin
      up_depth_pipe[k] <= ~up_depth_pipe[k-1];
    end
  end

  always_comb begin
    for (int k = 1; k < STAGE_PAIR; k++) begin
      entry_at[k] = (k % 2 == 1) ? ~entry_pipe[k] : entry_pipe[k];
    end
    for (int k = 1; k <= STAGE_VERTEX; k++) begin
      up_depth_at[k] = (k % 2 == 1) ? ~up_depth_pipe[k] : up_depth_pipe[k];
    end
  end

  // PIXEL OFFSETS FROM THE PRINCIPAL POINT
  entry_t              offset_entry;
  logic   [16:0]       col_scaled;
  logic   [16:0]       row_scaled;
  logic signed [17:0]  offset_u;
  logic signed [17:0]  offset_v;
  digits_t             offset_u_digits;
  digits_t             offset_v_digits;

  assign offset_entry = entry_at[STAGE_OFFSET-1];

  // The centre term 8*(2^l - 1) lies below the shifted coordinate, so it is ORed in
  always_comb begin
    case (offset_entry.level)
      2'd0: begin
        col_scaled = {3'd0, offset_entry.col, 4'd0};
        row_scaled = {3'd0, offset_entry.row, 4'd0};
      end
      2'd1: begin
        col_scaled = {2'd0, offset_entry.col, 5'd8};
        row_scaled = {2'd0, offset_entry.row, 5'd8};
      end
      default: begin
        col_scaled = {1'd0, offset_entry.col, 6'd24};
        row_scaled = {1'd0, offset_entry.row, 6'd24};
      end
    endcase
  end

  assign offset_u = signed'({1'b0, col_scaled}) - signed'({2'b0, cfg_cx});
  assign offset_v = signed'({1'b0, row_scaled}) - signed'({2'b0, cfg_cy});

  always_ff @(posedge clk_stage[STAGE_OFFSET]) begin
    offset_u_digits <= booth_encode(ROW_BITS'(offset_u), 18);
    offset_v_digits <= booth_encode(ROW_BITS'(offset_v), 18);
  end

  // BACK-PROJECTION PRODUCTS
  rows_t                     project_rows [2];
  logic [PROJECT_BITS1-1:0]  project_stage1 [2];
  logic [PROJECT_BITS2-1:0]  project_stage2 [2];
  logic [PROJECT_BITS3-1:0]  project_stage3 [2];
  rows_t                     project_sum [2];

  always_comb begin
    project_rows[0] = booth_rows('0, 0, ROW_BITS'(cfg_inv_fx), 25, offset_u_digits, 9, 1'b0, PROJECT_WIDTH);
    project_rows[1] = booth_rows('0, 0, ROW_BITS'(cfg_inv_fy), 25, offset_v_digits, 9, 1'b0, PROJECT_WIDTH);
    project_rows[0][9][16] = offset_u_digits[8][2];
    project_rows[1][9][16] = offset_v_digits[8][2];
  end

  always_ff @(posedge clk_stage[STAGE_OFFSET + 1]) begin
    for (int p = 0; p < 2; p++) begin
      project_stage1[p] <= PROJECT_BITS1'(pack(compress_twice(project_rows[p], PROJECT_ROWS, PROJECT_WIDTH), PROJECT_SHAPE1));
    end
  end

  always_ff @(posedge clk_stage[STAGE_OFFSET + 2]) begin
    for (int p = 0; p < 2; p++) begin
      project_stage2[p] <= PROJECT_BITS2'(pack(compress_twice(unpack(packed_t'(project_stage1[p]), PROJECT_SHAPE1), rows_after(PROJECT_ROWS, 2), PROJECT_WIDTH), PROJECT_SHAPE2));
    end
  end

  always_ff @(posedge clk_stage[STAGE_OFFSET + 3]) begin
    for (int p = 0; p < 2; p++) begin
      project_stage3[p] <= PROJECT_BITS3'(pack(compress(unpack(packed_t'(project_stage2[p]), PROJECT_SHAPE2), rows_after(PROJECT_ROWS, 4), PROJECT_WIDTH), PROJECT_SHAPE3));
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      project_sum[p] = unpack(packed_t'(project_stage3[p]), PROJECT_SHAPE3);
    end
  end

  // RAY ANGLES
  function automatic logic signed [23:0] angle_clamp(input logic signed [29:0] shifted);
    if (shifted[29:23] == '0 || shifted[29:23] == '1) begin
      return shifted[23:0];
    end
    return shifted[29] ? 24'sh800000 : 24'sh7fffff;
  endfunction

  logic signed [40:0] project_u;
  logic signed [40:0] project_v;
  logic signed [23:0] angle_u_early;
  logic signed [36:0] project_v_high;     // product >> 4
  logic        [29:0] up_step;            // inv_fy << l, in units of 16
  logic signed [37:0] project_up_high;
  logic signed [23:0] angle_u;
  logic signed [23:0] angle_v;
  logic signed [23:0] angle_up;

  assign project_u = 41'(project_sum[0][0] + project_sum[0][1]);
  assign project_v = 41'(project_sum[1][0] + project_sum[1][1]);

  always_ff @(posedge clk_stage[STAGE_PROJECT]) begin
    angle_u_early <= angle_clamp(30'(project_u >>> 12));
    project_v_high <= project_v[40:4];
  end

  // The row above is one scaled row step back, so its product is a subtraction
  always_comb begin
    case (entry_at[STAGE_PROJECT].level)
      2'd0: up_step = {6'd0, cfg_inv_fy};
      2'd1: up_step = {5'd0, cfg_inv_fy, 1'd0};
      default: up_step = {4'd0, cfg_inv_fy, 2'd0};
    endcase
  end

  assign project_up_high = 38'(project_v_high) - signed'({8'd0, up_step});

  always_ff @(posedge clk_stage[STAGE_ANGLE]) begin
    angle_u <= angle_u_early;
    angle_v <= angle_clamp(30'(project_v_high >>> 8));
    angle_up <= angle_clamp(30'(project_up_high >>> 8));
  end

  // VERTEX PRODUCTS
  // X and Y of P, then X and Y of U
  digits_t                   depth_digits;
  digits_t                   up_depth_digits;
  rows_t                     vertex_rows [4];
  logic [VERTEX_BITS1-1:0]   vertex_stage1 [4];
  logic [VERTEX_BITS2-1:0]   vertex_stage2 [4];
  rows_t                     vertex_sum [4];
  logic signed [39:0]        vertex_product [4];

  always_ff @(posedge clk_stage[STAGE_ANGLE]) begin
    depth_digits <= booth_encode(ROW_BITS'(entry_at[STAGE_ANGLE-1].depth), 17);
    up_depth_digits <= booth_encode(ROW_BITS'(up_depth_at[STAGE_ANGLE-1]), 17);
  end

  always_comb begin
    vertex_rows[0] = booth_rows('0, 0, ROW_BITS'(angle_u), 24, depth_digits, 9, 1'b0, VERTEX_WIDTH);
    vertex_rows[1] = booth_rows('0, 0, ROW_BITS'(angle_v), 24, depth_digits, 9, 1'b0, VERTEX_WIDTH);
    vertex_rows[2] = booth_rows('0, 0, ROW_BITS'(angle_u), 24, up_depth_digits, 9, 1'b0, VERTEX_WIDTH);
    vertex_rows[3] = booth_rows('0, 0, ROW_BITS'(angle_up), 24, up_depth_digits, 9, 1'b0, VERTEX_WIDTH);
  end

  always_ff @(posedge clk_stage[STAGE_ANGLE + 1]) begin
    for (int p = 0; p < 4; p++) begin
      vertex_stage1[p] <= VERTEX_BITS1'(pack(compress_twice(vertex_rows[p], VERTEX_ROWS, VERTEX_WIDTH), VERTEX_SHAPE1));
    end
  end

  always_ff @(posedge clk_stage[STAGE_ANGLE + 2]) begin
    for (int p = 0; p < 4; p++) begin
      vertex_stage2[p] <= VERTEX_BITS2'(pack(compress_twice(unpack(packed_t'(vertex_stage1[p]), VERTEX_SHAPE1), rows_after(VERTEX_ROWS, 2), VERTEX_WIDTH), VERTEX_SHAPE2));
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      vertex_sum[p] = unpack(packed_t'(vertex_stage2[p]), VERTEX_SHAPE2);
      vertex_product[p] = 40'(vertex_sum[p][0] + vertex_sum[p][1]);
    end
  end

  // VERTEX COORDINATES
  function automatic logic signed [17:0] coordinate_clamp(input logic signed [23:0] shifted);
    if (shifted[23:17] == '0 || shifted[23:17] == '1) begin
      return shifted[17:0];
    end
    return shifted[23] ? 18'sh20000 : 18'sh1ffff;
  endfunction

  coordinate_t [STAGE_VERTEX:STAGE_PAIR-1] vertex_x;
  coordinate_t [STAGE_VERTEX:STAGE_PAIR-1] vertex_y;
  logic signed [17:0] vertex_x_at [STAGE_VERTEX:STAGE_PAIR-1];
  logic signed [17:0] vertex_y_at [STAGE_VERTEX:STAGE_PAIR-1];
  logic signed [17:0] up_x;
  logic signed [17:0] up_y;

  always_ff @(posedge clk_stage[STAGE_VERTEX]) begin
    vertex_x[STAGE_VERTEX] <= coordinate_clamp(vertex_product[0][39:16]);
    vertex_y[STAGE_VERTEX] <= coordinate_clamp(vertex_product[1][39:16]);
    up_x <= coordinate_clamp(vertex_product[2][39:16]);
    up_y <= coordinate_clamp(vertex_product[3][39:16]);
  end

  for (genvar k = STAGE_VERTEX + 1; k < STAGE_PAIR; k++) begin : g_vertex
    always_ff @(posedge clk_stage[k]) begin
      vertex_x[k] <= ~vertex_x[k-1];
      vertex_y[k] <= ~vertex_y[k-1];
    end
  end

  always_comb begin
    for (int k = STAGE_VERTEX; k < STAGE_PAIR; k++) begin
      vertex_x_at[k] = ((k - STAGE_VERTEX) % 2 == 1) ? ~vertex_x[k] : vertex_x[k];
      vertex_y_at[k] = ((k - STAGE_VERTEX) % 2 == 1) ? ~vertex_y[k] : vertex_y[k];
    end
  end

  // HELD LEFT VERTEX PER LEVEL
  // The previous entry of the same level is the left neighbour. Two entries
  // of one level can be one cycle apart, so the held vertex is written in the
  // cycle that the entry reads it and the next entry sees the new value.
  localparam int LEFT_FLOPS = 18 + 18 + 16;

  entry_t             here;
  logic [1:0]         side;
  coordinate_t [0:2]        left_x;
  coordinate_t [0:2]        left_y;
  logic        [0:2][15:0]  left_z;
  logic        [2:0]  left_valid;
  logic        [2:0]  left_load;
  logic        [2:0]  clk_left;

  assign here = entry_at[STAGE_VERTEX];
  assign side = (here.level == 2'd3) ? 2'd2 : here.level;

  // Each level holds its own vertex, so each has its own gate
  for (genvar s = 0; s < 3; s++) begin : g_left
    assign left_load[s] = stage_valid[STAGE_VERTEX] && side == 2'(s);

    dnp_clock_gate #(
      .DRIVE (gate_drive(LEFT_FLOPS))
    ) u_cg_left (
      .clk         (clk),
      .enable      (left_load[s] | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_left[s])
    );

    always_ff @(posedge clk_left[s]) begin
      left_x[s] <= vertex_x[STAGE_VERTEX];
      left_y[s] <= vertex_y[STAGE_VERTEX];
      left_z[s] <= here.depth;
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
  digits_t            edge_b_digits [3];     // b = P - U, multiplier of the cross product
  logic               normal_ok;
  logic               normal_pipe [STAGE_EDGES:STAGE_NORMAL];

  assign normal_ok = here.col != 10'd0 && here.row != 10'd0 && here.depth != 16'd0 && up_depth_at[STAGE_VERTEX] != 16'd0 && left_valid[side];

  always_ff @(posedge clk_stage[STAGE_EDGES]) begin
    edge_a[0] <= difference_clamp(19'(vertex_x[STAGE_VERTEX]) - 19'(left_x[side]));
    edge_a[1] <= difference_clamp(19'(vertex_y[STAGE_VERTEX]) - 19'(left_y[side]));
    edge_a[2] <= difference_clamp(signed'({3'd0, here.depth}) - signed'({3'd0, left_z[side]}));
    edge_b_digits[0] <= booth_encode(ROW_BITS'(difference_clamp(19'(vertex_x[STAGE_VERTEX]) - 19'(up_x))), 16);
    edge_b_digits[1] <= booth_encode(ROW_BITS'(difference_clamp(19'(vertex_y[STAGE_VERTEX]) - 19'(up_y))), 16);
    edge_b_digits[2] <= booth_encode(ROW_BITS'(difference_clamp(signed'({3'd0, here.depth}) - signed'({3'd0, up_depth_at[STAGE_VERTEX]}))), 16);
  end

  // CROSS PRODUCT
  // Each component is one tree of two products, the second with its Booth
  // digits negated. The last negate bits of both share the extra row.
  rows_t                    cross_rows [3];
  logic [CROSS_BITS1-1:0]   cross_stage1 [3];
  logic [CROSS_BITS2-1:0]   cross_stage2 [3];
  logic [CROSS_BITS3-1:0]   cross_stage3 [3];
  rows_t                    cross_sum [3];
  logic signed [31:0]       normal_n [3];

  always_comb begin
    logic last_plus;
    logic last_minus;
    for (int c = 0; c < 3; c++) begin
      cross_rows[c] = booth_rows('0, 0, ROW_BITS'(edge_a[(c+1)%3]), 16, edge_b_digits[(c+2)%3], 8, 1'b0, CROSS_WIDTH);
      cross_rows[c] = booth_rows(cross_rows[c], 8, ROW_BITS'(edge_a[(c+2)%3]), 16, edge_b_digits[(c+1)%3], 8, 1'b1, CROSS_WIDTH);
      last_plus = edge_b_digits[(c+2)%3][7][2];
      last_minus = ~edge_b_digits[(c+1)%3][7][2];
      cross_rows[c][16][14] = last_plus ^ last_minus;
      cross_rows[c][16][15] = last_plus & last_minus;
    end
  end

  always_ff @(posedge clk_stage[STAGE_EDGES + 1]) begin
    for (int c = 0; c < 3; c++) begin
      cross_stage1[c] <= CROSS_BITS1'(pack(compress_twice(cross_rows[c], CROSS_ROWS, CROSS_WIDTH), CROSS_SHAPE1));
    end
  end

  always_ff @(posedge clk_stage[STAGE_EDGES + 2]) begin
    for (int c = 0; c < 3; c++) begin
      cross_stage2[c] <= CROSS_BITS2'(pack(compress_twice(unpack(packed_t'(cross_stage1[c]), CROSS_SHAPE1), rows_after(CROSS_ROWS, 2), CROSS_WIDTH), CROSS_SHAPE2));
    end
  end

  always_ff @(posedge clk_stage[STAGE_EDGES + 3]) begin
    for (int c = 0; c < 3; c++) begin
      cross_stage3[c] <= CROSS_BITS3'(pack(compress_twice(unpack(packed_t'(cross_stage2[c]), CROSS_SHAPE2), rows_after(CROSS_ROWS, 4), CROSS_WIDTH), CROSS_SHAPE3));
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cross_sum[c] = unpack(packed_t'(cross_stage3[c]), CROSS_SHAPE3);
    end
  end

  always_ff @(posedge clk_stage[STAGE_NORMAL]) begin
    for (int c = 0; c < 3; c++) begin
      normal_n[c] <= 32'(cross_sum[c][0] + cross_sum[c][1]);
    end
  end

  // LARGEST COMPONENT
  // |n| < 2^31, so the magnitudes fit 31 bits
  logic        [30:0] magnitude_or;
  logic        [30:0] largest;
  logic signed [31:0] normal_held [3];

  always_comb begin
    magnitude_or = '0;
    for (int c = 0; c < 3; c++) begin
      magnitude_or = magnitude_or | 31'(normal_n[c][31] ? -normal_n[c] : normal_n[c]);
    end
  end

  always_ff @(posedge clk_stage[STAGE_LARGEST]) begin
    largest <= magnitude_or;
    for (int c = 0; c < 3; c++) begin
      normal_held[c] <= ~normal_n[c];     // stored complemented
    end
  end

  // REDUCED VECTOR
  logic        [4:0]  top_bit;
  logic        [4:0]  reduce_shift [3];    // one copy per component for fan-out
  logic signed [31:0] normal_shift_held [3];
  component_t [STAGE_REDUCED:STAGE_RESULT-1][0:2] reduced;
  logic signed [15:0] reduced_at [STAGE_REDUCED:STAGE_RESULT-1][3];
  digits_t            reduced_digits [3];

  always_comb begin
    top_bit = '0;
    for (int b = 1; b < 31; b++) begin
      if (largest[b]) top_bit = 5'(b);
    end
  end

  always_ff @(posedge clk_stage[STAGE_SHIFT]) begin
    for (int c = 0; c < 3; c++) begin
      reduce_shift[c] <= (top_bit > 5'd14) ? top_bit - 5'd14 : 5'd0;
    end
    for (int c = 0; c < 3; c++) begin
      normal_shift_held[c] <= ~normal_held[c];
    end
  end

  always_ff @(posedge clk_stage[STAGE_REDUCED]) begin
    for (int c = 0; c < 3; c++) begin
      reduced[STAGE_REDUCED][c] <= 16'(normal_shift_held[c] >>> reduce_shift[c]);
    end
  end

  for (genvar k = STAGE_REDUCED + 1; k < STAGE_RESULT; k++) begin : g_reduced
    always_ff @(posedge clk_stage[k]) begin
      for (int c = 0; c < 3; c++) begin
        reduced[k][c] <= ~reduced[k-1][c];
      end
    end
  end

  always_comb begin
    for (int k = STAGE_REDUCED; k < STAGE_RESULT; k++) begin
      for (int c = 0; c < 3; c++) begin
        reduced_at[k][c] = ((k - STAGE_REDUCED) % 2 == 1) ? ~reduced[k][c] : reduced[k][c];
      end
    end
  end

  always_ff @(posedge clk_stage[STAGE_RESULT]) begin
    for (int c = 0; c < 3; c++) begin
      reduced_digits[c] <= booth_encode(ROW_BITS'(reduced_at[STAGE_RESULT-1][c]), 16);
    end
  end

  // SQUARED LENGTH
  // A negative component is squared through its complement,
  // r^2 = m^2 + 2m + 1 with m = ~r, and m^2 folds into eight rows.
  rows_t                     square_rows;
  logic [SQUARE_BITS1-1:0]   square_stage1;
  logic [SQUARE_BITS2-1:0]   square_stage2;
  logic [SQUARE_BITS3-1:0]   square_stage3;
  logic [SQUARE_BITS4-1:0]   square_stage4;
  rows_t                     square_sum;

  always_comb begin
    logic [14:0] magnitude;
    logic        negative;
    square_rows = '0;
    for (int c = 0; c < 3; c++) begin
      negative = reduced[STAGE_REDUCED][c][15];
      magnitude = reduced[STAGE_REDUCED][c][14:0] ^ {15{negative}};
      for (int i = 0; i < 14; i++) begin
        for (int j = i + 1; j < 15; j++) begin
          square_rows[9*c + i%7][i+j+1] = magnitude[i] & magnitude[j];
        end
      end
      for (int i = 0; i < 15; i++) begin
        square_rows[9*c + 7][2*i] = magnitude[i];
      end
      square_rows[9*c + 8][15:0] = {magnitude, 1'b1} & {16{negative}};
    end
  end

  always_ff @(posedge clk_stage[STAGE_REDUCED + 1]) begin
    square_stage1 <= SQUARE_BITS1'(pack(compress_twice(square_rows, SQUARE_ROWS, SQUARE_WIDTH), SQUARE_SHAPE1));
  end

  always_ff @(posedge clk_stage[STAGE_REDUCED + 2]) begin
    square_stage2 <= SQUARE_BITS2'(pack(compress_twice(unpack(packed_t'(square_stage1), SQUARE_SHAPE1), rows_after(SQUARE_ROWS, 2), SQUARE_WIDTH), SQUARE_SHAPE2));
  end

  always_ff @(posedge clk_stage[STAGE_REDUCED + 3]) begin
    square_stage3 <= SQUARE_BITS3'(pack(compress_twice(unpack(packed_t'(square_stage2), SQUARE_SHAPE2), rows_after(SQUARE_ROWS, 4), SQUARE_WIDTH), SQUARE_SHAPE3));
  end

  always_ff @(posedge clk_stage[STAGE_REDUCED + 4]) begin
    square_stage4 <= SQUARE_BITS4'(pack(compress(unpack(packed_t'(square_stage3), SQUARE_SHAPE3), rows_after(SQUARE_ROWS, 6), SQUARE_WIDTH), SQUARE_SHAPE4));
  end

  assign square_sum = unpack(packed_t'(square_stage4), SQUARE_SHAPE4);

  // RSQRT REQUEST
  logic        normal_live [STAGE_LARGEST:STAGE_PAIR-1];
  logic        request_valid;
  logic [31:0] request_x;

  always_ff @(posedge clk) begin
    normal_pipe[STAGE_EDGES] <= normal_ok;
    for (int k = STAGE_EDGES + 1; k < STAGE_LARGEST; k++) begin
      normal_pipe[k] <= normal_pipe[k-1];
    end
    normal_live[STAGE_LARGEST] <= normal_pipe[STAGE_NORMAL] && (normal_n[0] != 0 || normal_n[1] != 0 || normal_n[2] != 0);
    for (int k = STAGE_LARGEST + 1; k < STAGE_PAIR; k++) begin
      normal_live[k] <= normal_live[k-1];
    end
  end

  assign request_valid = stage_valid[STAGE_REQUEST-1] & normal_live[STAGE_REQUEST-1];

  always_ff @(posedge clk_stage[STAGE_REQUEST]) begin
    request_x <= 32'(square_sum[0] + square_sum[1]);
  end

  assign nrq_x = {32'd0, request_x};

  always_ff @(posedge clk) begin
    if (rst) begin
      nrq_valid <= 1'b0;
    end else begin
      nrq_valid <= request_valid;
    end
  end

  // SCALING PRODUCTS
  // clamp((r << (15 - k)) * y >> 17) equals (r * y) >> (k + 2) for k <= 15,
  // and |r * y| >> (k + 2) never leaves 16 signed bits, so there is no clamp.
  rows_t                    scale_rows [3];
  logic [SCALE_BITS1-1:0]   scale_stage1 [3];
  logic [SCALE_BITS2-1:0]   scale_stage2 [3];
  rows_t                    scale_sum [3];
  logic signed [29:0]       scale_product [3];    // product >> 2
  logic [STAGE_RESULT+1:STAGE_PAIR-1][3:0] scale_k;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scale_rows[c] = booth_rows('0, 0, ROW_BITS'(res_y), 17, reduced_digits[c], 8, 1'b0, SCALE_WIDTH);
      scale_rows[c][8][14] = reduced_digits[c][7][2];
    end
  end

  // res_y and res_e belong to the item at STAGE_RESULT, a fixed latency after its request
  always_ff @(posedge clk_stage[STAGE_RESULT + 1]) begin
    for (int c = 0; c < 3; c++) begin
      scale_stage1[c] <= SCALE_BITS1'(pack(compress_twice(scale_rows[c], SCALE_ROWS, SCALE_WIDTH), SCALE_SHAPE1));
    end
    scale_k[STAGE_RESULT+1] <= res_e[4:1];
  end

  always_ff @(posedge clk_stage[STAGE_RESULT + 2]) begin
    for (int c = 0; c < 3; c++) begin
      scale_stage2[c] <= SCALE_BITS2'(pack(compress_twice(unpack(packed_t'(scale_stage1[c]), SCALE_SHAPE1), rows_after(SCALE_ROWS, 2), SCALE_WIDTH), SCALE_SHAPE2));
    end
  end

  for (genvar k = STAGE_RESULT + 2; k < STAGE_PAIR; k++) begin : g_scale_k
    always_ff @(posedge clk_stage[k]) begin
      scale_k[k] <= scale_k[k-1];
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scale_sum[c] = unpack(packed_t'(scale_stage2[c]), SCALE_SHAPE2);
    end
  end

  always_ff @(posedge clk_stage[STAGE_RESULT + 3]) begin
    for (int c = 0; c < 3; c++) begin
      scale_product[c] <= 30'((scale_sum[c][0] + scale_sum[c][1]) >> 2);
    end
  end

  // OUTPUT WORD
  entry_t        last;
  logic          vertex_ok;
  logic          normal_out;
  logic [121:0]  word;
  logic [121:0]  word_q;

  assign last = entry_at[STAGE_PAIR-1];
  assign vertex_ok = stage_valid[STAGE_PAIR-1] && last.depth != 16'd0;
  assign normal_out = stage_valid[STAGE_PAIR-1] && normal_live[STAGE_PAIR-1];

  always_comb begin
    word = '0;
    if (vertex_ok) begin
      word[17:0] = vertex_x_at[STAGE_PAIR-1];
      word[35:18] = vertex_y_at[STAGE_PAIR-1];
      word[51:36] = last.depth;
      word[120] = 1'b1;
    end
    if (normal_out) begin
      for (int c = 0; c < 3; c++) begin
        word[52 + 16*c +: 16] = 16'(scale_product[c] >>> scale_k[STAGE_PAIR-1]);
      end
      word[121] = 1'b1;
    end
    if (stage_valid[STAGE_PAIR-1]) begin
      word[109:100] = last.col;
      word[119:110] = last.row;
    end
  end

  // pair_data keeps the last word between pairs, and the tile writer reads it only with pair_valid
  always_ff @(posedge clk_stage[STAGE_PAIR]) begin
    word_q <= word;
    pair_level <= stage_valid[STAGE_PAIR-1] ? last.level : 2'd0;
  end

  assign pair_data = {6'd0, word_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= stage_valid[STAGE_PAIR-1];
    end
  end

  assign idle = ~|stage_valid & ~pair_valid;

endmodule
