// Configuration registers written by the packet decoder.
module dnp_config (
  input  logic         clk,
  input  logic         rst,

  input  logic         write,
  input  logic [3:0]   target,
  input  logic [7:0]   word,
  input  logic [63:0]  wdata,

  output logic         format_valid,
  output logic [10:0]  cfg_width,
  output logic [10:0]  cfg_height,
  output logic [23:0]  cfg_inv_fx,
  output logic [23:0]  cfg_inv_fy,
  output logic [15:0]  cfg_cx,
  output logic [15:0]  cfg_cy,
  output logic [47:0]  cfg_ws,
  output logic [3:0]   cfg_range_shift,
  output logic [255:0] cfg_rk
);

  localparam logic [3:0] TARGET_INTRINSICS = 4'd1;
  localparam logic [3:0] TARGET_FORMAT = 4'd2;
  localparam logic [3:0] TARGET_WEIGHTS = 4'd3;
  localparam logic [3:0] TARGET_RANGE = 4'd4;

  // FORMAT CHECK
  logic [15:0] width;
  logic [15:0] height;
  logic        width_legal;
  logic        height_legal;

  assign width = wdata[15:0];
  assign height = wdata[31:16];
  assign width_legal = (width[3:0] == 4'd0) && (width >= 16'd64) && (width <= 16'd1024);
  assign height_legal = (height[1:0] == 2'd0) && (height >= 16'd8) && (height <= 16'd1024);

  // REGISTERS
  // A legal width is a multiple of 16 and a legal height a multiple of 4, so
  // their low bits are not stored.
  logic [10:4] width_q;
  logic [10:2] height_q;

  assign cfg_width = {width_q, 4'd0};
  assign cfg_height = {height_q, 2'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      format_valid    <= 1'b0;
      width_q         <= '0;
      height_q        <= '0;
      cfg_inv_fx      <= '0;
      cfg_inv_fy      <= '0;
      cfg_cx          <= '0;
      cfg_cy          <= '0;
      cfg_ws          <= '0;
      cfg_range_shift <= '0;
      cfg_rk          <= '0;
    end else if (write) begin
      case (target)
        TARGET_INTRINSICS: begin
          if (word == 8'd0) begin
            cfg_inv_fx <= wdata[23:0];
            cfg_inv_fy <= wdata[55:32];
          end
          if (word == 8'd1) begin
            cfg_cx <= wdata[15:0];
            cfg_cy <= wdata[31:16];
          end
        end
        TARGET_FORMAT: begin
          if ((word == 8'd0) && width_legal && height_legal) begin
            format_valid <= 1'b1;
            width_q      <= width[10:4];
            height_q     <= height[10:2];
          end
        end
        TARGET_WEIGHTS: begin
          if (word == 8'd0) begin
            cfg_ws          <= wdata[47:0];
            cfg_range_shift <= wdata[51:48];
          end
        end
        TARGET_RANGE: begin
          for (int i = 0; i < 4; i++) begin
            if (word == 8'(i)) begin
              cfg_rk[64*i +: 64] <= wdata;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
