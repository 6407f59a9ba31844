// Integrated clock gate of the approved cell list.
module dmac_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
