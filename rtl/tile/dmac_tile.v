// Tile of the MAC array with its weight memories, multipliers, accumulator banks and readout.
module dmac_tile #(
  parameter LANES = 8                     // 6 to 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  tile_id,
  input  wire        bc_a_valid,
  input  wire [7:0]  bc_a_pos,
  input  wire [7:0]  bc_a_col,
  input  wire [8:0]  bc_a_delta,
  input  wire        bc_b_valid,
  input  wire [7:0]  bc_b_pos,
  input  wire [7:0]  bc_b_col,
  input  wire [8:0]  bc_b_delta,
  input  wire        cfg_wr_valid,
  input  wire [1:0]  cfg_wr_tile,
  input  wire [7:0]  cfg_wr_col,
  input  wire [63:0] cfg_wr_data,
  input  wire        cfg_clear_valid,
  input  wire [5:0]  cfg_clear_row,
  input  wire        cfg_ro_valid,
  input  wire [7:0]  cfg_ro_pos,
  input  wire [4:0]  cfg_ro_shift,
  output wire        ro_valid,
  output wire [63:0] ro_data,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  integer b;

  // RESET

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // In test mode the pin drives the reset, so that scan capture controls it.
  wire reset = test_mode ? ~rst_n : ~rst_n_q;

  // INPUT REGISTERS

  reg        bc_a_valid_q;
  reg [7:0]  bc_a_pos_q;
  reg [7:0]  bc_a_col_q;
  reg [8:0]  bc_a_delta_q;
  reg        bc_b_valid_q;
  reg [7:0]  bc_b_pos_q;
  reg [7:0]  bc_b_col_q;
  reg [8:0]  bc_b_delta_q;
  reg        cfg_wr_valid_q;
  reg [1:0]  cfg_wr_tile_q;
  reg [7:0]  cfg_wr_col_q;
  reg [63:0] cfg_wr_data_q;
  reg        cfg_clear_valid_q;
  reg [5:0]  cfg_clear_row_q;
  reg        cfg_ro_valid_q;
  reg [7:0]  cfg_ro_pos_q;
  reg [4:0]  cfg_ro_shift_q;
  reg [1:0]  tile_id_q;

  always @(posedge clk) begin
    if (reset) begin
      bc_a_valid_q <= 1'b0;
      bc_b_valid_q <= 1'b0;
      cfg_wr_valid_q <= 1'b0;
      cfg_clear_valid_q <= 1'b0;
      cfg_ro_valid_q <= 1'b0;
    end else begin
      bc_a_valid_q <= bc_a_valid;
      bc_b_valid_q <= bc_b_valid;
      cfg_wr_valid_q <= cfg_wr_valid;
      cfg_clear_valid_q <= cfg_clear_valid;
      cfg_ro_valid_q <= cfg_ro_valid;
    end
  end

  always @(posedge clk) begin
    bc_a_pos_q <= bc_a_pos;
    bc_a_col_q <= bc_a_col;
    bc_a_delta_q <= bc_a_delta;
    bc_b_pos_q <= bc_b_pos;
    bc_b_col_q <= bc_b_col;
    bc_b_delta_q <= bc_b_delta;
    cfg_wr_tile_q <= cfg_wr_tile;
    cfg_wr_col_q <= cfg_wr_col;
    cfg_wr_data_q <= cfg_wr_data;
    cfg_clear_row_q <= cfg_clear_row;
    cfg_ro_pos_q <= cfg_ro_pos;
    cfg_ro_shift_q <= cfg_ro_shift;
    tile_id_q <= tile_id;
  end

  // WEIGHT MEMORIES

  wire        weight_write = cfg_wr_valid_q & (cfg_wr_tile_q == tile_id_q);
  wire [7:0]  weight_a_addr = weight_write ? cfg_wr_col_q : bc_a_col_q;
  wire [7:0]  weight_b_addr = weight_write ? cfg_wr_col_q : bc_b_col_q;
  wire [63:0] weight_a_rdata;
  wire [63:0] weight_b_rdata;

  dmac_ram_256x64 u_weight_a (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bc_a_valid_q | weight_write),
    .we    (weight_write),
    .addr  (weight_a_addr),
    .wdata (cfg_wr_data_q),
    .rdata (weight_a_rdata)
  );

  dmac_ram_256x64 u_weight_b (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bc_b_valid_q | weight_write),
    .we    (weight_write),
    .addr  (weight_b_addr),
    .wdata (cfg_wr_data_q),
    .rdata (weight_b_rdata)
  );

  // MULTIPLIERS

  wire [17*LANES-1:0] product_a;
  wire [17*LANES-1:0] product_b;

  dmac_tile_multiply #(
    .LANES (LANES)
  ) u_multiply_a (
    .clk     (clk),
    .reset   (reset),
    .clear   (cfg_clear_valid_q),
    .scan_en (scan_en),
    .valid   (bc_a_valid_q),
    .delta   (bc_a_delta_q),
    .weight  (weight_a_rdata),
    .product (product_a)
  );

  dmac_tile_multiply #(
    .LANES (LANES)
  ) u_multiply_b (
    .clk     (clk),
    .reset   (reset),
    .clear   (cfg_clear_valid_q),
    .scan_en (scan_en),
    .valid   (bc_b_valid_q),
    .delta   (bc_b_delta_q),
    .weight  (weight_b_rdata),
    .product (product_b)
  );

  // BANK DECODE

  reg [3:0] a_hit;
  reg [3:0] b_hit;
  reg [3:0] readout_hit;

  always @* begin
    for (b = 0; b < 4; b = b + 1) begin
      a_hit[b] = bc_a_valid_q & (bc_a_pos_q[1:0] == b[1:0]);
      b_hit[b] = bc_b_valid_q & (bc_b_pos_q[1:0] == b[1:0]);
      readout_hit[b] = cfg_ro_valid_q & (cfg_ro_pos_q[1:0] == b[1:0]);
    end
  end

  // ACCUMULATOR BANKS

  wire [3:0]          bank_ren;
  wire [23:0]         bank_raddr;
  wire [767:0]        bank_rdata;
  wire [3:0]          bank_wen;
  wire [23:0]         bank_waddr;
  wire [767:0]        bank_wdata;
  wire [24*LANES-1:0] row_data0;
  wire [24*LANES-1:0] row_data1;
  wire [24*LANES-1:0] row_data2;
  wire [24*LANES-1:0] row_data3;

  // Lanes above LANES are never written.
  localparam [191:0] ROW_MASK = {192{1'b1}} >> (192 - 24 * LANES);

  dmac_tile_bank #(
    .LANES (LANES)
  ) u_bank_pipeline0 (
    .clk         (clk),
    .reset       (reset),
    .clear       (cfg_clear_valid_q),
    .clear_row   (cfg_clear_row_q),
    .scan_en     (scan_en),
    .a_hit       (a_hit[0]),
    .a_row       (bc_a_pos_q[7:2]),
    .b_hit       (b_hit[0]),
    .b_row       (bc_b_pos_q[7:2]),
    .product_a   (product_a),
    .product_b   (product_b),
    .readout_hit (readout_hit[0]),
    .readout_row (cfg_ro_pos_q[7:2]),
    .ram_ren     (bank_ren[0]),
    .ram_raddr   (bank_raddr[5:0]),
    .ram_rdata   (bank_rdata[191:0]),
    .ram_wen     (bank_wen[0]),
    .ram_waddr   (bank_waddr[5:0]),
    .ram_wdata   (bank_wdata[191:0]),
    .row_data    (row_data0)
  );

  dmac_rf_64x64 u_bank0_ram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[5:0]),
    .rdata (bank_rdata[63:0]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[5:0]),
    .wdata (bank_wdata[63:0]),
    .wmask (ROW_MASK[63:0])
  );

  dmac_rf_64x64 u_bank0_ram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[5:0]),
    .rdata (bank_rdata[127:64]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[5:0]),
    .wdata (bank_wdata[127:64]),
    .wmask (ROW_MASK[127:64])
  );

  dmac_rf_64x64 u_bank0_ram2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[5:0]),
    .rdata (bank_rdata[191:128]),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[5:0]),
    .wdata (bank_wdata[191:128]),
    .wmask (ROW_MASK[191:128])
  );

  dmac_tile_bank #(
    .LANES (LANES)
  ) u_bank_pipeline1 (
    .clk         (clk),
    .reset       (reset),
    .clear       (cfg_clear_valid_q),
    .clear_row   (cfg_clear_row_q),
    .scan_en     (scan_en),
    .a_hit       (a_hit[1]),
    .a_row       (bc_a_pos_q[7:2]),
    .b_hit       (b_hit[1]),
    .b_row       (bc_b_pos_q[7:2]),
    .product_a   (product_a),
    .product_b   (product_b),
    .readout_hit (readout_hit[1]),
    .readout_row (cfg_ro_pos_q[7:2]),
    .ram_ren     (bank_ren[1]),
    .ram_raddr   (bank_raddr[11:6]),
    .ram_rdata   (bank_rdata[383:192]),
    .ram_wen     (bank_wen[1]),
    .ram_waddr   (bank_waddr[11:6]),
    .ram_wdata   (bank_wdata[383:192]),
    .row_data    (row_data1)
  );

  dmac_rf_64x64 u_bank1_ram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[11:6]),
    .rdata (bank_rdata[255:192]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[11:6]),
    .wdata (bank_wdata[255:192]),
    .wmask (ROW_MASK[63:0])
  );

  dmac_rf_64x64 u_bank1_ram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[11:6]),
    .rdata (bank_rdata[319:256]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[11:6]),
    .wdata (bank_wdata[319:256]),
    .wmask (ROW_MASK[127:64])
  );

  dmac_rf_64x64 u_bank1_ram2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[11:6]),
    .rdata (bank_rdata[383:320]),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[11:6]),
    .wdata (bank_wdata[383:320]),
    .wmask (ROW_MASK[191:128])
  );

  dmac_tile_bank #(
    .LANES (LANES)
  ) u_bank_pipeline2 (
    .clk         (clk),
    .reset       (reset),
    .clear       (cfg_clear_valid_q),
    .clear_row   (cfg_clear_row_q),
    .scan_en     (scan_en),
    .a_hit       (a_hit[2]),
    .a_row       (bc_a_pos_q[7:2]),
    .b_hit       (b_hit[2]),
    .b_row       (bc_b_pos_q[7:2]),
    .product_a   (product_a),
    .product_b   (product_b),
    .readout_hit (readout_hit[2]),
    .readout_row (cfg_ro_pos_q[7:2]),
    .ram_ren     (bank_ren[2]),
    .ram_raddr   (bank_raddr[17:12]),
    .ram_rdata   (bank_rdata[575:384]),
    .ram_wen     (bank_wen[2]),
    .ram_waddr   (bank_waddr[17:12]),
    .ram_wdata   (bank_wdata[575:384]),
    .row_data    (row_data2)
  );

  dmac_rf_64x64 u_bank2_ram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[17:12]),
    .rdata (bank_rdata[447:384]),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[17:12]),
    .wdata (bank_wdata[447:384]),
    .wmask (ROW_MASK[63:0])
  );

  dmac_rf_64x64 u_bank2_ram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[17:12]),
    .rdata (bank_rdata[511:448]),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[17:12]),
    .wdata (bank_wdata[511:448]),
    .wmask (ROW_MASK[127:64])
  );

  dmac_rf_64x64 u_bank2_ram2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[17:12]),
    .rdata (bank_rdata[575:512]),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr[17:12]),
    .wdata (bank_wdata[575:512]),
    .wmask (ROW_MASK[191:128])
  );

  dmac_tile_bank #(
    .LANES (LANES)
  ) u_bank_pipeline3 (
    .clk         (clk),
    .reset       (reset),
    .clear       (cfg_clear_valid_q),
    .clear_row   (cfg_clear_row_q),
    .scan_en     (scan_en),
    .a_hit       (a_hit[3]),
    .a_row       (bc_a_pos_q[7:2]),
    .b_hit       (b_hit[3]),
    .b_row       (bc_b_pos_q[7:2]),
    .product_a   (product_a),
    .product_b   (product_b),
    .readout_hit (readout_hit[3]),
    .readout_row (cfg_ro_pos_q[7:2]),
    .ram_ren     (bank_ren[3]),
    .ram_raddr   (bank_raddr[23:18]),
    .ram_rdata   (bank_rdata[767:576]),
    .ram_wen     (bank_wen[3]),
    .ram_waddr   (bank_waddr[23:18]),
    .ram_wdata   (bank_wdata[767:576]),
    .row_data    (row_data3)
  );

  dmac_rf_64x64 u_bank3_ram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[23:18]),
    .rdata (bank_rdata[639:576]),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[23:18]),
    .wdata (bank_wdata[639:576]),
    .wmask (ROW_MASK[63:0])
  );

  dmac_rf_64x64 u_bank3_ram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[23:18]),
    .rdata (bank_rdata[703:640]),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[23:18]),
    .wdata (bank_wdata[703:640]),
    .wmask (ROW_MASK[127:64])
  );

  dmac_rf_64x64 u_bank3_ram2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[23:18]),
    .rdata (bank_rdata[767:704]),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr[23:18]),
    .wdata (bank_wdata[767:704]),
    .wmask (ROW_MASK[191:128])
  );

  // READOUT

  dmac_tile_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk       (clk),
    .reset     (reset),
    .clear     (cfg_clear_valid_q),
    .scan_en   (scan_en),
    .request   (cfg_ro_valid_q),
    .bank      (cfg_ro_pos_q[1:0]),
    .shift     (cfg_ro_shift_q),
    .row_data0 (row_data0),
    .row_data1 (row_data1),
    .row_data2 (row_data2),
    .row_data3 (row_data3),
    .ro_valid  (ro_valid),
    .ro_data   (ro_data)
  );

  // SCAN

  // The chains are stitched after synthesis and replace this tie.
  assign scan_out = 2'b00;

endmodule
