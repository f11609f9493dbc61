// Shared constants of the keila-dnp datapath.
package dnp_pkg;

  // SHARED UNIT
  localparam int RECIP_LATENCY = 9;     // operand to result, both functions

  // ISSUE SCHEDULE
  // Offsets count from the cycle in which a pixel pair is issued (issue high).
  localparam int OFF_FILT_A = 18;       // filter normalization request, pixel A
  localparam int OFF_FILT_B = 19;       // pixel B
  localparam int FILT_POST = 3;         // recip result to filtered depth
  localparam int OFF_FILT_OUT = OFF_FILT_A + RECIP_LATENCY + FILT_POST;

  // Request offsets must be distinct modulo every period in use (4 and 5 at
  // 13 taps, 6 below), so that two requests never meet in one cycle.
  function automatic int period_long(input int taps);
    return (taps == 13) ? 5 : 6;
  endfunction

  function automatic int period_short(input int taps);
    return (taps == 13) ? 4 : 6;
  endfunction

  // A short-period row saves W/2 cycles and its two period switches cost
  // about 91, so narrower frames keep the long period on every row.
  localparam int SHORT_MIN_WIDTH = 192;

  function automatic int off_normal_a(input int taps);
    return (taps == 13) ? 60 : 62;
  endfunction

  function automatic int off_level1(input int taps);
    return (taps == 13) ? 67 : 70;
  endfunction

  // normals pipeline, entry to rsqrt request
  function automatic int normal_latency(input int taps);
    return off_normal_a(taps) - OFF_FILT_OUT;
  endfunction

  // level-1 entry into the normals pipeline, from issue
  function automatic int off_level1_entry(input int taps);
    return off_level1(taps) - normal_latency(taps);
  endfunction

  // idle cycles between the last issue under one period and the first under another
  function automatic int switch_gap(input int taps);
    return off_level1(taps) - OFF_FILT_A + 1;
  endfunction

  // BANK CLOCK GATES
  // ICGx4 reaches the clock slew aim at SS with about 16 flop clock pins on its net, and the
  // smaller cells in proportion. A bank above 16 flops keeps ICGx4 and the tree stage puts a
  // buffer below its gate.
  function automatic int gate_drive(input int flops);
    return (flops <= 8) ? 2 : (flops <= 12) ? 3 : 4;
  endfunction

endpackage
