// Read-modify-write pipeline of one accumulator bank.
module dmac_tile_bank #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                clear,        // clear row in the input register
  input  wire [5:0]          clear_row,
  input  wire                scan_en,
  input  wire                a_hit,        // list A update for this bank
  input  wire [5:0]          a_row,
  input  wire                b_hit,        // list B update for this bank
  input  wire [5:0]          b_row,
  input  wire [17*LANES-1:0] product_a,
  input  wire [17*LANES-1:0] product_b,
  input  wire                readout_hit,  // readout request for this bank
  input  wire [5:0]          readout_row,
  output wire                ram_ren,
  output wire [5:0]          ram_raddr,
  input  wire [191:0]        ram_rdata,
  output wire                ram_wen,
  output wire [5:0]          ram_waddr,
  output reg  [191:0]        ram_wdata,
  output wire [24*LANES-1:0] row_data      // bank row after edge 7, also for readout
);

  integer j;

  // STAGE 5: SELECT

  reg       stage5_valid;
  reg       stage5_list;                   // 1 for list B
  reg [5:0] stage5_row;

  always @(posedge clk) begin
    if (reset)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= a_hit | b_hit;
  end

  always @(posedge clk) begin
    stage5_list <= b_hit;
    stage5_row <= b_hit ? b_row : a_row;
  end

  // READ PORT

  assign ram_ren = stage5_valid | readout_hit;

  assign ram_raddr = readout_hit ? readout_row : stage5_row;

  // STAGE 6: SRAM READ

  reg       stage6_valid;
  reg       stage6_list;
  reg [5:0] stage6_row;
  reg       stage6_readout;

  always @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
      stage6_readout <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_readout <= readout_hit;
    end
  end

  always @(posedge clk) begin
    stage6_list <= stage5_list;
    stage6_row <= stage5_row;
  end

  // FORWARD COMPARE

  reg                stage7_valid;
  reg [5:0]          stage7_row;
  reg                stage8_valid;
  reg [5:0]          stage8_row;
  reg                stage9_valid;
  reg [5:0]          stage9_row;

  wire match_stage7 = stage7_valid & (stage7_row == stage6_row);
  wire match_stage8 = stage8_valid & (stage8_row == stage6_row);
  wire match_stage9 = stage9_valid & (stage9_row == stage6_row);

  // STAGE 7: BANK ROW

  reg                stage7_list;
  reg [24*LANES-1:0] stage7_data;
  reg                take_memory;
  reg                take_stage8;
  reg                take_stage9;
  reg                take_stage10;
  wire               stage7_load = stage6_valid | stage6_readout | reset | clear;
  wire               stage7_clk;

  dmac_clock_gate u_gate_stage7 (
    .clk     (clk),
    .enable  (stage7_load),
    .scan_en (scan_en),
    .gclk    (stage7_clk)
  );

  always @(posedge clk) begin
    if (reset)
      stage7_valid <= 1'b0;
    else
      stage7_valid <= stage6_valid;
  end

  // The flags are one-hot and the newest matching sum wins.
  always @(posedge stage7_clk) begin
    stage7_list <= stage6_list;
    stage7_row <= stage6_row;
    stage7_data <= ram_rdata[24*LANES-1:0];
    take_stage8 <= match_stage7;
    take_stage9 <= ~match_stage7 & match_stage8;
    take_stage10 <= ~match_stage7 & ~match_stage8 & match_stage9;
    take_memory <= ~match_stage7 & ~match_stage8 & ~match_stage9;
  end

  assign row_data = stage7_data;

  // ENTRY SELECT

  // Each entry's select is registered from the view after the edge, to keep
  // the view multiplexer out of the add. Stage 10's entry is the one that
  // stage 9 holds before the edge.
  reg                 view9;               // entry holding stage 9
  reg                 take_entry0;
  reg                 take_entry1;
  wire                stage9_load;
  wire                view9_next;
  wire                take_stage9_next;
  wire                take_stage10_next;

  assign view9_next = stage9_load ? ~view9 : view9;

  assign take_stage9_next = stage7_load ? ~match_stage7 & match_stage8 : take_stage9;
  assign take_stage10_next = stage7_load ? ~match_stage7 & ~match_stage8 & match_stage9 : take_stage10;

  always @(posedge clk) begin
    take_entry0 <= (take_stage9_next & ~view9_next) | (take_stage10_next & ~view9);
    take_entry1 <= (take_stage9_next & view9_next) | (take_stage10_next & view9);
  end

  // ADD

  reg  [24*LANES-1:0] stage8_sum;
  reg  [24*LANES-1:0] entry0_sum;
  reg  [24*LANES-1:0] entry1_sum;
  reg  [16:0]         product;
  reg  [23:0]         base;
  reg  [24*LANES-1:0] sum_next;

  always @* begin
    for (j = 0; j < LANES; j = j + 1) begin
      product = stage7_list ? product_b[17*j +: 17] : product_a[17*j +: 17];
      base = ({24{take_memory}} & stage7_data[24*j +: 24])
           | ({24{take_stage8}} & stage8_sum[24*j +: 24])
           | ({24{take_entry0}} & entry0_sum[24*j +: 24])
           | ({24{take_entry1}} & entry1_sum[24*j +: 24]);
      sum_next[24*j +: 24] = base + {{7{product[16]}}, product};
    end
  end

  // STAGE 8: SUM

  wire stage8_clk;

  dmac_clock_gate u_gate_stage8 (
    .clk     (clk),
    .enable  (stage7_valid | reset | clear),
    .scan_en (scan_en),
    .gclk    (stage8_clk)
  );

  always @(posedge clk) begin
    if (reset)
      stage8_valid <= 1'b0;
    else
      stage8_valid <= stage7_valid;
  end

  always @(posedge stage8_clk) begin
    stage8_row <= stage7_row;
    stage8_sum <= sum_next;
  end

  // WRITE PORT

  assign ram_wen = stage8_valid | clear;

  assign ram_waddr = clear ? clear_row : stage8_row;

  always @* begin
    ram_wdata = 192'd0;
    for (j = 0; j < LANES; j = j + 1) begin
      ram_wdata[24*j +: 24] = {24{~clear}} & stage8_sum[24*j +: 24];
    end
  end

  // STAGE 9: WRITTEN

  assign stage9_load = stage8_valid | reset | clear;

  wire stage9_clk;

  dmac_clock_gate u_gate_stage9 (
    .clk     (clk),
    .enable  (stage9_load),
    .scan_en (scan_en),
    .gclk    (stage9_clk)
  );

  always @(posedge clk) begin
    if (reset)
      stage9_valid <= 1'b0;
    else
      stage9_valid <= stage8_valid;
  end

  always @(posedge stage9_clk) begin
    stage9_row <= stage8_row;
  end

  // STAGE 10: WRITTEN ONE EDGE EARLIER

  // A read at the edge of a write returns the old word, so the sum written
  // at that edge is held one more cycle for the update that read it.

  // VIEWS

  // Stage 9 loads the other entry and takes it over, so the entry that
  // stage 9 held before the edge keeps the sum for stage 10. Release 2.2's
  // stage 10 is read only in the cycle after it took stage 9's sum, which
  // is that entry.
  always @(posedge clk) begin
    view9 <= view9_next;
  end

  // ENTRIES

  // Reset and clear reach the entries only through the stage 9 load, which
  // also loads the row.
  wire entry0_clk;
  wire entry1_clk;

  dmac_clock_gate u_gate_entry0 (
    .clk     (clk),
    .enable  (stage9_load & view9),
    .scan_en (scan_en),
    .gclk    (entry0_clk)
  );

  dmac_clock_gate u_gate_entry1 (
    .clk     (clk),
    .enable  (stage9_load & ~view9),
    .scan_en (scan_en),
    .gclk    (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_sum <= stage8_sum;
  end

  always @(posedge entry1_clk) begin
    entry1_sum <= stage8_sum;
  end

endmodule
