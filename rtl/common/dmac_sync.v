// Two-stage synchronizer of a level into the clock domain of clk.
module dmac_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg meta; // first stage, may go metastable
  reg sync;

  always @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
