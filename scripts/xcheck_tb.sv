// Four-state reset test of the keila_dnp netlist from an all-X start.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real IN_PERIOD_NS = 1.666;
  localparam int IDLE_CYCLES = 400;         // clk_core cycles checked after the release

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_in = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_in_n = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic [7:0]   scan_out;

  keila_dnp dut (
    .clk_core      (clk_core),
    .clk_in        (clk_in),
    .rst_core_n    (rst_core_n),
    .rst_in_n      (rst_in_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.2;
    forever #(IN_PERIOD_NS / 2.0) clk_in = ~clk_in;
  end

  // RESET
  // Both resets are held for the specification's minimum, the longer of 16 clk_core and
  // 8 clk_in cycles, and nothing longer.
  real reset_ns;
  bit released = 1'b0;

  initial begin
    reset_ns = (16.0 * CORE_PERIOD_NS > 8.0 * IN_PERIOD_NS) ? 16.0 * CORE_PERIOD_NS : 8.0 * IN_PERIOD_NS;
    #0.5;
    rst_core_n = 1'b0;
    rst_in_n = 1'b0;
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    released = 1'b1;
    $display("xcheck: both resets held %0.3f ns from an all-X start, released at %0.3f ns",
             reset_ns, $realtime);
  end

  // CONTROL OUTPUTS
  int core_edges = 0;
  int in_edges = 0;
  int unknown_tvalid = 0;
  int unknown_tlast = 0;
  int unknown_tdest = 0;
  int unknown_tready = 0;

  always @(posedge clk_core) begin
    if (released) begin
      core_edges++;
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tdest}) && unknown_tvalid + unknown_tlast + unknown_tdest == 0)
        $display("xcheck: clk_core edge %0d after the release: m_axis_tvalid %b, tlast %b, tdest %b",
                 core_edges, m_axis_tvalid, m_axis_tlast, m_axis_tdest);
      unknown_tvalid += $isunknown(m_axis_tvalid);
      unknown_tlast += $isunknown(m_axis_tlast);
      unknown_tdest += $isunknown(m_axis_tdest);
    end
  end

  always @(posedge clk_in) begin
    if (released) begin
      in_edges++;
      if ($isunknown(s_axis_tready) && unknown_tready == 0)
        $display("xcheck: clk_in edge %0d after the release: s_axis_tready %b", in_edges, s_axis_tready);
      unknown_tready += $isunknown(s_axis_tready);
    end
  end

  // CLOCK GATE OUTPUTS
  // Every root and bank gate's output is read on both edges of clk_core from the release on.
  // The gate list comes from the netlist under test (scripts/xcheck_gates.tcl).
  xcheck_gates u_gates ();

  int gate_samples = 0;
  int unknown_gates = 0;
  string first_unknown_gate = "";

  always @(clk_core) begin
    if (released) begin
      gate_samples++;
      for (int g = 0; g < u_gates.COUNT; g++) begin
        if ($isunknown(u_gates.gated_clock[g])) begin
          if (unknown_gates == 0)
            first_unknown_gate = u_gates.name[g];
          unknown_gates++;
        end
      end
    end
  end

  // VERDICT
  initial begin
    int unknown;
    wait (released);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    #0.1;
    $display("output           edges  unknown  final");
    $display("m_axis_tvalid  %7d  %7d  %b", core_edges, unknown_tvalid, m_axis_tvalid);
    $display("m_axis_tlast   %7d  %7d  %b", core_edges, unknown_tlast, m_axis_tlast);
    $display("m_axis_tdest   %7d  %7d  %b", core_edges, unknown_tdest, m_axis_tdest);
    $display("s_axis_tready  %7d  %7d  %b", in_edges, unknown_tready, s_axis_tready);
    $display("clock gates    %7d  %7d  (%0d gates, both clk_core edges)", gate_samples, unknown_gates,
             u_gates.COUNT);
    if (unknown_gates > 0)
      $display("xcheck: first unknown clock gate output at %s", first_unknown_gate);
    unknown = unknown_tvalid + unknown_tlast + unknown_tdest + unknown_tready + unknown_gates;
    if (unknown == 0 && core_edges >= IDLE_CYCLES && in_edges > 0 && u_gates.COUNT > 0)
      $display("XCHECK PASS: no unknown control output or clock gate output in %0d clk_core cycles after reset",
               core_edges);
    else
      $error("XCHECK FAIL: %0d edges with an unknown control or clock gate output after reset", unknown);
    $finish;
  end

endmodule
