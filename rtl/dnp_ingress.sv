// Input stream ingress: clock-crossing FIFO, decoder and configuration.
module dnp_ingress (
  input  logic         clk_in,
  input  logic         clk_core,
  input  logic         in_rst,              // clk_in reset synchronizer output
  input  logic         core_rst_in,         // clk_in reset synchronizer of rst_core_n
  input  logic         rst,
  input  logic         in_rst_core,         // rst_in_n synchronized into clk_core
  input  logic         scan_en,

  // INPUT STREAM
  input  logic [63:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // GROUPS
  output logic         grp_valid,
  input  logic         grp_ready,
  output logic [63:0]  grp_data,
  output logic [10:0]  grp_row,
  output logic [7:0]   grp_index,
  output logic         grp_first,

  // CONFIGURATION
  output logic [10:0]  cfg_width,
  output logic [10:0]  cfg_height,
  output logic [23:0]  cfg_inv_fx,
  output logic [23:0]  cfg_inv_fy,
  output logic [15:0]  cfg_cx,
  output logic [15:0]  cfg_cy,
  output logic [47:0]  cfg_ws,
  output logic [3:0]   cfg_range_shift,
  output logic [255:0] cfg_rk,

  output logic         seed_we,
  output logic [7:0]   seed_addr,
  output logic [31:0]  seed_wdata,

  input  logic         dp_idle,
  output logic         frame_idle,          // no frame open and no group pending
  output logic [4:0]   gate_enable_next     // window, shared, normals, down, tiles
);

  logic        head_valid;
  logic [63:0] head_data;
  logic [1:0]  head_user;
  logic        head_last;
  logic        head_pop;
  logic        format_valid;
  logic        cfg_write;
  logic [3:0]  cfg_target;
  logic [7:0]  cfg_word;
  logic [63:0] cfg_wdata;

  dnp_async_fifo u_fifo (
    .clk_in        (clk_in),
    .in_rst        (in_rst),
    .core_rst_in   (core_rst_in),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .clk_core      (clk_core),
    .rst           (rst),
    .in_rst_core   (in_rst_core),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .head_pop      (head_pop)
  );

  dnp_decoder u_decoder (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_rst_core      (in_rst_core),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_user        (head_user),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .format_valid     (format_valid),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_write        (cfg_write),
    .cfg_target       (cfg_target),
    .cfg_word         (cfg_word),
    .cfg_wdata        (cfg_wdata),
    .seed_we          (seed_we),
    .seed_addr        (seed_addr),
    .seed_wdata       (seed_wdata),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_data         (grp_data),
    .grp_row          (grp_row),
    .grp_index        (grp_index),
    .grp_first        (grp_first),
    .dp_idle          (dp_idle),
    .frame_idle       (frame_idle),
    .gate_enable_next (gate_enable_next)
  );

  dnp_config u_config (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .write           (cfg_write),
    .target          (cfg_target),
    .word            (cfg_word),
    .wdata           (cfg_wdata),
    .format_valid    (format_valid),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_inv_fx      (cfg_inv_fx),
    .cfg_inv_fy      (cfg_inv_fy),
    .cfg_cx          (cfg_cx),
    .cfg_cy          (cfg_cy),
    .cfg_ws          (cfg_ws),
    .cfg_range_shift (cfg_range_shift),
    .cfg_rk          (cfg_rk)
  );

endmodule
