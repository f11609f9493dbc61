// Configuration registers written by the packet decoder.
module dnp_config
  import dnp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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

  // WRITE STROBES
  logic       load_focal;
  logic       load_center;
  logic       load_format;
  logic       load_weights;
  logic [3:0] load_range;

  assign load_focal = write && (target == TARGET_INTRINSICS) && (word == 8'd0);
  assign load_center = write && (target == TARGET_INTRINSICS) && (word == 8'd1);
  assign load_format = write && (target == TARGET_FORMAT) && (word == 8'd0) && width_legal && height_legal;
  assign load_weights = write && (target == TARGET_WEIGHTS) && (word == 8'd0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_range[i] = write && (target == TARGET_RANGE) && (word == 8'(i));
    end
  end

  // REGISTERS
  // Each group is gated directly below the free clock, because its writes
  // come between frames while the root gates are shut. A legal width is a
  // multiple of 16 and a legal height a multiple of 4, so their low bits are
  // not stored.
  logic [10:4] width_q;
  logic [10:2] height_q;
  logic        clk_focal;
  logic        clk_center;
  logic        clk_format;
  logic        clk_weights;
  logic [3:0]  clk_range;

  assign cfg_width = {width_q, 4'd0};
  assign cfg_height = {height_q, 2'd0};

  // Intrinsics
  dnp_clock_gate #(.DRIVE(gate_drive(48))) u_cg_focal (
    .clk         (clk),
    .enable      (load_focal | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_focal)
  );

  always_ff @(posedge clk_focal) begin
    if (rst) begin
      cfg_inv_fx <= '0;
      cfg_inv_fy <= '0;
    end else begin
      cfg_inv_fx <= wdata[23:0];
      cfg_inv_fy <= wdata[55:32];
    end
  end

  dnp_clock_gate #(.DRIVE(gate_drive(32))) u_cg_center (
    .clk         (clk),
    .enable      (load_center | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_center)
  );

  always_ff @(posedge clk_center) begin
    if (rst) begin
      cfg_cx <= '0;
      cfg_cy <= '0;
    end else begin
      cfg_cx <= wdata[15:0];
      cfg_cy <= wdata[31:16];
    end
  end

  // Frame format
  dnp_clock_gate #(.DRIVE(gate_drive(17))) u_cg_format (
    .clk         (clk),
    .enable      (load_format | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_format)
  );

  always_ff @(posedge clk_format) begin
    if (rst) begin
      format_valid <= 1'b0;
      width_q      <= '0;
      height_q     <= '0;
    end else begin
      format_valid <= 1'b1;
      width_q      <= width[10:4];
      height_q     <= height[10:2];
    end
  end

  // Spatial weights and range shift
  dnp_clock_gate #(.DRIVE(gate_drive(52))) u_cg_weights (
    .clk         (clk),
    .enable      (load_weights | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_weights)
  );

  always_ff @(posedge clk_weights) begin
    if (rst) begin
      cfg_ws          <= '0;
      cfg_range_shift <= '0;
    end else begin
      cfg_ws          <= wdata[47:0];
      cfg_range_shift <= wdata[51:48];
    end
  end

  // Range-kernel table, one gate a word
  for (genvar i = 0; i < 4; i++) begin : g_range
    dnp_clock_gate #(.DRIVE(gate_drive(64))) u_cg_range (
      .clk         (clk),
      .enable      (load_range[i] | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_range[i])
    );

    logic [63:0] range_word;

    always_ff @(posedge clk_range[i]) begin
      if (rst) begin
        range_word <= '0;
      end else begin
        range_word <= wdata;
      end
    end

    assign cfg_rk[64*i +: 64] = range_word;
  end

endmodule
