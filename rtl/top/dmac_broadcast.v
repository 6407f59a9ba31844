// Broadcast registers of the update lists and the configuration bus.
module dmac_broadcast (
  input  wire         clk,
  input  wire         core_reset,

  // LIST HEADS
  input  wire         grant_a,
  input  wire [24:0]  head_a_entry,
  input  wire         grant_b,
  input  wire [24:0]  head_b_entry,

  // CONFIGURATION
  input  wire         weight_valid,
  input  wire [1:0]   weight_tile,
  input  wire [7:0]   weight_column,
  input  wire [63:0]  weight_data,
  input  wire         clear_valid,
  input  wire [5:0]   clear_row,
  input  wire         request_valid,
  input  wire [7:0]   request_position,
  input  wire [4:0]   request_shift,

  // TILES, ONE COPY EACH
  output reg  [3:0]   tile_a_valid,
  output reg  [31:0]  tile_a_position,
  output reg  [31:0]  tile_a_column,
  output reg  [35:0]  tile_a_delta,
  output reg  [3:0]   tile_b_valid,
  output reg  [31:0]  tile_b_position,
  output reg  [31:0]  tile_b_column,
  output reg  [35:0]  tile_b_delta,
  output reg  [3:0]   tile_weight_valid,
  output reg  [7:0]   tile_weight_tile,
  output reg  [31:0]  tile_weight_column,
  output reg  [255:0] tile_weight_data,
  output reg  [3:0]   tile_clear_valid,
  output reg  [23:0]  tile_clear_row,
  output reg  [3:0]   tile_request_valid,
  output reg  [31:0]  tile_request_position,
  output reg  [19:0]  tile_request_shift,
  output wire         busy
);

  integer tile;

  // STAGE 1
  reg        stage1_a_valid;
  reg [24:0] stage1_a_entry;
  reg        stage1_b_valid;
  reg [24:0] stage1_b_entry;
  reg        stage1_weight_valid;
  reg [1:0]  stage1_weight_tile;
  reg [7:0]  stage1_weight_column;
  reg [63:0] stage1_weight_data;
  reg        stage1_clear_valid;
  reg [5:0]  stage1_clear_row;
  reg        stage1_request_valid;
  reg [7:0]  stage1_request_position;
  reg [4:0]  stage1_request_shift;

  always @(posedge clk) begin
    if (core_reset) begin
      stage1_a_valid <= 1'b0;
      stage1_b_valid <= 1'b0;
      stage1_weight_valid <= 1'b0;
      stage1_clear_valid <= 1'b0;
      stage1_request_valid <= 1'b0;
    end else begin
      stage1_a_valid <= grant_a;
      stage1_b_valid <= grant_b;
      stage1_weight_valid <= weight_valid;
      stage1_clear_valid <= clear_valid;
      stage1_request_valid <= request_valid;
    end
  end

  always @(posedge clk) begin
    stage1_a_entry <= head_a_entry;
    stage1_b_entry <= head_b_entry;
    stage1_weight_tile <= weight_tile;
    stage1_weight_column <= weight_column;
    stage1_weight_data <= weight_data;
    stage1_clear_row <= clear_row;
    stage1_request_position <= request_position;
    stage1_request_shift <= request_shift;
  end

  // STAGE 2
  // One copy per tile, placed beside it, so that the far tile has the same
  // depth as the near ones.
  always @(posedge clk) begin
    if (core_reset) begin
      tile_a_valid <= 4'd0;
      tile_b_valid <= 4'd0;
      tile_weight_valid <= 4'd0;
      tile_clear_valid <= 4'd0;
      tile_request_valid <= 4'd0;
    end else begin
      tile_a_valid <= {4{stage1_a_valid}};
      tile_b_valid <= {4{stage1_b_valid}};
      tile_weight_valid <= {4{stage1_weight_valid}};
      tile_clear_valid <= {4{stage1_clear_valid}};
      tile_request_valid <= {4{stage1_request_valid}};
    end
  end

  always @(posedge clk) begin
    for (tile = 0; tile < 4; tile = tile + 1) begin
      tile_a_position[8*tile +: 8] <= stage1_a_entry[7:0];
      tile_a_column[8*tile +: 8] <= stage1_a_entry[15:8];
      tile_a_delta[9*tile +: 9] <= stage1_a_entry[24:16];
      tile_b_position[8*tile +: 8] <= stage1_b_entry[7:0];
      tile_b_column[8*tile +: 8] <= stage1_b_entry[15:8];
      tile_b_delta[9*tile +: 9] <= stage1_b_entry[24:16];
      tile_weight_tile[2*tile +: 2] <= stage1_weight_tile;
      tile_weight_column[8*tile +: 8] <= stage1_weight_column;
      tile_weight_data[64*tile +: 64] <= stage1_weight_data;
      tile_clear_row[6*tile +: 6] <= stage1_clear_row;
      tile_request_position[8*tile +: 8] <= stage1_request_position;
      tile_request_shift[5*tile +: 5] <= stage1_request_shift;
    end
  end

  assign busy = stage1_a_valid | stage1_b_valid | (tile_a_valid != 4'd0) | (tile_b_valid != 4'd0);

endmodule
