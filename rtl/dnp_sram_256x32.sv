// 256-word by 32-bit SRAM with a registered read port.
module dnp_sram_256x32 #(
  parameter bit GATED_OUTPUT = 1'b1        // output register on a clock gate of its own
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic        read_q;            // read issued last cycle

  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // OUTPUT REGISTER
  // Loaded only in the cycle after a read, so rdata never shows the
  // macro's undefined output after a write or an idle cycle.
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  // The output register sits on a gate of its own, opened by read_q, except where the memory is
  // read in nearly every cycle.
  if (GATED_OUTPUT) begin : g_rdata_gate
    logic clk_rdata;

    dnp_clock_gate #(
      .DRIVE (dnp_pkg::gate_drive($bits(rdata)))
    ) u_cg_rdata (
      .clk         (clk),
      .enable      (read_q),
      .scan_enable (scan_en),
      .gated_clock (clk_rdata)
    );

    always_ff @(posedge clk_rdata) begin
      rdata <= macro_rdata;
    end
  end else begin : g_rdata_free
    always_ff @(posedge clk) begin
      if (read_q) begin
        rdata <= macro_rdata;
      end
    end
  end

endmodule
