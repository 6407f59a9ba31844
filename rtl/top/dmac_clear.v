// Clear sequence of the delta store and the accumulator banks.
module dmac_clear (
  input  wire       clk,
  input  wire       core_reset,
  input  wire       start,
  output reg        busy,
  output reg  [6:0] index,      // delta store word
  output wire       row_valid,  // accumulator row to the tiles
  output wire [5:0] row,
  output reg        ready       // first clear after reset has finished
);

  wire last;

  assign last = index == 7'd127;

  // The sequence runs from reset, so it starts at the first cycle after
  // the reset ends.
  always @(posedge clk) begin
    if (core_reset)
      busy <= 1'b1;
    else if (busy & last)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
  end

  always @(posedge clk) begin
    if (core_reset)
      index <= 7'd0;
    else if (busy)
      index <= index + 7'd1;
  end

  always @(posedge clk) begin
    if (core_reset)
      ready <= 1'b0;
    else if (busy & last)
      ready <= 1'b1;
  end

  // Rows 0 to 63 go to the tiles in the first half of the sequence
  assign row_valid = busy & ~index[6];
  assign row = index[5:0];

endmodule
