// Mean of the nonzero depths among four pixels, six cycles from input to result.
module dnp_depth_mean (
  input  logic        clk,
  input  logic        rst,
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
  logic [19:0] position_q [6];    // {row, col} alongside the data

  // STAGE 1: PAIR SUMS AND COUNT
  logic [16:0] sum_low_q;
  logic [16:0] sum_high_q;
  logic [2:0]  count_q1;

  // STAGE 2: SUM
  logic [17:0] sum_q2;
  logic [2:0]  count_q2;

  // STAGE 3: TIMES 5
  logic [20:0] times5_q3;
  logic [17:0] sum_q3;
  logic [2:0]  count_q3;

  // STAGE 4: TIMES 85
  logic [24:0] times85_q4;
  logic [17:0] sum_q4;
  logic [2:0]  count_q4;

  // STAGE 5: TIMES 21845
  logic [32:0] times21845_q5;
  logic [17:0] sum_q5;
  logic [2:0]  count_q5;

  // STAGE 6: QUOTIENT
  logic [15:0] depth_q6;

  // VALID AND POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    position_q[0] <= {in_row, in_col};
    for (int i = 1; i < 6; i++) begin
      position_q[i] <= position_q[i-1];
    end
  end

  // STAGE 1
  logic [2:0] count_in;

  always_comb begin
    count_in = 3'(in_depth0 != 16'd0) + 3'(in_depth1 != 16'd0)
             + 3'(in_depth2 != 16'd0) + 3'(in_depth3 != 16'd0);
  end

  always_ff @(posedge clk) begin
    sum_low_q  <= 17'(in_depth0) + 17'(in_depth1);
    sum_high_q <= 17'(in_depth2) + 17'(in_depth3);
    count_q1   <= count_in;
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    sum_q2   <= 18'(sum_low_q) + 18'(sum_high_q);
    count_q2 <= count_q1;
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    times5_q3 <= 21'(sum_q2) + (21'(sum_q2) << 2);
    sum_q3    <= sum_q2;
    count_q3  <= count_q2;
  end

  // STAGE 4
  always_ff @(posedge clk) begin
    times85_q4 <= 25'(times5_q3) + (25'(times5_q3) << 4);
    sum_q4     <= sum_q3;
    count_q4   <= count_q3;
  end

  // STAGE 5
  always_ff @(posedge clk) begin
    times21845_q5 <= 33'(times85_q4) + (33'(times85_q4) << 8);
    sum_q5        <= sum_q4;
    count_q5      <= count_q4;
  end

  // STAGE 6
  logic [36:0] scaled;
  logic [15:0] third;

  always_comb begin
    scaled = (37'(times21845_q5) << 1) + 37'(sum_q5) + (37'(sum_q5) << 17);
    third  = scaled[34:19];
  end

  always_ff @(posedge clk) begin
    case (count_q5)
      3'd1:    depth_q6 <= sum_q5[15:0];
      3'd2:    depth_q6 <= sum_q5[16:1];
      3'd3:    depth_q6 <= third;
      3'd4:    depth_q6 <= sum_q5[17:2];
      default: depth_q6 <= 16'd0;
    endcase
  end

  // OUTPUTS
  assign out_valid = valid_q[5];
  assign out_depth = depth_q6;
  assign out_col   = position_q[5][9:0];
  assign out_row   = position_q[5][19:10];
  assign busy      = |valid_q;

endmodule
