// Depth conditioning and normal pyramid block.
module keila_dnp #(
  parameter int FILTER_TAPS = 9
) (
  input  logic         clk_core,
  input  logic         clk_in,
  input  logic         rst_core_n,
  input  logic         rst_in_n,

  // INPUT STREAM
  input  logic [63:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // OUTPUT STREAM
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,             // connected by chain stitching
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // RESETS
  logic rst;                                // core reset, clk_core
  logic in_rst;                             // input reset, clk_in
  logic core_rst_in;                        // core reset seen in clk_in
  logic in_rst_core;                        // input reset seen in clk_core

  dnp_reset_sync u_rst_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst)
  );

  dnp_reset_sync u_rst_in (
    .clk   (clk_in),
    .rst_n (rst_in_n),
    .rst   (in_rst)
  );

  // The core reset also enters clk_in through a reset synchronizer, so that
  // s_axis_tready falls at the assertion and no beat is taken during it.
  dnp_reset_sync u_rst_core_in (
    .clk   (clk_in),
    .rst_n (rst_core_n),
    .rst   (core_rst_in)
  );

  dnp_sync u_sync_in_rst_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   (!rst_in_n),
    .q   (in_rst_core)
  );

  // ROOT CLOCK GATES
  logic [4:0] gate_enable_next;             // window, shared, normals, down, tiles
  logic       u_cg_window_en_q;
  logic       u_cg_shared_en_q;
  logic       u_cg_normals_en_q;
  logic       u_cg_down_en_q;
  logic       u_cg_tiles_en_q;
  logic       clk_window;
  logic       clk_shared;
  logic       clk_normals;
  logic       clk_down;
  logic       clk_tiles;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      u_cg_window_en_q  <= 1'b1;
      u_cg_shared_en_q  <= 1'b1;
      u_cg_normals_en_q <= 1'b1;
      u_cg_down_en_q    <= 1'b1;
      u_cg_tiles_en_q   <= 1'b1;
    end else begin
      u_cg_window_en_q  <= gate_enable_next[0];
      u_cg_shared_en_q  <= gate_enable_next[1];
      u_cg_normals_en_q <= gate_enable_next[2];
      u_cg_down_en_q    <= gate_enable_next[3];
      u_cg_tiles_en_q   <= gate_enable_next[4];
    end
  end

  dnp_clock_gate u_cg_window (
    .clk         (clk_core),
    .enable      (u_cg_window_en_q),
    .scan_enable (scan_en),
    .gated_clock (clk_window)
  );

  dnp_clock_gate u_cg_shared (
    .clk         (clk_core),
    .enable      (u_cg_shared_en_q),
    .scan_enable (scan_en),
    .gated_clock (clk_shared)
  );

  dnp_clock_gate u_cg_normals (
    .clk         (clk_core),
    .enable      (u_cg_normals_en_q),
    .scan_enable (scan_en),
    .gated_clock (clk_normals)
  );

  dnp_clock_gate u_cg_down (
    .clk         (clk_core),
    .enable      (u_cg_down_en_q),
    .scan_enable (scan_en),
    .gated_clock (clk_down)
  );

  dnp_clock_gate u_cg_tiles (
    .clk         (clk_core),
    .enable      (u_cg_tiles_en_q),
    .scan_enable (scan_en),
    .gated_clock (clk_tiles)
  );

  // INGRESS
  logic         grp_valid;
  logic         grp_ready;
  logic [63:0]  grp_data;
  logic [10:0]  grp_row;
  logic [7:0]   grp_index;
  logic         grp_first;
  logic [10:0]  cfg_width;
  logic [10:0]  cfg_height;
  logic [23:0]  cfg_inv_fx;
  logic [23:0]  cfg_inv_fy;
  logic [15:0]  cfg_cx;
  logic [15:0]  cfg_cy;
  logic [47:0]  cfg_ws;
  logic [3:0]   cfg_range_shift;
  logic [255:0] cfg_rk;
  logic         seed_we;
  logic [7:0]   seed_addr;
  logic [31:0]  seed_wdata;
  logic         frame_idle;
  logic         dp_idle;

  dnp_ingress u_ingress (
    .clk_in           (clk_in),
    .clk_core         (clk_core),
    .in_rst           (in_rst),
    .core_rst_in      (core_rst_in),
    .rst              (rst),
    .in_rst_core      (in_rst_core),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_data         (grp_data),
    .grp_row          (grp_row),
    .grp_index        (grp_index),
    .grp_first        (grp_first),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_inv_fx       (cfg_inv_fx),
    .cfg_inv_fy       (cfg_inv_fy),
    .cfg_cx           (cfg_cx),
    .cfg_cy           (cfg_cy),
    .cfg_ws           (cfg_ws),
    .cfg_range_shift  (cfg_range_shift),
    .cfg_rk           (cfg_rk),
    .seed_we          (seed_we),
    .seed_addr        (seed_addr),
    .seed_wdata       (seed_wdata),
    .dp_idle          (dp_idle),
    .frame_idle       (frame_idle),
    .gate_enable_next (gate_enable_next)
  );

  // WINDOW AND FILTER
  logic         issue;
  logic [9:0]   issue_row;
  logic [9:0]   issue_col;
  logic [479:0] win_depth;
  logic [2:0]   sched_slot;
  logic [2:0]   sched_period;
  logic         l2_grant;
  logic [2:0]   credit_ok;
  logic         l2_pending;
  logic         window_idle;
  logic         filter_idle;
  logic         frq_valid;
  logic [20:0]  frq_x;
  logic [15:0]  res_y;
  logic [5:0]   res_e;
  logic         filt_valid;
  logic [15:0]  filt_depth;
  logic [9:0]   filt_col;
  logic [9:0]   filt_row;

  dnp_window #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_window (
    .clk          (clk_window),
    .rst          (rst),
    .scan_en      (scan_en),
    .grp_valid    (grp_valid),
    .grp_ready    (grp_ready),
    .grp_data     (grp_data),
    .grp_row      (grp_row),
    .grp_index    (grp_index),
    .grp_first    (grp_first),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .credit_ok    (credit_ok),
    .l2_pending   (l2_pending),
    .issue        (issue),
    .issue_row    (issue_row),
    .issue_col    (issue_col),
    .win_depth    (win_depth),
    .sched_slot   (sched_slot),
    .sched_period (sched_period),
    .l2_grant     (l2_grant),
    .idle         (window_idle)
  );

  dnp_bilateral #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_filter (
    .clk             (clk_window),
    .rst             (rst),
    .scan_en         (scan_en),
    .issue           (issue),
    .issue_row       (issue_row),
    .issue_col       (issue_col),
    .win_depth       (win_depth),
    .cfg_ws          (cfg_ws),
    .cfg_range_shift (cfg_range_shift),
    .cfg_rk          (cfg_rk),
    .frq_valid       (frq_valid),
    .frq_x           (frq_x),
    .res_y           (res_y),
    .res_e           (res_e),
    .filt_valid      (filt_valid),
    .filt_depth      (filt_depth),
    .filt_col        (filt_col),
    .filt_row        (filt_row),
    .idle            (filter_idle)
  );

  // SHARED RECIPROCAL UNIT
  logic        nrq_valid;
  logic [63:0] nrq_x;
  logic        shared_idle;

  dnp_recip_rsqrt u_shared (
    .clk        (clk_shared),
    .rst        (rst),
    .frq_valid  (frq_valid),
    .frq_x      (frq_x),
    .nrq_valid  (nrq_valid),
    .nrq_x      (nrq_x),
    .seed_we    (seed_we),
    .seed_addr  (seed_addr),
    .seed_wdata (seed_wdata),
    .res_y      (res_y),
    .res_e      (res_e),
    .idle       (shared_idle)
  );

  // DOWNSAMPLER
  logic        nin_valid;
  logic [1:0]  nin_level;
  logic [9:0]  nin_col;
  logic [9:0]  nin_row;
  logic [15:0] nin_depth;
  logic [15:0] nin_up_depth;
  logic        down_idle;

  dnp_downsample #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_down (
    .clk          (clk_down),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_row    (issue_row),
    .issue_col    (issue_col),
    .filt_valid   (filt_valid),
    .filt_depth   (filt_depth),
    .filt_col     (filt_col),
    .filt_row     (filt_row),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .sched_slot   (sched_slot),
    .sched_period (sched_period),
    .l2_grant     (l2_grant),
    .credit_ok    (credit_ok),
    .nin_valid    (nin_valid),
    .nin_level    (nin_level),
    .nin_col      (nin_col),
    .nin_row      (nin_row),
    .nin_depth    (nin_depth),
    .nin_up_depth (nin_up_depth),
    .l2_pending   (l2_pending),
    .idle         (down_idle)
  );

  // NORMALS
  logic         pair_valid;
  logic [1:0]   pair_level;
  logic [127:0] pair_data;
  logic         normals_idle;

  dnp_normals #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_normals (
    .clk          (clk_normals),
    .rst          (rst),
    .scan_en      (scan_en),
    .nin_valid    (nin_valid),
    .nin_level    (nin_level),
    .nin_col      (nin_col),
    .nin_row      (nin_row),
    .nin_depth    (nin_depth),
    .nin_up_depth (nin_up_depth),
    .cfg_inv_fx   (cfg_inv_fx),
    .cfg_inv_fy   (cfg_inv_fy),
    .cfg_cx       (cfg_cx),
    .cfg_cy       (cfg_cy),
    .nrq_valid    (nrq_valid),
    .nrq_x        (nrq_x),
    .res_y        (res_y),
    .res_e        (res_e),
    .pair_valid   (pair_valid),
    .pair_level   (pair_level),
    .pair_data    (pair_data),
    .idle         (normals_idle)
  );

  // TILES AND DRAIN
  logic         tile_done;
  logic [1:0]   tile_level;
  logic         tile_half;
  logic [6:0]   tile_last;
  logic         read_request;
  logic [1:0]   read_level;
  logic [7:0]   read_address;
  logic         read_tile_end;
  logic         read_accept;
  logic [127:0] read_data;
  logic         tiles_idle;

  dnp_tiles #(
    .RING ((FILTER_TAPS == 13))
  ) u_tiles (
    .clk           (clk_core),
    .gclk          (clk_tiles),
    .rst           (rst),
    .scan_en       (scan_en),
    .issue         (issue),
    .issue_row     (issue_row),
    .nin_valid     (nin_valid),
    .nin_level     (nin_level),
    .pair_valid    (pair_valid),
    .pair_level    (pair_level),
    .pair_data     (pair_data),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .credit_ok     (credit_ok),
    .tile_done     (tile_done),
    .tile_level    (tile_level),
    .tile_half     (tile_half),
    .tile_last     (tile_last),
    .read_request  (read_request),
    .read_level    (read_level),
    .read_address  (read_address),
    .read_tile_end (read_tile_end),
    .read_accept   (read_accept),
    .read_data     (read_data),
    .idle          (tiles_idle)
  );

  // At 13 taps a third skid entry lets the drain read a tile at one pair a
  // cycle, and ring-addressed tile buffers charge a partial last tile only
  // its own places. Both keep the level-0 credit from holding the next
  // frame's first pair at a frame change.
  dnp_drain #(
    .SKID_ENTRIES ((FILTER_TAPS == 13) ? 3 : 2),
    .RING         ((FILTER_TAPS == 13))
  ) u_drain (
    .clk           (clk_core),
    .rst           (rst),
    .tile_done     (tile_done),
    .tile_level    (tile_level),
    .tile_half     (tile_half),
    .tile_last     (tile_last),
    .read_request  (read_request),
    .read_level    (read_level),
    .read_address  (read_address),
    .read_tile_end (read_tile_end),
    .read_accept   (read_accept),
    .read_data     (read_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .rst_async     (rst)
  );

  // IDLE
  logic a_idle;
  logic b_idle;

  assign a_idle = window_idle && filter_idle;
  assign b_idle = down_idle && normals_idle && shared_idle && tiles_idle;
  assign dp_idle = frame_idle && a_idle && b_idle;

endmodule
