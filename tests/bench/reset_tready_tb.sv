`timescale 1ns / 1ps

module reset_tready_tb;

  // TRIAL SETTINGS
  localparam int PHASES = 12;
  localparam int REPEATS = 4;
  localparam int TRIALS = PHASES * REPEATS;
  localparam int EDGE_GUARD_PS = 5;         // keeps reset edges clear of clk_in rising edges
  localparam int CLEAR_CHECK_PS = 1000;     // s_axis_tready must be low this soon after the assertion
  localparam int RISE_LIMIT = 40;           // clk_in edges from the release to s_axis_tready high
  localparam int RISE_IN_CYCLES = 10;       // specified rise, in clk_in and clk_core cycles
  localparam int RISE_CORE_CYCLES = 4;
  localparam int FLOW_EDGES = 12;           // beats taken in a row before each assertion
  localparam int FLOW_LIMIT = 200;          // clk_in edges allowed for the stream to flow again
  localparam int HOLD_STEP_PS = 250;        // extra reset length per repeat, moves the release phase
  localparam int MAX_PRINTED = 60;

  localparam logic [1:0] USER_HEADER = 2'b11;
  localparam logic [1:0] USER_PAYLOAD = 2'b10;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_in = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_in_n = 1'b1;
  logic [63:0]  s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = USER_PAYLOAD;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  keila_dnp dut (
    .clk_core      (clk_core),
    .clk_in        (clk_in),
    .rst_core_n    (rst_core_n),
    .rst_in_n      (rst_in_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK PERIODS
  real core_period_ns = 0.943;
  real in_period_ns = 1.666;
  int core_ps = 0;
  int in_ps = 0;
  int in_start_ps = 1000;                   // first rising edge of clk_in
  int reset_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("in_period_ns=%f", in_period_ns));
    core_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    in_ps = $rtoi(in_period_ns * 1000.0 + 0.5);
    reset_ps = (16 * core_ps > 8 * in_ps) ? 16 * core_ps : 8 * in_ps;
    $display("reset_tready: clk_core %0.3f ns, clk_in %0.3f ns, minimum reset %0.3f ns, %0d phases, %0d repeats",
             core_ps / 1000.0, in_ps / 1000.0, reset_ps / 1000.0, PHASES, REPEATS);
  end

  // CLOCKS
  initial begin
    wait (core_ps > 0);
    forever begin
      #((core_ps / 2) / 1000.0) clk_core = 1'b1;
      #((core_ps - core_ps / 2) / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin
    wait (in_ps > 0);
    #(in_start_ps / 1000.0);
    forever begin
      clk_in = 1'b1;
      #((in_ps / 2) / 1000.0) clk_in = 1'b0;
      #((in_ps - in_ps / 2) / 1000.0);
    end
  end

  // A reset edge that lands on a clk_in rising edge would race the sampler, so it is moved a
  // few picoseconds later.
  function automatic int clear_of_edge(int delay_ps);
    longint at_ps;
    longint phase_ps;
    at_ps = longint'($realtime * 1000.0 + 0.5) + delay_ps - in_start_ps;
    phase_ps = at_ps % in_ps;
    if (phase_ps < EDGE_GUARD_PS || phase_ps > in_ps - EDGE_GUARD_PS)
      return delay_ps + 2 * EDGE_GUARD_PS;
    return delay_ps;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // TRIAL STATE
  bit checking = 1'b0;                      // from the end of the first reset
  int phase = -1;                           // phase under trial
  int phase_offset_ps [PHASES];
  bit rising = 1'b0;                        // released, s_axis_tready not yet high
  int rise_edges = 0;

  int trials [PHASES];
  int taken_in_reset [PHASES];
  int trials_with_take [PHASES];
  int rise_min [PHASES];
  int rise_max [PHASES];
  int rise_worst = 0;
  realtime released_at = 0;
  realtime first_beat_worst = 0;            // from the release to the first beat taken
  int missed_preconditions = 0;
  int judged = 0;

  // RISE TIME
  // s_axis_tready rises at a clk_in edge, so the first beat is taken one clk_in cycle after the
  // specified rise time at the latest.
  function automatic void check_rise(realtime first_beat);
    realtime limit;
    limit = ((RISE_IN_CYCLES + 1) * in_ps + RISE_CORE_CYCLES * core_ps) / 1000.0;
    if (first_beat > first_beat_worst)
      first_beat_worst = first_beat;
    if (first_beat > limit)
      fail($sformatf("phase %0d: first beat %0.3f ns after the release of rst_core_n, over the %0.3f ns that the rise allows",
                     phase, first_beat, limit));
  endfunction

  // SAMPLER
  // Values are read on the rising edge before the design's registers update, so they are the
  // ones that the edge acts on.
  bit ready_at_edge = 1'b0;
  bit beat_taken = 1'b0;
  int flow_edges = 0;                       // consecutive edges with a beat taken

  always @(posedge clk_in) begin
    if (checking) begin
      if ($isunknown(s_axis_tready))
        fail($sformatf("phase %0d: s_axis_tready is %b at a clk_in edge", phase, s_axis_tready));

      if (!rst_core_n) begin
        if (s_axis_tready === 1'b1 && s_axis_tvalid) begin
          taken_in_reset[phase]++;
          fail($sformatf("phase %0d: beat %016h taken while rst_core_n is low", phase, s_axis_tdata));
        end
      end else if (rising) begin
        rise_edges++;
        if (s_axis_tready === 1'b1) begin
          rising = 1'b0;
          check_rise($realtime - released_at);
        end
      end
    end

    ready_at_edge = s_axis_tready === 1'b1;
    beat_taken = s_axis_tvalid && ready_at_edge;
    flow_edges = beat_taken ? flow_edges + 1 : 0;
  end

  always @(s_axis_tready)
    if (checking && $isunknown(s_axis_tready))
      fail($sformatf("phase %0d: s_axis_tready went to %b", phase, s_axis_tready));

  // INPUT DRIVER
  // A repeating group of twelve beats that the decoder takes at once: four payload beats with
  // no packet open, a packet of unknown target 0 with six payload beats, and an empty packet of
  // unknown target 15.
  int beat_index = 0;
  bit streaming = 1'b0;

  function automatic void set_beat(int index);
    int slot;
    slot = index % 12;
    s_axis_tdata = {32'(index), 32'h0};
    s_axis_tlast = 1'b0;
    s_axis_tuser = USER_PAYLOAD;
    if (slot == 3) begin
      s_axis_tlast = 1'b1;
    end else if (slot == 4) begin
      s_axis_tuser = USER_HEADER;
      s_axis_tdata[23:0] = {8'd6, 12'd0, 4'd0};
    end else if (slot == 10) begin
      s_axis_tlast = 1'b1;
    end else if (slot == 11) begin
      s_axis_tuser = USER_HEADER;
      s_axis_tdata[23:0] = {8'd0, 12'd0, 4'd15};
      s_axis_tlast = 1'b1;
    end
  endfunction

  always @(negedge clk_in) begin
    if (streaming) begin
      if (s_axis_tvalid && beat_taken) begin
        beat_index++;
        set_beat(beat_index);
      end
      s_axis_tvalid = 1'b1;
    end
  end

  // TRIALS
  task automatic wait_for_flow(int edges, string where);
    int waited;
    waited = 0;
    while (flow_edges < edges) begin
      @(negedge clk_in);
      waited++;
      if (waited > FLOW_LIMIT) begin
        fail($sformatf("%s: fewer than %0d beats taken in a row in %0d clk_in cycles", where, edges,
                       FLOW_LIMIT));
        return;
      end
    end
  endtask

  task automatic run_trial(int k, int r);
    int hold_ps;
    int release_delay_ps;
    realtime asserted_at;

    wait_for_flow(FLOW_EDGES + r, $sformatf("phase %0d repeat %0d", k, r));

    @(posedge clk_in);
    #(phase_offset_ps[k] / 1000.0);
    if (!ready_at_edge || !beat_taken) begin
      missed_preconditions++;
      fail($sformatf("phase %0d repeat %0d: s_axis_tready low at the last clk_in edge before the assertion",
                     k, r));
    end

    // ASSERTION
    phase = k;
    rst_core_n = 1'b0;
    asserted_at = $realtime;
    #(CLEAR_CHECK_PS / 1000.0);
    if (s_axis_tready !== 1'b0)
      fail($sformatf("phase %0d repeat %0d: s_axis_tready is %b %0d ps after rst_core_n fell at %0.3f ns",
                     k, r, s_axis_tready, CLEAR_CHECK_PS, asserted_at));

    // RELEASE
    hold_ps = reset_ps + r * HOLD_STEP_PS;
    release_delay_ps = clear_of_edge(hold_ps - CLEAR_CHECK_PS);
    #(release_delay_ps / 1000.0);
    rise_edges = 0;
    rising = 1'b1;
    rst_core_n = 1'b1;
    released_at = $realtime;

    while (rising && rise_edges < RISE_LIMIT)
      @(negedge clk_in);
    if (rising) begin
      fail($sformatf("phase %0d repeat %0d: s_axis_tready still low %0d clk_in edges after the release",
                     k, r, RISE_LIMIT));
      rising = 1'b0;
    end else begin
      if (rise_edges < rise_min[k])
        rise_min[k] = rise_edges;
      if (rise_edges > rise_max[k])
        rise_max[k] = rise_edges;
      if (rise_edges > rise_worst)
        rise_worst = rise_edges;
    end

    trials[k]++;
    judged++;
  endtask

  // SEQUENCE
  initial begin
    int taken_before;
    int taken_total;

    #0.1;
    for (int k = 0; k < PHASES; k++) begin
      phase_offset_ps[k] = (k * in_ps) / PHASES + EDGE_GUARD_PS;
      rise_min[k] = RISE_LIMIT + 1;
    end

    // FIRST RESET
    rst_core_n = 1'b0;
    rst_in_n = 1'b0;
    #(reset_ps / 1000.0);
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    checking = 1'b1;

    // STREAM START
    begin
      int waited;
      waited = 0;
      while (!ready_at_edge && waited < FLOW_LIMIT) begin
        @(negedge clk_in);
        waited++;
      end
      if (!ready_at_edge)
        fail("s_axis_tready never rose after the first reset");
    end
    set_beat(0);
    streaming = 1'b1;

    // PHASE SWEEP
    for (int r = 0; r < REPEATS; r++) begin
      for (int k = 0; k < PHASES; k++) begin
        taken_before = taken_in_reset[k];
        run_trial(k, r);
        if (taken_in_reset[k] > taken_before)
          trials_with_take[k]++;
      end
    end
    wait_for_flow(FLOW_EDGES, "after the last trial");

    // SUMMARY
    taken_total = 0;
    for (int k = 0; k < PHASES; k++) begin
      taken_total += taken_in_reset[k];
      $display("phase %2d offset %4d ps: %0d trials, %0d beats taken during rst_core_n in %0d trials, s_axis_tready rise after %0d to %0d clk_in edges",
               k, phase_offset_ps[k], trials[k], taken_in_reset[k], trials_with_take[k],
               rise_min[k], rise_max[k]);
    end
    $display("FIGURE trials %0d", judged);
    $display("FIGURE beats_taken_in_core_reset %0d", taken_total);
    $display("FIGURE tready_rise_edges_worst %0d", rise_worst);
    $display("FIGURE first_beat_after_release_ns_worst %0.3f", first_beat_worst);
    $display("beats taken in all %0d", beat_index);

    if (judged < TRIALS)
      fail($sformatf("%0d of %0d trials judged", judged, TRIALS));
    if (errors > MAX_PRINTED)
      $display("ERROR: %0d more errors not printed", errors - MAX_PRINTED);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL reset_tready: %0d errors, %0d trials, %0d missed preconditions", errors, judged,
               missed_preconditions);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0);
    $display("ERROR %0.3f ns: run did not end, %0d of %0d trials judged", $realtime, judged, TRIALS);
    $display("BENCH FAIL reset_tready: timeout");
    $finish;
  end

endmodule
