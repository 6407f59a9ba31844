// Wrapper of the 64-word by 64-bit two-port register file macro.
module dmac_rf_64x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);

  // CLOCK GATES
  // Each port acts only on its enable, so its clock pin needs no other edge.
  wire read_clock;
  wire write_clock;

  dmac_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  dmac_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clock),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
