// Shared reciprocal and reciprocal square root, seeded from a table and refined by one Newton step.
module dnp_recip_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        frq_valid,
  input  logic [20:0] frq_x,
  input  logic        nrq_valid,
  input  logic [63:0] nrq_x,
  input  logic        seed_we,
  input  logic [7:0]  seed_addr,
  input  logic [31:0] seed_wdata,
  output logic [15:0] res_y,
  output logic [5:0]  res_e,
  output logic        idle
);

  localparam int MAX_ROWS = 18;

  typedef logic [MAX_ROWS-1:0][31:0] rows_t;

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

  logic [9:1] stage_valid;      // request k edges old

  // NORMALIZE, COARSE STEPS
  // Each requester is shifted by whole 16-bit groups on its own and the
  // valid bits choose at the end, to keep them off the zero detection.
  logic        request_valid;
  logic [3:1]  group_zero;
  logic        rsqrt_zeros_32;
  logic        rsqrt_zeros_16;
  logic [31:1] rsqrt_window;
  logic [20:0] recip_x;
  logic        recip_zeros_16;
  logic [31:1] recip_window;
  logic [31:1] s1_window;     // bit 0 never reaches the mantissa
  logic [1:0]  s1_zeros;
  logic        s1_rsqrt;

  assign request_valid = frq_valid | nrq_valid;

  always_comb begin
    for (int g = 1; g < 4; g++) begin
      group_zero[g] = ~|nrq_x[16*g +: 16];
    end
  end

  assign rsqrt_zeros_32 = group_zero[3] & group_zero[2];
  assign rsqrt_zeros_16 = rsqrt_zeros_32 ? group_zero[1] : group_zero[3];

  always_comb begin
    case ({rsqrt_zeros_32, rsqrt_zeros_16})
      2'b00: rsqrt_window = nrq_x[63:33];
      2'b01: rsqrt_window = nrq_x[47:17];
      2'b10: rsqrt_window = nrq_x[31:1];
      default: rsqrt_window = {nrq_x[15:0], 15'd0};
    endcase
  end

  assign recip_x = frq_x & {21{frq_valid}};
  assign recip_zeros_16 = ~|recip_x[20:16];
  assign recip_window = recip_zeros_16 ? {recip_x[15:0], 15'd0} : {11'd0, recip_x[20:1]};

  always_ff @(posedge clk) begin
    s1_window <= ({31{nrq_valid}} & rsqrt_window) | ({31{frq_valid}} & recip_window);
    s1_zeros <= nrq_valid ? {rsqrt_zeros_32, rsqrt_zeros_16} : {1'b1, recip_zeros_16};
    s1_rsqrt <= nrq_valid;
  end

  // NORMALIZE, FINE STEPS AND SEED ADDRESS
  logic [31:9] shifted_8;
  logic [31:13] shifted_4;
  logic [31:15] shifted_2;
  logic [31:16] shifted_1;
  logic [5:0]  leading_zeros;
  logic [15:0] mantissa;
  logic [5:0]  exponent;
  logic [7:0]  seed_index;
  logic [15:0] s2_mantissa;
  logic [5:0]  s2_exponent;
  logic [7:0]  s2_seed_index;
  logic        s2_rsqrt;

  assign leading_zeros[5:4] = s1_zeros;
  assign leading_zeros[3] = ~|s1_window[31:24];
  assign shifted_8 = leading_zeros[3] ? s1_window[23:1] : s1_window[31:9];
  assign leading_zeros[2] = ~|shifted_8[31:28];
  assign shifted_4 = leading_zeros[2] ? shifted_8[27:9] : shifted_8[31:13];
  assign leading_zeros[1] = ~|shifted_4[31:30];
  assign shifted_2 = leading_zeros[1] ? shifted_4[29:13] : shifted_4[31:15];
  assign leading_zeros[0] = ~shifted_2[31];
  assign shifted_1 = leading_zeros[0] ? shifted_2[30:15] : shifted_2[31:16];

  assign mantissa = shifted_1[31:16];
  assign exponent = ~leading_zeros;
  assign seed_index = s1_rsqrt ? {1'b1, exponent[0], mantissa[14:9]} : {1'b0, mantissa[14:8]};

  always_ff @(posedge clk) begin
    s2_mantissa <= mantissa;
    s2_exponent <= exponent;
    s2_seed_index <= seed_index;
    s2_rsqrt <= s1_rsqrt;
  end

  // SEED TABLE
  // Configuration writes take the port only while the unit is idle, so a
  // write never displaces a read.
  logic        seed_ce;
  logic [7:0]  seed_port_addr;
  logic [31:0] seed_entry;
  logic [15:0] s3_mantissa;
  logic [5:0]  s3_exponent;
  logic        s3_rsqrt;
  logic [15:0] s4_mantissa;
  logic [5:0]  s4_exponent;
  logic        s4_rsqrt;

  assign seed_ce = seed_we | stage_valid[2];
  assign seed_port_addr = seed_we ? seed_addr : s2_seed_index;

  dnp_sram_256x32 #(
    .GATED_OUTPUT (1'b0)
  ) u_seed (
    .clk   (clk),
    .scan_en (1'b0),
    .ce    (seed_ce),
    .we    (seed_we),
    .addr  (seed_port_addr),
    .wdata (seed_wdata),
    .rdata (seed_entry)
  );

  always_ff @(posedge clk) begin
    s3_mantissa <= s2_mantissa;
    s3_exponent <= s2_exponent;
    s3_rsqrt <= s2_rsqrt;
    s4_mantissa <= s3_mantissa;
    s4_exponent <= s3_exponent;
    s4_rsqrt <= s3_rsqrt;
  end

  // NEWTON PRODUCT, PARTIAL PRODUCTS
  logic [15:0] seed_y0;
  logic [15:0] seed_p;
  rows_t       partial_rows;
  rows_t       s5_rows;
  logic [15:0] s5_y0;
  logic        s5_rsqrt;
  logic [5:0]  s5_exponent;
  logic        s5_long_shift;

  assign seed_y0 = seed_entry[15:0];
  assign seed_p = seed_entry[31:16];

  always_comb begin
    partial_rows = '0;
    for (int i = 0; i < 16; i++) begin
      partial_rows[i] = {16'd0, seed_p & {16{s4_mantissa[i]}}} << i;
    end
  end

  always_ff @(posedge clk) begin
    s5_rows <= compress(compress(partial_rows, 16), 11);
    s5_y0 <= seed_y0;
    s5_rsqrt <= s4_rsqrt;
    s5_exponent <= s4_exponent;
    s5_long_shift <= s4_rsqrt & s4_exponent[0];
  end

  // NEWTON PRODUCT, CARRY-SAVE TREE
  // 2*y0 for the reciprocal, 1.5*y0 for the rsqrt
  logic [16:0] newton_base;
  rows_t       s6_rows;
  logic [16:0] s6_base;
  logic [5:0]  s6_exponent;
  logic        s6_long_shift;
  logic [1:0][31:0] s7_rows;
  logic [16:0] s7_base;
  logic [5:0]  s7_exponent;
  logic        s7_long_shift;

  assign newton_base = s5_rsqrt ? {1'b0, s5_y0} + {2'b0, s5_y0[15:1]} : {s5_y0, 1'b0};

  always_ff @(posedge clk) begin
    s6_rows <= compress(compress(s5_rows, 8), 6);
    s6_base <= newton_base;
    s6_exponent <= s5_exponent;
    s6_long_shift <= s5_long_shift;
    s7_rows <= compress(compress(s6_rows, 4), 3)[1:0];
    s7_base <= s6_base;
    s7_exponent <= s6_exponent;
    s7_long_shift <= s6_long_shift;
  end

  // NEWTON PRODUCT, FINAL ADDER
  logic [17:0] product;
  logic [17:0] s8_product;
  logic [16:0] s8_base;
  logic [5:0]  s8_exponent;
  logic        s8_long_shift;

  assign product = 18'((s7_rows[0] + s7_rows[1]) >> 14);

  always_ff @(posedge clk) begin
    s8_product <= product;
    s8_base <= s7_base;
    s8_exponent <= s7_exponent;
    s8_long_shift <= s7_long_shift;
  end

  // SUBTRACT AND CLAMP
  logic [17:0] correction;
  logic [18:0] difference;
  logic [15:0] clamped;

  assign correction = s8_long_shift ? s8_product : {1'b0, s8_product[17:1]};
  assign difference = {2'b0, s8_base} - {1'b0, correction};
  assign clamped = difference[18] ? 16'd0 : (difference[17:16] != 2'd0 ? 16'hffff : difference[15:0]);

  always_ff @(posedge clk) begin
    res_y <= clamped;
    res_e <= s8_exponent;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], request_valid};
    end
  end

  assign idle = ~|stage_valid;

  // REQUEST RULES
  assert property (@(posedge clk) disable iff (rst) !(frq_valid && nrq_valid));
  assert property (@(posedge clk) disable iff (rst) !(seed_we && request_valid));
  assert property (@(posedge clk) disable iff (rst) !(seed_we && stage_valid[2]));

endmodule
