// Packet decoder, frame and row handling and clock-gate enables.
module dnp_decoder
  import dnp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_rst_core,

  // FIFO head
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [1:0]  head_user,
  input  logic        head_last,
  output logic        head_pop,

  // configuration registers
  input  logic        format_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] cfg_width,          // a multiple of 16 up to 1,024
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] cfg_height,
  output logic        cfg_write,
  output logic [3:0]  cfg_target,
  output logic [7:0]  cfg_word,
  output logic [63:0] cfg_wdata,

  // seed table
  output logic        seed_we,
  output logic [7:0]  seed_addr,
  output logic [31:0] seed_wdata,

  // group stream
  output logic        grp_valid,
  input  logic        grp_ready,
  output logic [63:0] grp_data,
  output logic [10:0] grp_row,
  output logic [7:0]  grp_index,
  output logic        grp_first,

  input  logic        dp_idle,
  output logic        frame_idle,
  output logic [4:0]  gate_enable_next    // window, shared, normals, down, tiles
);

  localparam logic [1:0] BEAT_PIXEL = 2'b00;
  localparam logic [1:0] BEAT_SOF = 2'b01;
  localparam logic [1:0] BEAT_PAYLOAD = 2'b10;
  localparam logic [1:0] BEAT_HEADER = 2'b11;

  localparam logic [3:0] TARGET_SEED = 4'd5;

  // Cycles that a gate enable is high before the first access under it.
  localparam logic [1:0] WARM_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,                           // rows taken from the stream
    FRAME_FILL                            // zero groups up to the last flush row
  } frame_state_t;

  // HEAD DECODE
  logic head_ok;
  logic is_pixel;
  logic is_sof;
  logic is_payload;
  logic is_header;

  assign head_ok = head_valid && !in_rst_core;
  assign is_pixel = head_ok && (head_user == BEAT_PIXEL);
  assign is_sof = head_ok && (head_user == BEAT_SOF);
  assign is_payload = head_ok && (head_user == BEAT_PAYLOAD);
  assign is_header = head_ok && (head_user == BEAT_HEADER);

  // FRAME STATE
  frame_state_t frame_q;
  logic         pad_q;                  // rest of the row is padding
  logic         cut_q;                  // discarding the tail of a long row
  logic [10:0]  row_q;
  logic [7:0]   col_q;
  logic         grp_valid_q;
  logic         out_free;
  logic [7:0]   last_col;
  logic         row_end;
  logic         last_input_row;
  logic         last_flush_row;

  assign out_free = !grp_valid_q || grp_ready;
  assign last_col = cfg_width[9:2] - 8'd1;
  assign row_end = col_q == last_col;
  assign last_input_row = row_q == cfg_height - 11'd1;
  assign last_flush_row = row_q == cfg_height + 11'd1;

  // GATE ENABLES
  logic [2:0] tail_q;                   // datapath idle countdown
  logic [1:0] frame_warm_q;
  logic [1:0] shared_warm_q;
  logic       seed_tail_q;
  logic       sof_waiting;
  logic       frame_busy;
  logic       want_frame;
  logic       want_shared;
  logic       frame_ready;
  logic       shared_ready;
  logic       quiet;

  // PACKET STATE
  logic       packet_q;
  logic [3:0] target_q;
  logic [7:0] word_q;
  logic       beyond_q;                 // past word 255
  logic       half_q;                   // second seed entry of a beat
  logic       seed_we_q;

  // FRAME DECISIONS
  logic open_plain;
  logic zero_group;
  logic pixel_group;
  logic start_group;
  logic emit;
  logic end_frame;
  logic cut_discard;
  logic stray_discard;

  assign open_plain = (frame_q == FRAME_OPEN) && !pad_q;
  assign zero_group = out_free && ((frame_q == FRAME_FILL) || ((frame_q == FRAME_OPEN) && pad_q));
  assign pixel_group = out_free && open_plain && !cut_q && is_pixel;
  assign start_group = out_free && (frame_q == FRAME_IDLE) && is_sof && format_valid && frame_ready;
  assign emit = zero_group || pixel_group || start_group;
  assign end_frame = (frame_q == FRAME_OPEN) && (in_rst_core || (!pad_q && (is_sof || is_header)));
  assign cut_discard = open_plain && cut_q && is_pixel;

  // Pixel beats outside a frame, SOF beats without a legal format, and
  // payload beats outside a packet.
  assign stray_discard = (is_pixel && (frame_q != FRAME_OPEN))
                      || (is_sof && (frame_q == FRAME_IDLE) && !format_valid)
                      || (is_payload && !(packet_q && (frame_q == FRAME_IDLE)));

  // PACKET DECISIONS
  logic header_apply;
  logic payload_beat;
  logic seed_word;
  logic seed_write;
  logic payload_pop;

  assign header_apply = is_header && (frame_q == FRAME_IDLE) && quiet;
  assign payload_beat = is_payload && packet_q && (frame_q == FRAME_IDLE);
  assign seed_word = (target_q == TARGET_SEED) && !word_q[7] && !beyond_q;
  assign seed_write = payload_beat && seed_word && shared_ready;
  assign payload_pop = payload_beat && (!seed_word || (shared_ready && half_q));

  assign head_pop = pixel_group || start_group || cut_discard || stray_discard || header_apply || payload_pop;

  assign cfg_write = payload_beat && !seed_word && !beyond_q;
  assign cfg_target = target_q;
  assign cfg_word = word_q;
  assign cfg_wdata = head_data;

  // FRAME AND ROW COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= FRAME_IDLE;
      pad_q   <= 1'b0;
      cut_q   <= 1'b0;
      row_q   <= '0;
      col_q   <= '0;
    end else begin
      if (start_group) begin
        frame_q <= FRAME_OPEN;
        row_q   <= '0;
        col_q   <= 8'd1;
        pad_q   <= head_last;
        cut_q   <= 1'b0;
      end else if (emit) begin
        if (row_end) begin
          col_q <= '0;
          row_q <= row_q + 11'd1;
          pad_q <= 1'b0;
          cut_q <= pixel_group && !head_last && !last_input_row;
          if ((frame_q == FRAME_OPEN) && last_input_row) begin
            frame_q <= FRAME_FILL;
          end
          if ((frame_q == FRAME_FILL) && last_flush_row) begin
            frame_q <= FRAME_IDLE;
            row_q   <= '0;
          end
        end else begin
          col_q <= col_q + 8'd1;
          if (pixel_group && head_last) begin
            pad_q <= 1'b1;
          end
        end
      end else if (cut_discard && head_last) begin
        cut_q <= 1'b0;
      end

      if (end_frame) begin
        frame_q <= FRAME_FILL;
        pad_q   <= 1'b0;
        cut_q   <= 1'b0;
      end
    end
  end

  // GROUP REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid_q <= 1'b0;
    end else if (out_free) begin
      grp_valid_q <= emit;
    end
  end

  logic clk_group;

  dnp_clock_gate #(.DRIVE(gate_drive(84))) u_cg_group (
    .clk         (clk),
    .enable      (emit | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_group)
  );

  always_ff @(posedge clk_group) begin
    grp_data  <= zero_group ? 64'd0 : head_data;
    grp_row   <= start_group ? 11'd0 : row_q;
    grp_index <= start_group ? 8'd0 : col_q;
    grp_first <= start_group;
  end

  assign grp_valid = grp_valid_q;
  assign frame_idle = (frame_q == FRAME_IDLE) && !grp_valid_q;

  // PACKETS
  always_ff @(posedge clk) begin
    if (rst || in_rst_core) begin
      packet_q <= 1'b0;
      half_q   <= 1'b0;
    end else begin
      if (header_apply) begin
        packet_q <= !head_last;
        half_q   <= 1'b0;
      end else if (is_sof || is_pixel) begin
        packet_q <= 1'b0;
        half_q   <= 1'b0;
      end else begin
        if (payload_pop && head_last) begin
          packet_q <= 1'b0;
        end
        if (seed_write) begin
          half_q <= !half_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_q <= '0;
      word_q   <= '0;
      beyond_q <= 1'b0;
    end else if (header_apply) begin
      target_q <= head_data[3:0];
      word_q   <= '0;
      beyond_q <= 1'b0;
    end else if (payload_pop) begin
      word_q <= word_q + 8'd1;
      if (word_q == 8'd255) begin
        beyond_q <= 1'b1;
      end
    end
  end

  // SEED WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_we_q <= 1'b0;
    end else begin
      seed_we_q <= seed_write;
    end
  end

  logic clk_seed;

  dnp_clock_gate #(.DRIVE(gate_drive(40))) u_cg_seed (
    .clk         (clk),
    .enable      (seed_write | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_seed)
  );

  always_ff @(posedge clk_seed) begin
    seed_addr  <= {word_q[6:0], half_q};
    seed_wdata <= half_q ? head_data[63:32] : head_data[31:0];
  end

  assign seed_we = seed_we_q;

  // ENABLE REQUESTS
  assign sof_waiting = is_sof && (frame_q == FRAME_IDLE) && format_valid;
  assign frame_busy = (frame_q != FRAME_IDLE) || grp_valid_q;
  assign want_frame = frame_busy || sof_waiting || (tail_q != 3'd0);
  assign want_shared = want_frame || (packet_q && (target_q == TARGET_SEED)) || seed_we_q || seed_tail_q;
  assign frame_ready = frame_warm_q == WARM_CYCLES;
  assign shared_ready = shared_warm_q == WARM_CYCLES;
  assign quiet = !frame_busy && dp_idle && (tail_q == 3'd0);

  // The enables stay on until the datapath has reported idle for seven
  // cycles, which covers the hand-over registers between units.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= '0;
    end else if (frame_busy || !dp_idle) begin
      tail_q <= 3'd7;
    end else if (tail_q != 3'd0) begin
      tail_q <= tail_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_tail_q <= 1'b0;
    end else begin
      seed_tail_q <= seed_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_warm_q  <= '0;
      shared_warm_q <= '0;
    end else begin
      if (!want_frame) begin
        frame_warm_q <= '0;
      end else if (!frame_ready) begin
        frame_warm_q <= frame_warm_q + 2'd1;
      end
      if (!want_shared) begin
        shared_warm_q <= '0;
      end else if (!shared_ready) begin
        shared_warm_q <= shared_warm_q + 2'd1;
      end
    end
  end

  assign gate_enable_next[0] = rst || want_frame;
  assign gate_enable_next[1] = rst || want_shared;
  assign gate_enable_next[2] = rst || want_frame;
  assign gate_enable_next[3] = rst || want_frame;
  assign gate_enable_next[4] = rst || want_frame;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst)
    !$past(grp_valid && !grp_ready) || (grp_valid && (grp_data == $past(grp_data)) && (grp_row == $past(grp_row)) && (grp_index == $past(grp_index))));
  assert property (@(posedge clk) disable iff (rst) !seed_we || (frame_q == FRAME_IDLE));
  assert property (@(posedge clk) disable iff (rst) !emit || frame_ready);

endmodule
