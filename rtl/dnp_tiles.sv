// Tile buffers of the three levels, their writers and the place credits.
module dnp_tiles
  import dnp_pkg::*;
#(
  parameter bit RING = 1'b0   // tiles follow each other round each buffer
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue,
  input  logic [9:0]   issue_row,
  input  logic         nin_valid,
  input  logic [1:0]   nin_level,
  input  logic         pair_valid,
  input  logic [1:0]   pair_level,
  input  logic [127:0] pair_data,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  output logic [2:0]   credit_ok,
  output logic         tile_done,
  output logic [1:0]   tile_level,
  output logic         tile_half,
  output logic [6:0]   tile_last,
  input  logic         read_request,
  input  logic [1:0]   read_level,
  input  logic [7:0]   read_address,
  input  logic         read_tile_end,
  output logic         read_accept,
  output logic [127:0] read_data,
  output logic         idle
);

  // ==========================================================================
  // TILE WRITERS
  // ==========================================================================

  logic [2:0]  write_hit;
  logic [7:0]  write_place [3];   // next place of each ring
  logic [7:0]  place;             // place of the pair written now
  logic [9:0]  pair_col;
  logic [9:0]  pair_row;
  logic [9:0]  last_col [3];
  logic [9:0]  last_row [3];
  logic        frame_end;         // last pair of its level in the frame
  logic [6:0]  open_pairs [3];    // pairs written to the open tile of each ring
  logic        tile_full;

  // Frame sizes per level, registered because the configuration only
  // changes while the block is idle. They run on the gated clock, which opens
  // before the start of frame, because nothing reads them between frames.
  always_ff @(posedge gclk) begin
    for (int l = 0; l < 3; l++) begin
      last_col[l] <= 10'((cfg_width >> l) - 11'd1);
      last_row[l] <= 10'((cfg_height >> l) - 11'd1);
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      write_hit[l] = pair_valid & (pair_level == 2'(l));
    end
  end

  assign place        = write_place[pair_level];
  assign pair_col     = pair_data[109:100];
  assign pair_row     = pair_data[119:110];
  assign frame_end    = (pair_col == last_col[pair_level]) & (pair_row == last_row[pair_level]);

  // Write places
  logic clk_place;

  dnp_clock_gate #(.DRIVE(gate_drive(24))) u_cg_place (
    .clk         (gclk),
    .enable      (pair_valid | rst),
    .scan_enable (scan_en),
    .gated_clock (clk_place)
  );

  // In halves, a tile closed by the frame's last pair sends the writer to the
  // other half. In a ring the next tile starts at the next place.
  always_ff @(posedge clk_place) begin
    if (rst) begin
      for (int l = 0; l < 3; l++) begin
        write_place[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (write_hit[l]) begin
          if (frame_end && !RING) begin
            write_place[l] <= {~write_place[l][7], 7'd0};
          end else begin
            write_place[l] <= write_place[l] + 8'd1;
          end
        end
      end
    end
  end

  // Open tiles
  if (RING) begin : g_open
    always_ff @(posedge clk_place) begin
      if (rst) begin
        for (int l = 0; l < 3; l++) begin
          open_pairs[l] <= '0;
        end
      end else begin
        for (int l = 0; l < 3; l++) begin
          if (write_hit[l]) begin
            open_pairs[l] <= frame_end ? 7'd0 : open_pairs[l] + 7'd1;
          end
        end
      end
    end
  end else begin : g_no_open
    always_comb begin
      for (int l = 0; l < 3; l++) begin
        open_pairs[l] = '0;
      end
    end
  end

  assign tile_full  = RING ? open_pairs[pair_level] == 7'd127 : place[6:0] == 7'd127;
  assign tile_done  = pair_valid & (frame_end | tile_full);
  assign tile_level = pair_level;
  assign tile_half  = place[7];
  assign tile_last  = RING ? open_pairs[pair_level] : place[6:0];

  // ==========================================================================
  // TILE MEMORIES
  // ==========================================================================

  // A write takes the cycle and the drain's read waits
  logic [2:0]   tile_ce;
  logic [7:0]   tile_addr [3];
  logic [127:0] tile_rdata [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      tile_ce[l]   = write_hit[l] | (read_request & (read_level == 2'(l)));
      tile_addr[l] = write_hit[l] ? write_place[l] : read_address;
    end
  end

  assign read_accept = read_request & ~write_hit[read_level];

  dnp_sram_256x128 u_tile0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (tile_ce[0]),
    .we    (write_hit[0]),
    .addr  (tile_addr[0]),
    .wdata (pair_data),
    .rdata (tile_rdata[0])
  );

  dnp_sram_256x128 u_tile1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (tile_ce[1]),
    .we    (write_hit[1]),
    .addr  (tile_addr[1]),
    .wdata (pair_data),
    .rdata (tile_rdata[1])
  );

  dnp_sram_256x128 u_tile2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (tile_ce[2]),
    .we    (write_hit[2]),
    .addr  (tile_addr[2]),
    .wdata (pair_data),
    .rdata (tile_rdata[2])
  );

  // Read data, two cycles after the accepted read
  logic [1:0] read_level_q [2];

  always_ff @(posedge clk) begin
    read_level_q[0] <= read_level;
    read_level_q[1] <= read_level_q[0];
  end

  assign read_data = tile_rdata[read_level_q[1]];

  // ==========================================================================
  // FRAME ENDS OF THE RESERVATIONS
  // ==========================================================================

  // Pairs issued in the current row, to find the frame's last issue
  logic [8:0] row_pairs;
  logic       row_end;
  logic       frame_last_issue;

  assign row_end          = row_pairs == last_col[1][8:0];
  assign frame_last_issue = issue & row_end & (issue_row == last_row[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_pairs <= '0;
    end else if (issue) begin
      row_pairs <= row_end ? 9'd0 : row_pairs + 9'd1;
    end
  end

  // Level-2 entries counted in raster order
  logic       entry2;
  logic [7:0] entry2_col;
  logic [7:0] entry2_row;
  logic       entry2_row_end;
  logic       frame_last_entry2;

  assign entry2            = nin_valid & (nin_level == 2'd2);
  assign entry2_row_end    = entry2_col == last_col[2][7:0];
  assign frame_last_entry2 = entry2 & entry2_row_end & (entry2_row == last_row[2][7:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry2_col <= '0;
      entry2_row <= '0;
    end else if (entry2) begin
      if (entry2_row_end) begin
        entry2_col <= '0;
        entry2_row <= frame_last_entry2 ? 8'd0 : entry2_row + 8'd1;
      end else begin
        entry2_col <= entry2_col + 8'd1;
      end
    end
  end

  // ==========================================================================
  // PLACE CREDITS
  // ==========================================================================

  // Free places count down on each reservation and up on each drain read.
  // In halves, a frame's last reservation at a level also charges the unused
  // places of its last tile, which the writer skips, and the drain's read of
  // that tile's last pair returns them. Charging at the reservation rather
  // than at the write lets the next frame issue behind the last pair at once.
  // The count is signed because that charge can take it below zero when the
  // tile two back is still draining, and a negative count holds reservations
  // until the drain has returned the places. A ring skips no places, so it
  // charges nothing and every read returns one place.
  logic signed [9:0] free_places [3];
  logic [8:0] in_flight [3];      // reserved, not yet written
  logic [6:0] reserved_place [3]; // place of the next reservation within its tile
  logic [1:0] reserve [3];
  logic [7:0] release_count [3];
  logic [6:0] reserved_next [3];
  logic [6:0] charge [3];
  logic [2:0] frame_last;
  logic [2:0] frame_close;        // last reservation of the frame at a level
  logic signed [9:0] free_next [3];
  logic [7:0] release_q [3];

  assign frame_last = {frame_last_entry2, frame_last_issue, frame_last_issue};

  always_comb begin
    reserve[0] = issue ? 2'd2 : 2'd0;
    reserve[1] = 2'(issue & issue_row[0]);
    reserve[2] = 2'(entry2);
    for (int l = 0; l < 3; l++) begin
      if (read_accept && read_level == 2'(l)) begin
        release_count[l] = (read_tile_end && !RING) ? 8'd128 - 8'(read_address[6:0]) : 8'd1;
      end else begin
        release_count[l] = 8'd0;
      end
      reserved_next[l] = reserved_place[l] + 7'(reserve[l]);
      frame_close[l] = frame_last[l] && reserve[l] != 2'd0;
      if (frame_close[l] && !RING) begin
        charge[l] = 7'd0 - reserved_next[l];
      end else begin
        charge[l] = 7'd0;
      end
      free_next[l] = free_places[l] - 10'(reserve[l]) + 10'(release_q[l]) - 10'(charge[l]);
    end
  end

  // Releases reach the counters a cycle late, to keep the read grant out of
  // the counter adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 3; l++) begin
        release_q[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        release_q[l] <= release_count[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 3; l++) begin
        free_places[l]    <= 10'sd256;
        in_flight[l]      <= '0;
        reserved_place[l] <= '0;
      end
      credit_ok <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        free_places[l]    <= free_next[l];
        in_flight[l]      <= in_flight[l] + 9'(reserve[l]) - 9'(write_hit[l]);
        reserved_place[l] <= frame_close[l] ? 7'd0 : reserved_next[l];
      end
      credit_ok[0] <= free_next[0] >= 10'sd2;
      credit_ok[1] <= free_next[1] > 10'sd0;
      credit_ok[2] <= free_next[2] > 10'sd0;
    end
  end

  // Between frames a ring's write places can stand anywhere, so its idle
  // reads the open tiles' pair counts.
  assign idle = RING
              ? (in_flight[0] == 9'd0) & (in_flight[1] == 9'd0) & (in_flight[2] == 9'd0)
                & (open_pairs[0] == 7'd0) & (open_pairs[1] == 7'd0) & (open_pairs[2] == 7'd0)
              : (in_flight[0] == 9'd0) & (in_flight[1] == 9'd0) & (in_flight[2] == 9'd0)
                & (write_place[0][6:0] == 7'd0) & (write_place[1][6:0] == 7'd0)
                & (write_place[2][6:0] == 7'd0);

  // ==========================================================================
  // ASSERTIONS
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst)
    !issue || (credit_ok[0] && (!issue_row[0] || credit_ok[1])));

  assert property (@(posedge clk) disable iff (rst)
    !entry2 || credit_ok[2]);

  logic pair_reserved;
  logic places_in_range;

  assign pair_reserved   = (pair_level != 2'd3) && (in_flight[pair_level] != 9'd0);
  assign places_in_range = (free_places[0] <= 10'sd256) && (free_places[0] >= -10'sd127)
                        && (free_places[1] <= 10'sd256) && (free_places[1] >= -10'sd127)
                        && (free_places[2] <= 10'sd256) && (free_places[2] >= -10'sd127);

  assert property (@(posedge clk) disable iff (rst)
    !pair_valid || pair_reserved);

  assert property (@(posedge clk) disable iff (rst)
    places_in_range);

  // Free count of a ring
  assert property (@(posedge clk) disable iff (rst)
    !RING || ((free_places[0] >= 10'sd0) && (free_places[1] >= 10'sd0) && (free_places[2] >= 10'sd0)));

  // Written and completed places not yet read. Places are written and read in
  // order round each buffer, so a write while 256 places are unread would
  // overwrite one, and a read with no completed place left would read an open
  // tile. The counters are left out of synthesis, which would keep them as
  // registers.
`ifndef SYNTHESIS
  logic [8:0] unread_places [3];
  logic [8:0] complete_places [3];
  logic [7:0] written_pairs [3];  // of the open tile, counted apart from the writer
  logic [2:0] tile_written;
  logic [2:0] read_hit;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      read_hit[l]     = read_accept & (read_level == 2'(l));
      tile_written[l] = write_hit[l] & (frame_end | (written_pairs[l] == 8'd127));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 3; l++) begin
        unread_places[l]   <= '0;
        complete_places[l] <= '0;
        written_pairs[l]   <= '0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        unread_places[l] <= unread_places[l] + 9'(write_hit[l]) - 9'(read_hit[l]);
        complete_places[l] <= complete_places[l] - 9'(read_hit[l])
                            + (tile_written[l] ? 9'(written_pairs[l]) + 9'd1 : 9'd0);
        if (write_hit[l]) begin
          written_pairs[l] <= tile_written[l] ? 8'd0 : written_pairs[l] + 8'd1;
        end
      end
    end
  end

  // A ring is read in the order it was written
  logic [7:0] oldest_place [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 3; l++) begin
        oldest_place[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (read_hit[l]) begin
          oldest_place[l] <= oldest_place[l] + 8'd1;
        end
      end
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_order
    assert property (@(posedge clk) disable iff (rst)
      !RING || !read_hit[l] || read_address == oldest_place[l]);

    assert property (@(posedge clk) disable iff (rst)
      !write_hit[l] || unread_places[l] < 9'd256);

    assert property (@(posedge clk) disable iff (rst)
      !read_hit[l] || complete_places[l] != 9'd0);
  end
`endif

endmodule
