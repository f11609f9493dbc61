// Clock gate built on the library's integrated clock-gating cell.
module dnp_clock_gate #(
  parameter int DRIVE = 4                   // cell drive: 1, 2, 3, 4 or 5
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  // Every branch carries the same block name, so the cell is found as g_cell.u_icg whatever
  // its drive.
  if (DRIVE == 1) begin : g_cell
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clock)
    );
  end else if (DRIVE == 2) begin : g_cell
    ICGx2_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clock)
    );
  end else if (DRIVE == 3) begin : g_cell
    ICGx3_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clock)
    );
  end else if (DRIVE == 4) begin : g_cell
    ICGx4_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clock)
    );
  end else if (DRIVE == 5) begin : g_cell
    ICGx5_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_enable),
      .GCLK (gated_clock)
    );
  end else begin : g_cell
    $error("dnp_clock_gate: DRIVE must be 1 to 5");
  end

endmodule
