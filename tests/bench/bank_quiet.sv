// HOLD TERMS OF THE BLOCK
// Counted on clk_core from the values before each edge, so that at the falling edge after a
// rising edge they describe the cycles that led up to it.
module bank_quiet #(
  parameter int HELD_CYCLES = 2,
  parameter int SETTLE_CYCLES = 12
) (
  input logic clk_core,
  input logic rst,
  input logic dp_idle,
  input logic filter_idle,
  input logic head_valid,
  input logic packet_open,
  input logic output_valid
);

  logic [3:0] idle_cycles;        // datapath idle, out of reset
  logic [3:0] quiet_cycles;       // also nothing in the FIFO, no packet open, no output
  logic       filter_working;     // filter busy, out of reset
  logic       datapath_held;
  logic       between_frames;

  always_ff @(posedge clk_core) begin
    if (rst || !dp_idle) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 4'(HELD_CYCLES)) begin
      idle_cycles <= idle_cycles + 4'd1;
    end

    filter_working <= !rst && !filter_idle;

    if (rst || !dp_idle || head_valid || packet_open || output_valid) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 4'(SETTLE_CYCLES)) begin
      quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

  assign datapath_held = idle_cycles == 4'(HELD_CYCLES);
  assign between_frames = quiet_cycles == 4'(SETTLE_CYCLES);

  // Cycles judged, so that a run shows the check was not idle itself
  int held_count;
  int between_count;

  always @(negedge clk_core) begin
    held_count <= held_count + int'(datapath_held && !between_frames);
    between_count <= between_count + int'(between_frames);
  end

  final begin
    $display("bank quiet: %0d cycles judged with the datapath idle, %0d between frames",
             held_count, between_count);
  end

endmodule

// ONE CLOCK GATE
module bank_quiet_gate (
  input logic gated_clock
);

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  string place;
  bit    root;                    // root gate beside the clock pin
  bit    free;                    // bank gate on the free clock
  bit    copies;                  // the filter's configuration copies
  int    edges;
  int    edges_seen;

  initial begin
    place = $sformatf("%m");
    root = contains(place, ".dut.u_cg_");
    free = contains(place, ".dut.u_ingress.") || contains(place, ".dut.u_tiles.u_tile");
    // The filter's configuration copies reload in every cycle in which the filter is idle
    // and its root clock runs, so that they take new tables in the warm-up before a frame.
    // They hold while the filter works instead.
    copies = contains(place, ".dut.u_filter.u_cg_config.");
  end

  always @(posedge gated_clock) begin
    edges <= edges + 1;
  end

  always @(negedge keila_dnp.clk_core) begin
    if (edges != edges_seen) begin
      if (keila_dnp.u_bank_quiet.between_frames) begin
        $error("bank quiet: gate passed a clock edge between frames");
      end else if (copies && keila_dnp.u_bank_quiet.filter_working) begin
        $error("bank quiet: gate passed a clock edge while the filter was working");
      end else if (!root && !free && !copies && keila_dnp.u_bank_quiet.datapath_held) begin
        $error("bank quiet: gate passed a clock edge while the datapath was idle");
      end
    end
    edges_seen <= edges;
  end

endmodule

bind keila_dnp bank_quiet u_bank_quiet (
  .clk_core     (clk_core),
  .rst          (rst),
  .dp_idle      (dp_idle),
  .filter_idle  (filter_idle),
  .head_valid   (u_ingress.head_valid),
  .packet_open  (u_ingress.u_decoder.packet_q),
  .output_valid (m_axis_tvalid)
);

bind dnp_clock_gate bank_quiet_gate u_bank_quiet (
  .gated_clock (gated_clock)
);
