// Wrapper of the 256-word by 64-bit single-port SRAM macro.
module dmac_ram_256x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // CLOCK GATE
  // The macro acts only on its enable, so its clock pin needs no other edge.
  wire macro_clock;

  dmac_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
