// Reset synchronizers of the core and stream clock domains.
module dmac_reset (
  input  wire       clk,
  input  wire       isp_clk,
  input  wire       rst_n,
  input  wire       isp_rst_n,
  input  wire       test_mode,
  output wire       core_reset,        // clk domain, active high
  output wire       stream_core_reset, // rst_n in the isp_clk domain
  output wire       stream_reset,      // isp_rst_n in the isp_clk domain
  output reg  [3:0] tile_rst_n         // one copy per tile
);

  wire core_sync_n;
  wire stream_core_sync_n;
  wire stream_sync_n;

  // SYNCHRONIZERS
  dmac_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  dmac_sync u_sync_stream_core (
    .clk (isp_clk),
    .d   (rst_n),
    .q   (stream_core_sync_n)
  );

  dmac_sync u_sync_stream (
    .clk (isp_clk),
    .d   (isp_rst_n),
    .q   (stream_sync_n)
  );

  // Scan capture takes the pins in place of the synchronizers, so that
  // the tester controls every reset.
  assign core_reset = test_mode ? ~rst_n : ~core_sync_n;
  assign stream_core_reset = test_mode ? ~rst_n : ~stream_core_sync_n;
  assign stream_reset = test_mode ? ~isp_rst_n : ~stream_sync_n;

  // TILE RESETS
  always @(posedge clk) begin
    tile_rst_n <= {4{~core_reset}};
  end

endmodule
