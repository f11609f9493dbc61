// Root clock gate built on the library's integrated clock-gating cell.
module dnp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
