// 256-word by 32-bit SRAM with a registered read port.
module dnp_sram_256x32 (
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
