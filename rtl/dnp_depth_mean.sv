// Mean of the nonzero depths among four pixels, six cycles from input to result.
module dnp_depth_mean
  import dnp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_depth0,
  input  logic [15:0] in_depth1,
  input  logic [15:0] in_depth2,
  input  logic [15:0] in_depth3,
  input  logic [9:0]  in_col,
  input  logic [9:0]  in_row,
  output logic        out_valid,
  output logic [15:0] out_depth,
  output logic [9:0]  out_col,
  output logic [9:0]  out_row,
  output logic        busy
);

  // Division by three is a multiply by 174763 = (2^19 + 1) / 3 and a shift by
  // 19, which is exact for every sum below 2^19. The multiply is built from
  // shifted adds (5, 85, 21845, then 2 * 21845 + 1 + 2^17) with one carry-propagate
  // adder per stage.

  logic [5:0]  valid_q;

  // STAGE 1: PAIR SUMS AND COUNT
  logic [16:0] sum_low_q;
  logic [16:0] sum_high_q;
  logic [2:0]  count_q1;
  logic [19:0] position_q1;       // {row, col} alongside the data

  // STAGE 2: SUM
  logic [17:0] sum_q2;
  logic [2:0]  count_q2;
  logic [19:0] position_q2;

  // STAGE 3: TIMES 5
  logic [20:0] times5_q3;
  logic [17:0] sum_q3;
  logic [2:0]  count_q3;
  logic [19:0] position_q3;

  // STAGE 4: TIMES 85
  logic [24:0] times85_q4;
  logic [17:0] sum_q4;
  logic [2:0]  count_q4;
  logic [19:0] position_q4;

  // STAGE 5: TIMES 21845
  logic [32:0] times21845_q5;
  logic [17:0] sum_q5;
  logic [2:0]  count_q5;
  logic [19:0] position_q5;

  // STAGE 6: QUOTIENT
  logic [15:0] depth_q6;
  logic [19:0] position_q6;

  // STAGE CLOCKS
  localparam int STAGE1_FLOPS = 17 + 17 + 3 + 20;
  localparam int STAGE2_FLOPS = 18 + 3 + 20;
  localparam int STAGE3_FLOPS = 21 + 18 + 3 + 20;
  localparam int STAGE4_FLOPS = 25 + 18 + 3 + 20;
  localparam int STAGE5_FLOPS = 33 + 18 + 3 + 20;
  localparam int STAGE6_FLOPS = 16 + 20;

  logic clk_stage1;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;
  logic clk_stage5;
  logic clk_stage6;

  dnp_clock_gate #(.DRIVE(gate_drive(STAGE1_FLOPS))) u_cg_stage1 (
    .clk         (clk),
    .enable      (in_valid | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_stage1)
  );

  dnp_clock_gate #(.DRIVE(gate_drive(STAGE2_FLOPS))) u_cg_stage2 (
    .clk         (clk),
    .enable      (valid_q[0] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_stage2)
  );

  dnp_clock_gate #(.DRIVE(gate_drive(STAGE3_FLOPS))) u_cg_stage3 (
    .clk         (clk),
    .enable      (valid_q[1] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_stage3)
  );

  dnp_clock_gate #(.DRIVE(gate_drive(STAGE4_FLOPS))) u_cg_stage4 (
    .clk         (clk),
    .enable      (valid_q[2] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_stage4)
  );

  dnp_clock_gate #(.DRIVE(gate_drive(STAGE5_FLOPS))) u_cg_stage5 (
    .clk         (clk),
    .enable      (valid_q[3] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_stage5)
  );

  dnp_clock_gate #(.DRIVE(gate_drive(STAGE6_FLOPS))) u_cg_stage6 (
    .clk         (clk),
    .enable      (valid_q[4] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_stage6)
  );

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], in_valid};
    end
  end

  // STAGE 1
  logic [2:0] count_in;

  always_comb begin
    count_in = 3'(in_depth0 != 16'd0) + 3'(in_depth1 != 16'd0)
             + 3'(in_depth2 != 16'd0) + 3'(in_depth3 != 16'd0);
  end

  always_ff @(posedge clk_stage1) begin
    sum_low_q     <= 17'(in_depth0) + 17'(in_depth1);
    sum_high_q    <= 17'(in_depth2) + 17'(in_depth3);
    count_q1      <= count_in;
    position_q1   <= {in_row, in_col};
  end

  // STAGE 2
  always_ff @(posedge clk_stage2) begin
    sum_q2        <= 18'(sum_low_q) + 18'(sum_high_q);
    count_q2      <= count_q1;
    position_q2   <= position_q1;
  end

  // STAGE 3
  always_ff @(posedge clk_stage3) begin
    times5_q3     <= 21'(sum_q2) + (21'(sum_q2) << 2);
    sum_q3        <= sum_q2;
    count_q3      <= count_q2;
    position_q3   <= position_q2;
  end

  // STAGE 4
  always_ff @(posedge clk_stage4) begin
    times85_q4    <= 25'(times5_q3) + (25'(times5_q3) << 4);
    sum_q4        <= sum_q3;
    count_q4      <= count_q3;
    position_q4   <= position_q3;
  end

  // STAGE 5
  always_ff @(posedge clk_stage5) begin
    times21845_q5 <= 33'(times85_q4) + (33'(times85_q4) << 8);
    sum_q5        <= sum_q4;
    count_q5      <= count_q4;
    position_q5   <= position_q4;
  end

  // STAGE 6
  logic [36:0] scaled;
  logic [15:0] third;

  always_comb begin
    scaled = (37'(times21845_q5) << 1) + 37'(sum_q5) + (37'(sum_q5) << 17);
    third  = scaled[34:19];
  end

  always_ff @(posedge clk_stage6) begin
    case (count_q5)
      3'd1:    depth_q6 <= sum_q5[15:0];
      3'd2:    depth_q6 <= sum_q5[16:1];
      3'd3:    depth_q6 <= third;
      3'd4:    depth_q6 <= sum_q5[17:2];
      default: depth_q6 <= 16'd0;
    endcase
    position_q6 <= position_q5;
  end

  // OUTPUTS
  assign out_valid = valid_q[5];
  assign out_depth = depth_q6;
  assign out_col   = position_q6[9:0];
  assign out_row   = position_q6[19:10];
  assign busy      = |valid_q;

endmodule
