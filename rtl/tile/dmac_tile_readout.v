// Readout of one bank row through ReLU, shift and saturation.
module dmac_tile_readout #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                clear,
  input  wire                scan_en,
  input  wire                request,     // readout in the input register
  input  wire [1:0]          bank,
  input  wire [4:0]          shift,
  input  wire [24*LANES-1:0] row_data0,
  input  wire [24*LANES-1:0] row_data1,
  input  wire [24*LANES-1:0] row_data2,
  input  wire [24*LANES-1:0] row_data3,
  output reg                 ro_valid,
  output reg  [63:0]         ro_data
);

  integer j;

  // STAGES 1 AND 2: BANK READ

  reg       stage1_valid;
  reg [1:0] stage1_bank;
  reg [4:0] stage1_shift;
  reg       stage2_valid;
  reg [1:0] stage2_bank;
  reg [4:0] stage2_shift;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= request;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    stage1_bank <= bank;
    stage1_shift <= shift;
    stage2_bank <= stage1_bank;
    stage2_shift <= stage1_shift;
  end

  // BANK SELECT AND SHIFT

  reg [24*LANES-1:0] row;
  reg [LANES-1:0]    negative_next;
  reg [23*LANES-1:0] shifted_next;
  reg [22:0]         below_cut;

  always @* begin
    case (stage2_bank)
      2'd0:    row = row_data0;
      2'd1:    row = row_data1;
      2'd2:    row = row_data2;
      default: row = row_data3;
    endcase
  end

  // A negative lane gives 0, so only the 23 low bits are shifted. From a
  // shift of 1 the shifted value fits in 22 bits, and bit 22 carries the
  // rounding bit, the highest bit below the cut. A shift of 0 rounds
  // nothing, so bit 22 of the lane moves into bit 21, which saturates alike.
  always @* begin
    for (j = 0; j < LANES; j = j + 1) begin
      negative_next[j] = row[24*j+23];
      shifted_next[23*j +: 23] = row[24*j +: 23] >> stage2_shift;
      if (stage2_shift == 5'd0) begin
        shifted_next[23*j+21] = row[24*j+21] | row[24*j+22];
        shifted_next[23*j+22] = 1'b0;
      end else begin
        below_cut = row[24*j +: 23] >> (stage2_shift - 5'd1);
        shifted_next[23*j+22] = below_cut[0];
      end
    end
  end

  // STAGE 3: SHIFTED

  reg                stage3_valid;
  reg [LANES-1:0]    stage3_negative;
  reg [23*LANES-1:0] stage3_shifted;
  wire               stage3_clk;

  dmac_clock_gate u_gate_stage3 (
    .clk     (clk),
    .enable  (stage2_valid | reset | clear),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always @(posedge stage3_clk) begin
    stage3_negative <= negative_next;
    stage3_shifted <= shifted_next;
  end

  // SATURATE

  reg [63:0] data_next;
  reg [22:0] value;
  reg [7:0]  rounded;

  always @* begin
    data_next = 64'd0;
    for (j = 0; j < LANES; j = j + 1) begin
      value = stage3_shifted[23*j +: 23];
      rounded = {1'b0, value[6:0]} + {7'd0, value[22]};
      if (stage3_negative[j])
        data_next[8*j +: 8] = 8'd0;
      else if (|value[21:7] || rounded[7])
        data_next[8*j +: 8] = 8'd127;
      else
        data_next[8*j +: 8] = rounded;
    end
  end

  // STAGE 4: OUTPUT

  wire output_clk;

  dmac_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (stage3_valid | reset | clear),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always @(posedge clk) begin
    if (reset)
      ro_valid <= 1'b0;
    else
      ro_valid <= stage3_valid;
  end

  always @(posedge output_clk) begin
    ro_data <= data_next;
  end

endmodule
