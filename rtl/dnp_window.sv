// Filter row memories, 5x6 depth window and pair issue.
module dnp_window #(
  parameter int FILTER_TAPS = 13
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [63:0]  grp_data,
  input  logic [10:0]  grp_row,
  input  logic [7:0]   grp_index,
  input  logic         grp_first,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic [2:0]   credit_ok,
  input  logic         l2_pending,
  output logic         issue,
  output logic [9:0]   issue_row,
  output logic [9:0]   issue_col,
  output logic [479:0] win_depth,
  output logic [2:0]   sched_slot,
  output logic [2:0]   sched_period,
  output logic         l2_grant,
  output logic         idle
);

  import dnp_pkg::*;

  logic        accept;
  logic        queue_room;
  logic [7:0]  last_index;
  logic        grp_below;            // flush row under the frame, carries no data
  logic        grp_clear;            // rows 0 and 1 clear of the flush reads

  logic        flush_active;         // reads of the two flush rows still to start
  logic        flush_second;         // flush row H + 1
  logic [7:0]  flush_index;
  logic        flush_start;

  logic        read_valid;
  logic [63:0] read_data;
  logic [10:0] read_row;
  logic [7:0]  read_index;
  logic        read_queued;          // group carries a centre row (input row 2 or later)
  logic        read_last;            // last group of its row
  logic        read_first;           // first group of a frame
  logic        read_flush;

  logic        write_valid;
  logic [63:0] write_data;
  logic [10:0] write_row;
  logic [7:0]  write_index;
  logic        write_queued;
  logic        write_last;
  logic        write_flush;

  logic        fill_valid;
  logic [63:0] fill_data;
  logic [10:0] fill_row;
  logic [7:0]  fill_index;
  logic        fill_last;
  logic        fill_second;          // group of flush row H + 1

  logic [3:0]  row_ce;
  logic [3:0]  row_we;
  logic [7:0]  row_addr;
  logic [63:0] row_rdata [4];
  logic [63:0] fill_rows [5];

  logic        head_valid;
  logic [63:0] head_rows [5];
  logic [9:0]  head_centre;
  logic [7:0]  head_index;
  logic        head_last;
  logic        spare_valid;
  logic [63:0] spare_rows [5];
  logic [9:0]  spare_centre;
  logic [7:0]  spare_index;
  logic        spare_last;
  logic [2:0]  queue_count;

  logic        half;                 // next pair is the right half of its group
  logic        border;               // right border of the row is next
  logic [9:0]  current_row;
  logic [7:0]  current_index;
  logic [15:0] window [5][6];

  logic        pair_ready;
  logic        pair_first;
  logic        pair_last;
  logic [9:0]  pair_row;
  logic        launch;
  logic        pause;
  logic        pop;
  logic        push_head;
  logic        push_spare;
  logic        frame_end;
  logic [1:0]  open_frames;

  logic        head_load;
  logic        clk_write;
  logic        clk_fill;
  logic        clk_head;
  logic        clk_spare;
  logic        clk_current;
  logic        clk_pair;

  // GROUP INPUT
  // Groups of input rows 0 and 1 only fill the memories, so they need no
  // queue place. Accepting them early lets a new frame load while the last
  // row of the previous one is still issuing.
  assign last_index = 8'(cfg_width[10:2] - 9'd1);
  assign queue_room = queue_count < 3'd2;

  // The two flush rows under a frame are zero, so the window drops them on
  // arrival and reads their groups itself at the issue pace. The next
  // frame's rows 0 and 1 can then load behind those reads instead of after
  // them, which would stall the issue for about 230 cycles at every frame.
  assign grp_below = grp_row >= cfg_height;

  // Row 0 overwrites row H - 4, which flush row H reads last, and row 1
  // overwrites row H - 3, which flush row H + 1 reads last.
  always_comb begin
    if (!flush_active) begin
      grp_clear = 1'b1;
    end else if (grp_row[0]) begin
      grp_clear = flush_second && flush_index > grp_index;
    end else begin
      grp_clear = flush_second || flush_index > grp_index;
    end
  end

  assign flush_start = flush_active && queue_room && !read_valid;
  assign grp_ready = !rst
                  && (grp_below
                      || (!read_valid && !flush_start
                          && (grp_row < 11'd2 ? grp_clear : queue_room)));
  assign accept = grp_valid && grp_ready && !grp_below;

  // FLUSH READS
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_second <= 1'b0;
      flush_index <= '0;
    end else if (accept && grp_row == cfg_height - 11'd1 && grp_index == last_index) begin
      flush_active <= 1'b1;
      flush_second <= 1'b0;
      flush_index <= '0;
    end else if (flush_start) begin
      flush_index <= (flush_index == last_index) ? 8'd0 : flush_index + 8'd1;
      if (flush_index == last_index) begin
        flush_active <= !flush_second;
        flush_second <= 1'b1;
      end
    end
  end

  // MEMORY PIPELINE
  // Each group reads all four memories in one cycle and writes its own row
  // in the next. Acceptance is blocked in the read cycle, so a read and a
  // write never share a cycle. Flush groups are never written.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      read_valid <= accept || flush_start;
      write_valid <= read_valid;
      fill_valid <= write_valid && write_queued;
    end
  end

  // The input registers load on grp_valid alone, which keeps grp_ready off
  // their enable path. read_valid decides whether the group is used. They
  // stay on the unit clock because a waiting group holds grp_valid high in
  // most cycles of a frame.
  always_ff @(posedge clk) begin
    if (flush_start) begin
      read_data <= '0;
      read_row <= flush_second ? cfg_height + 11'd1 : cfg_height;
      read_index <= flush_index;
      read_queued <= 1'b1;
      read_last <= flush_index == last_index;
      read_first <= 1'b0;
      read_flush <= 1'b1;
    end else if (grp_valid && !read_valid) begin
      read_data <= grp_data;
      read_row <= grp_row;
      read_index <= grp_index;
      read_queued <= grp_row >= 11'd2;
      read_last <= grp_index == last_index;
      read_first <= grp_first;
      read_flush <= 1'b0;
    end
  end

  // The later stages load only behind a valid group, since the memories and
  // the queue ignore them otherwise. A gated bank takes its input at every
  // edge that passes its gate, so the load condition appears only in the
  // enable. Banks without a reset also load during reset, when nothing reads
  // them.
  dnp_clock_gate #(
    .DRIVE (gate_drive(64 + 11 + 8 + 3))
  ) u_cg_write (
    .clk         (clk),
    .enable      (read_valid | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_data <= read_data;
    write_row <= read_row;
    write_index <= read_index;
    write_queued <= read_queued;
    write_last <= read_last;
    write_flush <= read_flush;
  end

  dnp_clock_gate #(
    .DRIVE (gate_drive(64 + 11 + 8 + 2))
  ) u_cg_fill (
    .clk         (clk),
    .enable      (write_valid | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_fill)
  );

  always_ff @(posedge clk_fill) begin
    fill_data <= write_data;
    fill_row <= write_row;
    fill_index <= write_index;
    fill_last <= write_last;
    fill_second <= write_flush && write_row != cfg_height;
  end

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      row_we[memory] = write_valid && !write_flush && write_row[1:0] == 2'(memory);
      row_ce[memory] = read_valid || row_we[memory];
    end
  end

  assign row_addr = write_valid ? write_index : read_index;

  // ROW MEMORIES
  dnp_sram_256x64 u_row0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (row_ce[0]),
    .we    (row_we[0]),
    .addr  (row_addr),
    .wdata (write_data),
    .rdata (row_rdata[0])
  );

  dnp_sram_256x64 u_row1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (row_ce[1]),
    .we    (row_we[1]),
    .addr  (row_addr),
    .wdata (write_data),
    .rdata (row_rdata[1])
  );

  dnp_sram_256x64 u_row2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (row_ce[2]),
    .we    (row_we[2]),
    .addr  (row_addr),
    .wdata (write_data),
    .rdata (row_rdata[2])
  );

  dnp_sram_256x64 u_row3 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (row_ce[3]),
    .we    (row_we[3]),
    .addr  (row_addr),
    .wdata (write_data),
    .rdata (row_rdata[3])
  );

  // GROUP COLUMNS
  // Window row k holds input row r-4+k, kept in memory (r+k) mod 4. Rows
  // above the frame, including those left by the previous frame, read as 0,
  // and so does flush row H, which is never written.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (fill_row < 11'(4 - k) || (k == 3 && fill_second)) begin
        fill_rows[k] = '0;
      end else begin
        fill_rows[k] = row_rdata[2'(fill_row[1:0] + 2'(k))];
      end
    end
    fill_rows[4] = fill_data;
  end

  // GROUP QUEUE
  assign queue_count = 3'(head_valid) + 3'(spare_valid)
                     + 3'(read_valid && read_queued)
                     + 3'(write_valid && write_queued)
                     + 3'(fill_valid);
  assign pop = launch && !half;
  assign push_head = fill_valid && (!head_valid || (pop && !spare_valid));
  assign push_spare = fill_valid && !push_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= push_head || (head_valid && !pop) || spare_valid;
      spare_valid <= push_spare || (spare_valid && !pop);
    end
  end

  assign head_load = push_head || pop;

  dnp_clock_gate #(
    .DRIVE (gate_drive(5 * 64 + 10 + 8 + 1))
  ) u_cg_head (
    .clk         (clk),
    .enable      (head_load | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_head)
  );

  always_ff @(posedge clk_head) begin
    if (push_head) begin
      head_rows <= fill_rows;
      head_centre <= 10'(fill_row - 11'd2);
      head_index <= fill_index;
      head_last <= fill_last;
    end else begin
      head_rows <= spare_rows;
      head_centre <= spare_centre;
      head_index <= spare_index;
      head_last <= spare_last;
    end
  end

  dnp_clock_gate #(
    .DRIVE (gate_drive(5 * 64 + 10 + 8 + 1))
  ) u_cg_spare (
    .clk         (clk),
    .enable      (push_spare | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_spare)
  );

  always_ff @(posedge clk_spare) begin
    spare_rows <= fill_rows;
    spare_centre <= 10'(fill_row - 11'd2);
    spare_index <= fill_index;
    spare_last <= fill_last;
  end

  // NEXT PAIR
  // A left half takes columns 2 and 3 of the head group (all four at the
  // start of a row) and retires it. A right half takes columns 0 and 1 of
  // the head, which is already the next group, or zeros at the right border.
  assign pair_ready = head_valid || (half && border);
  assign pair_first = !half && head_index == 8'd0;
  assign pair_last = half && border;
  assign pair_row = half ? current_row : head_centre;
  assign frame_end = launch && pair_last && current_row == 10'(cfg_height - 11'd1);

  dnp_schedule #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_schedule (
    .clk           (clk),
    .rst           (rst),
    .pair_ready    (pair_ready),
    .pair_first    (pair_first),
    .pair_last     (pair_last),
    .pair_row_mod4 (pair_row[1:0]),
    .frame_wide    (cfg_width >= 11'(dnp_pkg::SHORT_MIN_WIDTH)),
    .credit_ok     (credit_ok),
    .l2_pending    (l2_pending),
    .launch        (launch),
    .sched_slot    (sched_slot),
    .sched_period  (sched_period),
    .l2_grant      (l2_grant),
    .pause         (pause)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
      border <= 1'b0;
      issue <= 1'b0;
    end else begin
      issue <= launch;
      if (launch) begin
        half <= !half;
        if (half) begin
          border <= 1'b0;
        end else begin
          border <= head_last;
        end
      end
    end
  end

  dnp_clock_gate #(
    .DRIVE (gate_drive(10 + 8))
  ) u_cg_current (
    .clk         (clk),
    .enable      (pop | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_current)
  );

  always_ff @(posedge clk_current) begin
    current_row <= head_centre;
    current_index <= head_index;
  end

  // WINDOW REGISTER
  // launch comes straight from the schedule and the tile credits in the
  // cycle of the load, so it opens the gate without a register.
  dnp_clock_gate #(
    .DRIVE (gate_drive(5 * 6 * 16 + 10 + 10))
  ) u_cg_pair (
    .clk         (clk),
    .enable      (launch | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    if (rst) begin
      issue_row <= '0;
      issue_col <= '0;
    end else begin
      issue_row <= pair_row;
      if (half) begin
        issue_col <= {current_index, 2'b10};
      end else begin
        issue_col <= {head_index, 2'b00};
      end
    end
  end

  always_ff @(posedge clk_pair) begin
    for (int row = 0; row < 5; row++) begin
      if (pair_first) begin
        window[row][0] <= '0;
        window[row][1] <= '0;
        for (int column = 2; column < 6; column++) begin
          window[row][column] <= head_rows[row][16 * (column - 2) +: 16];
        end
      end else begin
        for (int column = 0; column < 4; column++) begin
          window[row][column] <= window[row][column + 2];
        end
        if (!half) begin
          window[row][4] <= head_rows[row][47:32];
          window[row][5] <= head_rows[row][63:48];
        end else if (border) begin
          window[row][4] <= '0;
          window[row][5] <= '0;
        end else begin
          window[row][4] <= head_rows[row][15:0];
          window[row][5] <= head_rows[row][31:16];
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 6; column++) begin
        win_depth[16 * (6 * row + column) +: 16] = window[row][column];
      end
    end
  end

  // FRAME STATE
  // A new frame can load while the previous one still issues, so up to two
  // frames are open at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_frames <= 2'd0;
    end else begin
      open_frames <= open_frames + 2'(read_valid && read_first) - 2'(frame_end);
    end
  end

  assign idle = open_frames == 2'd0
             && !read_valid
             && !write_valid
             && !fill_valid
             && !head_valid
             && !issue
             && !pause;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(read_valid && write_valid));
  assert property (@(posedge clk) disable iff (rst) !fill_valid || !(head_valid && spare_valid && !pop));
  assert property (@(posedge clk) disable iff (rst) !issue || sched_slot == 3'd0);
  assert property (@(posedge clk) disable iff (rst) !pop || head_valid);
  assert property (@(posedge clk) disable iff (rst) !(open_frames == 2'd3));
  assert property (@(posedge clk) disable iff (rst) !(accept && grp_row >= 11'd2) || !flush_active);
  assert property (@(posedge clk) disable iff (rst) !flush_active || open_frames != 2'd0);

endmodule
