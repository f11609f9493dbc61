// Scan shift test of the stitched keila_dnp netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 96;               // pattern bits checked at every scan output
  localparam real SHIFT_PERIOD_NS = 10.0;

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
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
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
    .m_axis_tready (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks run in phase at the shift period, so chain 7 on clk_in shifts with the others.
  always #(SHIFT_PERIOD_NS / 2.0) begin
    clk_core = ~clk_core;
    clk_in = ~clk_in;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  int seed = 1;
  string lengths;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths)) begin
      $error("SCAN FAIL: no +lengths= given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (length[chain]) length[chain] = 0;
    parse_lengths();
  end

  function automatic void parse_lengths();
    int chain = 0;
    int value = 0;
    for (int index = 0; index <= lengths.len(); index++) begin
      if (index == lengths.len() || lengths[index] == ",") begin
        if (chain < CHAINS)
          length[chain] = value;
        chain++;
        value = 0;
      end else begin
        value = 10 * value + (lengths[index] - "0");
      end
    end
    if (chain != CHAINS) begin
      $error("SCAN FAIL: %0d chain lengths given for %0d chains", chain, CHAINS);
      $finish;
    end
  endfunction

  // SHIFT AND COMPARE
  // After edge n the scan output holds the bit taken at edge n - length + 1, inverted once per
  // flop because SDFH has only QN.
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];

  initial begin
    int shifts;
    #1;
    foreach (length[chain]) begin
      if (length[chain] < 1) begin
        $error("SCAN FAIL: chain %0d has no recorded length", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
    end
    shifts = longest + MARGIN;
    $display("scan shift: %0d shifts at %0.1f ns, chains %s", shifts, SHIFT_PERIOD_NS, lengths);

    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count - 1 >= length[chain])
          compare(chain, edge_count - 1);
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
    end
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++)
      compare(chain, shifts);
    report();
  end

  function automatic void compare(int chain, int edge_count);
    logic expected;
    expected = pattern[chain][edge_count - length[chain]] ^ 1'(length[chain] % 2);
    checked[chain]++;
    if ($isunknown(scan_out[chain])) begin
      unknown[chain]++;
      errors[chain]++;
    end else if (scan_out[chain] !== expected) begin
      errors[chain]++;
    end
    if (errors[chain] == 1 && (scan_out[chain] !== expected))
      $display("chain %0d: first miss after edge %0d, expected %b, got %b", chain, edge_count,
               expected, scan_out[chain]);
  endfunction

  task automatic report();
    int failed = 0;
    $display("chain  length  clock     checked  errors  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %s  %7d  %6d  %7d", chain, length[chain],
               chain == 7 ? "clk_in  " : "clk_core", checked[chain], errors[chain], unknown[chain]);
      if (errors[chain] > 0 || checked[chain] < MARGIN)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    else
      $error("SCAN FAIL: %0d of %0d chains miss their pattern", failed, CHAINS);
    $finish;
  endtask

endmodule
