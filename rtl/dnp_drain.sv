// Completed-tile queue, tile reads and the output stream.
module dnp_drain #(
  parameter int SKID_ENTRIES = 2,  // three give one read a cycle
  parameter bit RING = 1'b0        // tiles follow each other round each buffer
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         tile_done,
  input  logic [1:0]   tile_level,
  input  logic         tile_half,
  input  logic [6:0]   tile_last,
  output logic         read_request,
  output logic [1:0]   read_level,
  output logic [7:0]   read_address,
  output logic         read_tile_end,
  input  logic         read_accept,
  input  logic [127:0] read_data,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         rst_async
);

  // ==========================================================================
  // COMPLETED TILES
  // ==========================================================================

  // Tiles complete at most one a cycle, so the queue keeps their order and
  // two levels never tie. Buffers in halves hold two tiles each, so six
  // entries suffice. A ring can also hold short last tiles of two frames,
  // and its queue has sixteen entries.
  localparam int QUEUE_BITS = RING ? 4 : 3;

  logic [9:0] tile_queue [2**QUEUE_BITS];   // {level, half, last index}
  logic [QUEUE_BITS:0]   queue_put;
  logic [QUEUE_BITS:0]   queue_take;
  logic                  queue_empty;
  logic [9:0]            queue_head;

  always_ff @(posedge clk) begin
    if (tile_done) begin
      tile_queue[queue_put[QUEUE_BITS-1:0]] <= {tile_level, tile_half, tile_last};
    end
  end

  assign queue_empty = queue_put == queue_take;
  assign queue_head  = tile_queue[queue_take[QUEUE_BITS-1:0]];

  // Tile being read
  logic       current_valid;
  logic [1:0] current_level;
  logic       current_half;
  logic [6:0] current_last;
  logic [6:0] current_index;
  logic       accepted;
  logic       tile_finished;
  logic       load_tile;

  assign accepted      = read_request & read_accept;
  assign tile_finished = accepted & read_tile_end;
  assign load_tile     = ~queue_empty & (~current_valid | tile_finished);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_put  <= '0;
      queue_take <= '0;
    end else begin
      if (tile_done) begin
        queue_put <= queue_put + (QUEUE_BITS + 1)'(1);
      end
      if (load_tile) begin
        queue_take <= queue_take + (QUEUE_BITS + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_index <= '0;
    end else if (load_tile) begin
      current_valid <= 1'b1;
      current_index <= '0;
    end else if (tile_finished) begin
      current_valid <= 1'b0;
    end else if (accepted) begin
      current_index <= current_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tile) begin
      {current_level, current_half, current_last} <= queue_head;
    end
  end

  // Ring read places. Each level's next tile starts where its last one
  // ended, and a tile that follows one of its own level at once takes the
  // place past the read in flight.
  logic [7:0] read_place [3];     // first unread place of each ring
  logic [7:0] current_place;
  logic [7:0] next_place;
  logic [7:0] head_place;

  assign next_place = current_place + 8'd1;
  assign head_place = (tile_finished && queue_head[9:8] == current_level)
                    ? next_place : read_place[queue_head[9:8]];

  if (RING) begin : g_ring
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int l = 0; l < 3; l++) begin
          read_place[l] <= '0;
        end
      end else if (tile_finished) begin
        read_place[current_level] <= next_place;
      end
    end

    always_ff @(posedge clk) begin
      if (load_tile) begin
        current_place <= head_place;
      end else if (accepted) begin
        current_place <= next_place;
      end
    end
  end else begin : g_halves
    always_comb begin
      for (int l = 0; l < 3; l++) begin
        read_place[l] = '0;
      end
      current_place = '0;
    end
  end

  // ==========================================================================
  // TILE READS
  // ==========================================================================

  // A read is sent only when the output register, the skid entries and
  // the reads in flight leave room for its data, because read data cannot
  // be held back. This keeps m_axis_tready out of the read path.
  logic [SKID_ENTRIES-1:0] skid_valid;
  logic       out_free;
  logic [1:0] accepted_q;
  logic [1:0] return_level_q [2];
  logic [1:0] return_last_q;
  logic [2:0] occupancy;

  always_comb begin
    occupancy = 3'(m_axis_tvalid);
    for (int i = 0; i < SKID_ENTRIES; i++) begin
      occupancy = occupancy + 3'(skid_valid[i]);
    end
    occupancy = occupancy + 3'(accepted_q[0]) + 3'(accepted_q[1]);
  end

  assign read_request  = current_valid & (occupancy < 3'(SKID_ENTRIES + 1));
  assign read_level    = current_level;
  assign read_address  = RING ? current_place : {current_half, current_index};
  assign read_tile_end = current_index == current_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= '0;
    end else begin
      accepted_q <= {accepted_q[0], accepted};
    end
  end

  always_ff @(posedge clk) begin
    return_level_q[0] <= current_level;
    return_level_q[1] <= return_level_q[0];
    return_last_q     <= {return_last_q[0], read_tile_end};
  end

  // ==========================================================================
  // OUTPUT SKID BUFFER
  // ==========================================================================

  // Entry 0 is the oldest, and the valid entries always form a prefix.
  // Each register's next value is formed twice, for a free and for a held
  // output register, and out_free picks one at the end, so that
  // m_axis_tready passes one gate and the select buffers only.
  logic         return_valid;
  logic [130:0] return_beat;      // {level, last, pair}
  logic [130:0] skid_beat [SKID_ENTRIES];
  logic [127:0] out_data;
  logic [2:0]   out_control;    // tdest and tlast

  assign return_valid = accepted_q[1];
  assign return_beat  = {return_level_q[1], return_last_q[1], read_data};
  assign out_free     = ~m_axis_tvalid | m_axis_tready;

  // Output register free: it takes entry 0 or the returning beat
  logic                    free_out_valid;
  logic [SKID_ENTRIES-1:0] free_skid_valid;
  logic [130:0]            free_out_beat;
  logic [130:0]            free_skid_beat [SKID_ENTRIES];

  // Output register held: a returning beat goes to the first empty entry
  logic [SKID_ENTRIES-1:0] held_skid_valid;
  logic [130:0]            held_skid_beat [SKID_ENTRIES];

  always_comb begin
    free_out_valid = skid_valid[0] | return_valid;
    free_out_beat  = skid_valid[0] ? skid_beat[0] : return_beat;
    for (int i = 0; i < SKID_ENTRIES; i++) begin
      if (i + 1 < SKID_ENTRIES) begin
        free_skid_valid[i] = skid_valid[i] & (skid_valid[i + 1] | return_valid);
        free_skid_beat[i]  = skid_valid[i + 1] ? skid_beat[i + 1] : return_beat;
      end else begin
        free_skid_valid[i] = (&skid_valid) & return_valid;
        free_skid_beat[i]  = return_beat;
      end
      if (i == 0) begin
        held_skid_valid[i] = skid_valid[i] | return_valid;
        held_skid_beat[i]  = skid_valid[i] ? skid_beat[i] : return_beat;
      end else begin
        held_skid_valid[i] = skid_valid[i] | (skid_valid[i - 1] & return_valid);
        held_skid_beat[i]  = (skid_valid[i - 1] & ~skid_valid[i]) ? return_beat : skid_beat[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= out_free ? free_skid_valid : held_skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_ENTRIES; i++) begin
      skid_beat[i] <= out_free ? free_skid_beat[i] : held_skid_beat[i];
    end
    out_data <= out_free ? free_out_beat[127:0] : out_data;
  end

  // TDEST and TLAST are cleared by reset and while no beat is offered, so that no control
  // output is ever unknown, even before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_control <= '0;
    end else if (out_free) begin
      out_control <= free_out_valid ? free_out_beat[130:128] : 3'b000;
    end
  end

  assign {m_axis_tdest, m_axis_tlast} = out_control;
  assign m_axis_tdata = out_data;

  // m_axis_tvalid is one of the two flops of the block with an asynchronous
  // clear, so that it falls as soon as the core reset is asserted.
  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) begin
      m_axis_tvalid <= 1'b0;
    end else if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= out_free ? free_out_valid : 1'b1;
    end
  end

  // ==========================================================================
  // ASSERTIONS
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst)
    (queue_put - queue_take) <= (RING ? (QUEUE_BITS + 1)'(16) : (QUEUE_BITS + 1)'(6)));

  // Read credits keep the skid entries from overflowing
  assert property (@(posedge clk) disable iff (rst)
    !(return_valid && !out_free && skid_valid[SKID_ENTRIES-1]));

  // A waiting beat stays as it is
  assert property (@(posedge clk) disable iff (rst)
    !($past(m_axis_tvalid) && !$past(m_axis_tready))
    || (m_axis_tvalid && m_axis_tdata == $past(m_axis_tdata)
        && m_axis_tdest == $past(m_axis_tdest) && m_axis_tlast == $past(m_axis_tlast)));

endmodule
