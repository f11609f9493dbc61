// Issue schedule: slot counter, pair issue rule and level-2 grants.
module dnp_schedule #(
  parameter int FILTER_TAPS = 13
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       pair_ready,      // window columns of the next pair complete
  input  logic       pair_first,      // next pair starts its row
  input  logic       pair_last,       // next pair ends its row
  input  logic [1:0] pair_row_mod4,   // centre row of the next pair, modulo 4
  input  logic       frame_wide,      // frame width allows short-period rows
  input  logic [2:0] credit_ok,
  input  logic       l2_pending,
  output logic       launch,          // pair is issued in the next cycle
  output logic [2:0] sched_slot,
  output logic [2:0] sched_period,
  output logic       l2_grant,
  output logic       pause
);

  import dnp_pkg::*;

  localparam logic [2:0] LONG = 3'(period_long(FILTER_TAPS));
  localparam logic [2:0] SHORT = 3'(period_short(FILTER_TAPS));
  localparam int SWITCH_GAP = switch_gap(FILTER_TAPS);
  localparam int LEVEL1_GAP = off_level1(FILTER_TAPS);

  // A deferred level-2 normal reaches the shared unit normal_latency cycles
  // after its grant. Its request must also leave before the first filter
  // request of a new period, so a switch waits this long after a grant.
  localparam int GRANT_GAP = normal_latency(FILTER_TAPS) - OFF_FILT_A + 1;

  logic [2:0] slot_q;
  logic [2:0] period_q;
  logic [6:0] since_issue;          // cycles since the last issue, saturating
  logic [6:0] since_odd;            // cycles since the last issue of an odd row
  logic [6:0] since_grant;
  logic       row_active;           // a row has issued its first pair but not its last
  logic       row_odd;
  logic [2:0] row_period;
  logic       grant_q;

  logic [2:0] want_period;
  logic [2:0] slot_step;
  logic [2:0] slot_next;
  logic [2:0] period_next;
  logic       switching;
  logic       gap_done;
  logic       restart;
  logic       pair_odd;
  logic       pair_allowed;
  logic       level1_clear;
  logic       grant_next;

  // PERIOD OF THE NEXT PAIR
  // Between rows the counter runs with the long period, so that deferred
  // level-2 normals keep their slot in the tail of a frame.
  always_comb begin
    if (row_active) begin
      want_period = row_period;
    end else if (pair_ready && pair_row_mod4 == 2'd2 && !l2_pending && frame_wide) begin
      want_period = SHORT;
    end else begin
      want_period = LONG;
    end
  end

  // SLOT COUNTER
  assign slot_step = (slot_q == period_q - 3'd1) ? 3'd0 : slot_q + 3'd1;
  assign switching = want_period != period_q;
  assign gap_done = (since_issue >= 7'(SWITCH_GAP - 1)) && (since_grant >= 7'(GRANT_GAP - 1));
  assign restart = switching && gap_done;
  assign pause = switching && !gap_done;
  assign slot_next = restart ? 3'd0 : slot_step;
  assign period_next = restart ? want_period : period_q;

  // ISSUE RULE
  assign pair_odd = pair_row_mod4[0];
  assign pair_allowed = pair_ready
                      && credit_ok[0]
                      && (!pair_odd || credit_ok[1])
                      && !(pair_first && pair_row_mod4 == 2'd3 && l2_pending);
  assign launch = pair_allowed && (restart || (!switching && slot_step == 3'd0));

  // LEVEL-2 GRANT
  // A grant is given only when a deferred normal waits and its tile buffer
  // has room, so idle grants never hold back a period switch.
  assign level1_clear = (since_odd >= 7'(LEVEL1_GAP - 1)) && !(row_active && row_odd);
  assign grant_next = (period_next == LONG)
                    && (slot_next == 3'd2)
                    && level1_clear
                    && !pause
                    && l2_pending
                    && credit_ok[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 3'd0;
      period_q <= LONG;
      since_issue <= '1;
      since_odd <= '1;
      since_grant <= '1;
      row_active <= 1'b0;
      row_odd <= 1'b0;
      row_period <= LONG;
      grant_q <= 1'b0;
    end else begin
      slot_q <= slot_next;
      period_q <= period_next;
      grant_q <= grant_next;

      if (launch) begin
        since_issue <= '0;
      end else if (since_issue != '1) begin
        since_issue <= since_issue + 7'd1;
      end

      if (launch && pair_odd) begin
        since_odd <= '0;
      end else if (since_odd != '1) begin
        since_odd <= since_odd + 7'd1;
      end

      if (grant_next) begin
        since_grant <= '0;
      end else if (since_grant != '1) begin
        since_grant <= since_grant + 7'd1;
      end

      if (launch) begin
        row_active <= !pair_last;
        if (pair_first) begin
          row_odd <= pair_odd;
          row_period <= want_period;
        end
      end
    end
  end

  assign sched_slot = slot_q;
  assign sched_period = period_q;
  assign l2_grant = grant_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !launch || since_issue >= 7'(period_next - 3'd1));
  assert property (@(posedge clk) disable iff (rst)
    !launch || want_period == row_period || since_issue >= 7'(SWITCH_GAP - 1));
  assert property (@(posedge clk) disable iff (rst) !pair_ready || row_active || pair_first);
  assert property (@(posedge clk) disable iff (rst) !l2_grant || (sched_slot == 3'd2 && sched_period == LONG));
  assert property (@(posedge clk) disable iff (rst) !l2_grant || since_odd >= 7'(LEVEL1_GAP));

endmodule
