// Weight capture and multipliers of one broadcast list.
module dmac_tile_multiply #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                clear,
  input  wire                scan_en,
  input  wire                valid,      // update in the input register
  input  wire [8:0]          delta,
  input  wire [63:0]         weight,     // weight SRAM read data
  output reg  [17*LANES-1:0] product
);

  integer j;

  // STAGE 5: WEIGHT SRAM READ

  reg       stage5_valid;
  reg [8:0] stage5_delta;
  wire      stage5_clk;

  dmac_clock_gate u_gate_stage5 (
    .clk     (clk),
    .enable  (valid | reset | clear),
    .scan_en (scan_en),
    .gclk    (stage5_clk)
  );

  always @(posedge clk) begin
    if (reset)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= valid;
  end

  always @(posedge stage5_clk) begin
    stage5_delta <= delta;
  end

  // STAGE 6: WEIGHT WORD

  reg                stage6_valid;
  reg [8:0]          stage6_delta;
  reg [8*LANES-1:0]  stage6_weight;
  wire               stage6_clk;

  dmac_clock_gate u_gate_stage6 (
    .clk     (clk),
    .enable  (stage5_valid | reset | clear),
    .scan_en (scan_en),
    .gclk    (stage6_clk)
  );

  always @(posedge clk) begin
    if (reset)
      stage6_valid <= 1'b0;
    else
      stage6_valid <= stage5_valid;
  end

  always @(posedge stage6_clk) begin
    stage6_delta <= stage5_delta;
    stage6_weight <= weight[8*LANES-1:0];
  end

  // STAGE 7: PRODUCTS

  reg  [17*LANES-1:0] product_next;
  wire                stage7_clk;

  always @* begin
    for (j = 0; j < LANES; j = j + 1) begin
      product_next[17*j +: 17] = $signed(stage6_delta) * $signed(stage6_weight[8*j +: 8]);
    end
  end

  dmac_clock_gate u_gate_stage7 (
    .clk     (clk),
    .enable  (stage6_valid | reset | clear),
    .scan_en (scan_en),
    .gclk    (stage7_clk)
  );

  always @(posedge stage7_clk) begin
    product <= product_next;
  end

endmodule
