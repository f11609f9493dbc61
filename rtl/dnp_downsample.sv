// Level-row memories, 2x2 depth means for levels 1 and 2, and the normals entry.
module dnp_downsample
  import dnp_pkg::*;
#(
  parameter int FILTER_TAPS = 13
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [9:0]  issue_row,
  input  logic [9:0]  issue_col,
  input  logic        filt_valid,
  input  logic [15:0] filt_depth,
  input  logic [9:0]  filt_col,
  input  logic [9:0]  filt_row,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [2:0]  sched_slot,
  input  logic [2:0]  sched_period,
  input  logic        l2_grant,
  input  logic [2:0]  credit_ok,
  output logic        nin_valid,
  output logic [1:0]  nin_level,
  output logic [9:0]  nin_col,
  output logic [9:0]  nin_row,
  output logic [15:0] nin_depth,
  output logic [15:0] nin_up_depth,
  output logic        l2_pending,
  output logic        idle
);

  // The level-0 up word is read at T + 27, so that it sits in a register
  // when pixel A leaves the filter at T + 30.
  localparam int LEVEL0_READ = OFF_FILT_OUT - 3;
  localparam int LEVEL1_READY = OFF_FILT_OUT + 7;   // mean of a pair, from issue
  localparam int LEVEL1_EXTRA = off_level1_entry(FILTER_TAPS) - LEVEL1_READY;

  // ==========================================================================
  // LEVEL-0 ROW MEMORY
  // ==========================================================================

  logic        level0_ce;
  logic        level0_we;
  logic [7:0]  level0_addr;
  logic [63:0] level0_rdata;
  logic [63:0] level0_word;

  dnp_sram_256x64 u_lvl0_row (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (level0_ce),
    .we    (level0_we),
    .addr  (level0_addr),
    .wdata (level0_word),
    .rdata (level0_rdata)
  );

  // Issue delay to the up-word read
  logic                   word_start;
  logic [LEVEL0_READ-1:0] word_start_line;
  logic                   read0_due;

  assign word_start = issue & (issue_col[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_start_line <= '0;
    end else begin
      word_start_line <= {word_start_line[LEVEL0_READ-2:0], word_start};
    end
  end

  assign read0_due = word_start_line[LEVEL0_READ-1];

  // Word addresses in flight, at most four
  logic [8:0] read0_queue [4];    // {row is zero, word}
  logic [2:0] read0_put;
  logic [2:0] read0_take;
  logic [8:0] read0_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      read0_put  <= '0;
      read0_take <= '0;
    end else begin
      if (word_start) begin
        read0_put <= read0_put + 3'd1;
      end
      if (read0_due) begin
        read0_take <= read0_take + 3'd1;
      end
    end
  end

  logic clk_read0_queue;

  dnp_clock_gate #(.DRIVE(gate_drive(36))) u_cg_read0_queue (
    .clk         (clk),
    .enable      (word_start | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_read0_queue)
  );

  always_ff @(posedge clk_read0_queue) begin
    if (word_start) begin
      read0_queue[read0_put[1:0]] <= {issue_row == 10'd0, issue_col[9:2]};
    end
  end

  assign read0_head = read0_queue[read0_take[1:0]];

  // Row 0 has no row above, so its read is skipped
  logic       read0;
  logic [1:0] read0_q;
  logic [63:0] up0_word;

  assign read0 = read0_due & ~read0_head[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      read0_q <= '0;
    end else begin
      read0_q <= {read0_q[0], read0};
    end
  end

  logic clk_up0_word;

  dnp_clock_gate #(.DRIVE(gate_drive(64))) u_cg_up0_word (
    .clk         (clk),
    .enable      (read0_q[1] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_up0_word)
  );

  always_ff @(posedge clk_up0_word) begin
    up0_word <= level0_rdata;
  end

  // Current row words
  logic        write0_pending;
  logic [7:0]  write0_addr;
  logic        write0;

  // Each lane has its own gate, and lane 3 also clocks the word address.
  // A part-select at a variable offset on the left becomes a shift by a
  // negative amount in the netlist, which the simulator reads as no shift at
  // all, so every lane is written at a constant offset.
  logic [3:0] level0_load;
  logic [3:0] clk_level0_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_level0_lane
    assign level0_load[lane] = filt_valid & (filt_col[1:0] == 2'(lane));

    dnp_clock_gate #(.DRIVE(gate_drive((lane == 3) ? 24 : 16))) u_cg_level0_lane (
      .clk         (clk),
      .enable      (level0_load[lane] | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_level0_lane[lane])
    );

    logic [15:0] lane_depth;

    always_ff @(posedge clk_level0_lane[lane]) begin
      lane_depth <= filt_depth;
    end

    assign level0_word[16*lane +: 16] = lane_depth;
  end

  // A write waits one cycle when it meets the up-word read
  assign write0 = write0_pending & ~read0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write0_pending <= 1'b0;
    end else if (filt_valid && filt_col[1:0] == 2'd3) begin
      write0_pending <= 1'b1;
    end else if (write0) begin
      write0_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_level0_lane[3]) begin
    write0_addr <= filt_col[9:2];
  end

  always_comb begin
    level0_ce   = read0 | write0;
    level0_we   = write0;
    level0_addr = write0 ? write0_addr : read0_head[7:0];
  end

  // Level-0 up depth
  logic [15:0] up0_depth;

  always_comb begin
    if (filt_row == 10'd0) begin
      up0_depth = 16'd0;
    end else begin
      up0_depth = up0_word[16*filt_col[1:0] +: 16];
    end
  end

  // ==========================================================================
  // LEVEL 1
  // ==========================================================================

  // Pixel A and its up depth wait for pixel B
  logic [15:0] pair_a_depth;
  logic [15:0] pair_a_up;
  logic        mean1_in_valid;
  logic        clk_pair_a;

  dnp_clock_gate #(.DRIVE(gate_drive(32))) u_cg_pair_a (
    .clk         (clk),
    .enable      ((filt_valid & ~filt_col[0]) | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_pair_a)
  );

  always_ff @(posedge clk_pair_a) begin
    pair_a_depth <= filt_depth;
    pair_a_up    <= up0_depth;
  end

  assign mean1_in_valid = filt_valid & filt_col[0] & filt_row[0];

  logic        level1_valid;
  logic [15:0] level1_depth;
  logic [9:0]  level1_col;
  logic [9:0]  level1_row;
  logic        mean1_busy;

  dnp_depth_mean u_mean1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (mean1_in_valid),
    .in_depth0 (pair_a_depth),
    .in_depth1 (filt_depth),
    .in_depth2 (pair_a_up),
    .in_depth3 (up0_depth),
    .in_col    ({1'b0, filt_col[9:1]}),
    .in_row    ({1'b0, filt_row[9:1]}),
    .out_valid (level1_valid),
    .out_depth (level1_depth),
    .out_col   (level1_col),
    .out_row   (level1_row),
    .busy      (mean1_busy)
  );

  // LEVEL-1 ROW MEMORY
  logic        level1_ce;
  logic        level1_we;
  logic [6:0]  level1_addr;
  logic [63:0] level1_rdata;
  logic [63:0] level1_word;

  dnp_sram_128x64 u_lvl1_row (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (level1_ce),
    .we    (level1_we),
    .addr  (level1_addr),
    .wdata (level1_word),
    .rdata (level1_rdata)
  );

  // The up word is read on pixel A of the first pair of a word. It is then
  // replaced no earlier than T + 38 of the fourth pair, after that pair's
  // level-1 entry and level-2 input have used it.
  logic       read1;
  logic [1:0] read1_q;
  logic [63:0] up1_word;

  assign read1 = filt_valid & filt_row[0] & (filt_row[9:1] != 9'd0) & (filt_col[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_q <= '0;
    end else begin
      read1_q <= {read1_q[0], read1};
    end
  end

  logic clk_up1_word;

  dnp_clock_gate #(.DRIVE(gate_drive(64))) u_cg_up1_word (
    .clk         (clk),
    .enable      (read1_q[1] | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_up1_word)
  );

  always_ff @(posedge clk_up1_word) begin
    up1_word <= level1_rdata;
  end

  // Current level-1 row words
  logic       write1_pending;
  logic [6:0] write1_addr;
  logic       write1;

  logic [3:0] level1_load;
  logic [3:0] clk_level1_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_level1_lane
    assign level1_load[lane] = level1_valid & (level1_col[1:0] == 2'(lane));

    dnp_clock_gate #(.DRIVE(gate_drive((lane == 3) ? 23 : 16))) u_cg_level1_lane (
      .clk         (clk),
      .enable      (level1_load[lane] | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_level1_lane[lane])
    );

    logic [15:0] lane_depth;

    always_ff @(posedge clk_level1_lane[lane]) begin
      lane_depth <= level1_depth;
    end

    assign level1_word[16*lane +: 16] = lane_depth;
  end

  assign write1 = write1_pending & ~read1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write1_pending <= 1'b0;
    end else if (level1_valid && level1_col[1:0] == 2'd3) begin
      write1_pending <= 1'b1;
    end else if (write1) begin
      write1_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_level1_lane[3]) begin
    write1_addr <= level1_col[8:2];
  end

  always_comb begin
    level1_ce   = read1 | write1;
    level1_we   = write1;
    level1_addr = write1 ? write1_addr : filt_col[9:3];
  end

  // Level-1 entry
  logic        entry1_valid;
  logic [15:0] entry1_depth;
  logic [15:0] entry1_up;
  logic [9:0]  entry1_col;
  logic [9:0]  entry1_row;
  logic [15:0] level1_up;

  always_comb begin
    if (level1_row == 10'd0) begin
      level1_up = 16'd0;
    end else begin
      level1_up = up1_word[16*level1_col[1:0] +: 16];
    end
  end

  generate
    if (LEVEL1_EXTRA == 0) begin : g_entry1_direct
      assign entry1_valid = level1_valid;
      assign entry1_depth = level1_depth;
      assign entry1_up    = level1_up;
      assign entry1_col   = level1_col;
      assign entry1_row   = level1_row;
    end else begin : g_entry1_delayed
      logic        delay_valid;
      logic [15:0] delay_depth;
      logic [15:0] delay_up;
      logic [9:0]  delay_col;
      logic [9:0]  delay_row;
      logic        clk_entry1;

      always_ff @(posedge clk) begin
        if (rst) begin
          delay_valid <= 1'b0;
        end else begin
          delay_valid <= level1_valid;
        end
      end

      dnp_clock_gate #(.DRIVE(gate_drive(72))) u_cg_entry1 (
        .clk         (clk),
        .enable      (level1_valid | rst),
        .scan_enable (scan_en),
        .gated_clock (clk_entry1)
      );

      always_ff @(posedge clk_entry1) begin
        delay_depth <= level1_depth;
        delay_up    <= level1_up;
        delay_col   <= level1_col;
        delay_row   <= level1_row;
      end

      assign entry1_valid = delay_valid;
      assign entry1_depth = delay_depth;
      assign entry1_up    = delay_up;
      assign entry1_col   = delay_col;
      assign entry1_row   = delay_row;
    end
  endgenerate

  // ==========================================================================
  // LEVEL 2
  // ==========================================================================

  // Two level-1 pixels of an odd level-1 row and the two above them
  logic [15:0] left1_depth;
  logic        mean2_in_valid;
  logic        clk_left1;

  dnp_clock_gate #(.DRIVE(gate_drive(16))) u_cg_left1 (
    .clk         (clk),
    .enable      ((level1_valid & ~level1_col[0]) | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_left1)
  );

  always_ff @(posedge clk_left1) begin
    left1_depth <= level1_depth;
  end

  assign mean2_in_valid = level1_valid & level1_col[0] & level1_row[0];

  logic        level2_valid;
  logic [15:0] level2_depth;
  logic [9:0]  level2_col;
  logic [9:0]  level2_row;
  logic        mean2_busy;

  dnp_depth_mean u_mean2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (mean2_in_valid),
    .in_depth0 (left1_depth),
    .in_depth1 (level1_depth),
    .in_depth2 (up1_word[32*level1_col[1] +: 16]),
    .in_depth3 (up1_word[32*level1_col[1]+16 +: 16]),
    .in_col    ({1'b0, level1_col[9:1]}),
    .in_row    ({1'b0, level1_row[9:1]}),
    .out_valid (level2_valid),
    .out_depth (level2_depth),
    .out_col   (level2_col),
    .out_row   (level2_row),
    .busy      (mean2_busy)
  );

  // LEVEL-2 ROW MEMORY
  logic        level2_ce;
  logic        level2_we;
  logic [7:0]  level2_addr;
  logic [31:0] level2_rdata;
  logic [31:0] level2_word;

  dnp_sram_256x32 u_lvl2_row (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (level2_ce),
    .we    (level2_we),
    .addr  (level2_addr),
    .wdata (level2_word),
    .rdata (level2_rdata)
  );

  // Row writes. The two rows alternate between the halves of the memory
  // across frame boundaries as well.
  logic [7:0] width2_last;
  logic       write_base;         // half that takes the row being written
  logic       write2;
  logic [6:0] write2_addr;
  logic       write2_row_end;
  logic [7:0] write2_row;

  // Taken from a register, because the configuration only changes while idle
  always_ff @(posedge clk) begin
    width2_last <= 8'(cfg_width[10:2] - 9'd1);
  end

  // Lane 1 also clocks the row write's address and row
  logic [1:0] level2_load;
  logic [1:0] clk_level2_lane;

  for (genvar lane = 0; lane < 2; lane++) begin : g_level2_lane
    assign level2_load[lane] = level2_valid & (level2_col[0] == 1'(lane));

    dnp_clock_gate #(.DRIVE(gate_drive((lane == 1) ? 32 : 16))) u_cg_level2_lane (
      .clk         (clk),
      .enable      (level2_load[lane] | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_level2_lane[lane])
    );

    logic [15:0] lane_depth;

    always_ff @(posedge clk_level2_lane[lane]) begin
      lane_depth <= level2_depth;
    end

    assign level2_word[16*lane +: 16] = lane_depth;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write2 <= 1'b0;
    end else begin
      write2 <= level2_valid & level2_col[0];
    end
  end

  always_ff @(posedge clk_level2_lane[1]) begin
    write2_addr    <= level2_col[7:1];
    write2_row_end <= level2_col[7:0] == width2_last;
    write2_row     <= level2_row[7:0];
  end

  // DEFERRED LEVEL-2 NORMALS
  logic       row_done;
  logic       pending_base;       // half that holds the pending row
  logic       pending_first;      // pending row is row 0 of its frame
  logic [7:0] pending_row;
  logic [7:0] entry2_col;
  logic [7:0] fetch_word;
  logic       fetch_phase;        // 0: pending row, 1: row above
  logic       fetch_more;
  logic [1:0] words_held;
  logic [1:0] words_in_flight;
  logic       read2;
  logic [1:0] read2_q;
  logic [1:0] read2_phase_q;
  logic [31:0] fetch_current;
  logic       entry2_valid;
  logic       word_push;
  logic       word_pop;

  assign row_done = write2 & write2_row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_base <= 1'b0;
    end else if (row_done) begin
      write_base <= ~write_base;
    end
  end

  logic clk_pending;

  dnp_clock_gate #(.DRIVE(gate_drive(10))) u_cg_pending (
    .clk         (clk),
    .enable      (row_done | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    pending_base  <= write_base;
    pending_first <= write2_row == 8'd0;
    pending_row   <= write2_row;
  end

  // Fetch ahead: a word of the pending row, then the same word of the row above
  assign fetch_more = l2_pending & (fetch_word <= {1'b0, width2_last[7:1]})
                    & (words_held + words_in_flight < 2'd2 || fetch_phase);

  // Row writes take the memory first
  assign read2 = fetch_more & ~write2;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_word      <= '0;
      fetch_phase     <= 1'b0;
      words_in_flight <= '0;
    end else if (row_done) begin
      fetch_word      <= '0;
      fetch_phase     <= 1'b0;
      words_in_flight <= '0;
    end else begin
      if (read2) begin
        fetch_phase <= ~fetch_phase;
        if (fetch_phase) begin
          fetch_word <= fetch_word + 8'd1;
        end
      end
      words_in_flight <= words_in_flight + 2'(read2 && !fetch_phase) - 2'(word_push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read2_q <= '0;
    end else begin
      read2_q <= {read2_q[0], read2};
    end
  end

  always_ff @(posedge clk) begin
    read2_phase_q <= {read2_phase_q[0], fetch_phase};
  end

  logic clk_fetch_current;

  dnp_clock_gate #(.DRIVE(gate_drive(32))) u_cg_fetch_current (
    .clk         (clk),
    .enable      ((read2_q[1] & ~read2_phase_q[1]) | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_fetch_current)
  );

  always_ff @(posedge clk_fetch_current) begin
    fetch_current <= level2_rdata;
  end

  assign word_push = read2_q[1] & read2_phase_q[1];

  // Words ready for entry, two at most
  logic [1:0][63:0] word_queue;    // {row above, pending row}
  logic        word_put;
  logic        word_take;
  logic [63:0] word_head;
  logic [1:0]  clk_word_entry;

  for (genvar entry = 0; entry < 2; entry++) begin : g_word_entry
    dnp_clock_gate #(.DRIVE(gate_drive(64))) u_cg_word_entry (
      .clk         (clk),
      .enable      ((word_push & (word_put == 1'(entry))) | rst),
      .scan_enable (scan_en),
      .gated_clock (clk_word_entry[entry])
    );

    logic [63:0] entry_word;

    always_ff @(posedge clk_word_entry[entry]) begin
      entry_word <= {pending_first ? 32'd0 : level2_rdata, fetch_current};
    end

    assign word_queue[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_put   <= 1'b0;
      word_take  <= 1'b0;
      words_held <= '0;
    end else begin
      if (word_push) begin
        word_put <= ~word_put;
      end
      if (word_pop) begin
        word_take <= ~word_take;
      end
      words_held <= words_held + 2'(word_push) - 2'(word_pop);
    end
  end

  assign word_head = word_queue[word_take];

  // Entry on a grant, never beside a level-0 or level-1 entry
  assign entry2_valid = l2_grant & credit_ok[2] & (words_held != 2'd0) & ~filt_valid & ~entry1_valid;
  assign word_pop = entry2_valid & entry2_col[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_pending <= 1'b0;
      entry2_col <= '0;
    end else if (row_done) begin
      l2_pending <= 1'b1;
      entry2_col <= '0;
    end else if (entry2_valid) begin
      entry2_col <= entry2_col + 8'd1;
      if (entry2_col == width2_last) begin
        l2_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    level2_ce   = write2 | read2;
    level2_we   = write2;
    if (write2) begin
      level2_addr = {write_base, write2_addr};
    end else begin
      level2_addr = {pending_base ^ fetch_phase, fetch_word[6:0]};
    end
  end

  // ==========================================================================
  // NORMALS ENTRY
  // ==========================================================================

  always_comb begin
    nin_valid = filt_valid | entry1_valid | entry2_valid;
    if (entry1_valid) begin
      nin_level    = 2'd1;
      nin_col      = entry1_col;
      nin_row      = entry1_row;
      nin_depth    = entry1_depth;
      nin_up_depth = entry1_up;
    end else if (entry2_valid) begin
      nin_level    = 2'd2;
      nin_col      = {2'b00, entry2_col};
      nin_row      = {2'b00, pending_row};
      nin_depth    = word_head[16*entry2_col[0] +: 16];
      nin_up_depth = word_head[32+16*entry2_col[0] +: 16];
    end else begin
      nin_level    = 2'd0;
      nin_col      = filt_col;
      nin_row      = filt_row;
      nin_depth    = filt_depth;
      nin_up_depth = up0_depth;
    end
  end

  assign idle = ~(|word_start_line) & (read0_put == read0_take) & ~(|read0_q)
              & ~write0_pending & ~mean1_busy & ~(|read1_q)
              & ~write1_pending & ~entry1_valid & ~mean2_busy & ~write2
              & ~l2_pending & ~(|read2_q);

  // ==========================================================================
  // ASSERTIONS
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst)
    !(filt_valid && entry1_valid));

  assert property (@(posedge clk) disable iff (rst)
    !filt_valid || {1'b0, filt_row} < cfg_height);

  assert property (@(posedge clk) disable iff (rst)
    !entry2_valid || (sched_slot == 3'd2 && sched_period != 3'd4));

  // Address queue and its timing
  assert property (@(posedge clk) disable iff (rst)
    (read0_put - read0_take) <= 3'd4);

  assert property (@(posedge clk) disable iff (rst)
    !(filt_valid && filt_col[1:0] == 2'd0 && filt_row != 10'd0) || $past(read0_q[1]));

  // A word is written before the next pixel lands in it
  assert property (@(posedge clk) disable iff (rst)
    !(filt_valid && filt_col[1:0] == 2'd0 && write0_pending));

  assert property (@(posedge clk) disable iff (rst)
    !(level1_valid && level1_col[1:0] == 2'd0 && write1_pending));

  // A level-2 row is written only after the normals of the one before
  assert property (@(posedge clk) disable iff (rst)
    !(write2 && l2_pending));

endmodule
