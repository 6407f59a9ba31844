// Four-state check that no control output stays unknown once the resets have acted.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_LOW_NS = 0.455;    // 909 ps
  localparam real CORE_HIGH_NS = 0.454;
  localparam real STREAM_HALF_NS = 0.909; // 1,818 ps
  localparam real STREAM_OFFSET_NS = 0.137;
  localparam real RESET_NS = 8.0;         // minimum length of each reset pin
  localparam int ACTED_EDGES = 4;         // edges after a reset pin falls by which the outputs are driven
  localparam int TILE_RESET_CYCLES = 9;   // the top's tile reset, as long as its core reset
  localparam int READY_CYCLES = 2000;
  localparam int TILE_READ_EDGES = 4;
  localparam int READOUT_BEATS = 1024;
  localparam int OUTPUT_CYCLES = 8000;

  // PORTS
  logic        clk = 1'b0;
  logic        isp_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        isp_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  logic [0:0]  s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  wire  [11:0] scan_out;

  dmac_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .isp_clk       (isp_clk),
    .isp_rst_n     (isp_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // A tile of its own, since the bench does not look inside the top.
  logic       tile_rst_n = 1'b1;
  logic       tile_ro_request = 1'b0;
  wire        tile_ro_valid;
  wire [63:0] tile_ro_data;
  wire [1:0]  tile_scan_out;

  dmac_tile tile_dut (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (2'd0),
    .bc_a_valid      (1'b0),
    .bc_a_pos        (8'd0),
    .bc_a_col        (8'd0),
    .bc_a_delta      (9'd0),
    .bc_b_valid      (1'b0),
    .bc_b_pos        (8'd0),
    .bc_b_col        (8'd0),
    .bc_b_delta      (9'd0),
    .cfg_wr_valid    (1'b0),
    .cfg_wr_tile     (2'd0),
    .cfg_wr_col      (8'd0),
    .cfg_wr_data     (64'd0),
    .cfg_clear_valid (1'b0),
    .cfg_clear_row   (6'd0),
    .cfg_ro_valid    (tile_ro_request),
    .cfg_ro_pos      (8'd0),
    .cfg_ro_shift    (5'd0),
    .ro_valid        (tile_ro_valid),
    .ro_data         (tile_ro_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'd0),
    .scan_out        (tile_scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #(CORE_LOW_NS);
      clk = 1'b1;
      #(CORE_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    #(STREAM_OFFSET_NS);
    forever begin
      isp_clk = 1'b1;
      #(STREAM_HALF_NS);
      isp_clk = 1'b0;
      #(STREAM_HALF_NS);
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Each check starts at the edge by which the reset has reached the output.
  int  errors = 0;
  bit  core_acted = 1'b0;
  bit  stream_acted = 1'b0;
  bit  tile_acted = 1'b0;

  task automatic unknown(string name, logic value);
    errors++;
    if (errors <= 10)
      $display("%0.3f ns: %s is %b after the reset has acted", $realtime, name, value);
  endtask

  always @(posedge clk) begin
    if (core_acted && $isunknown(m_axis_tvalid))
      unknown("m_axis_tvalid", m_axis_tvalid);
    if (core_acted && $isunknown(m_axis_tlast))
      unknown("m_axis_tlast", m_axis_tlast);
    if (tile_acted && $isunknown(tile_ro_valid))
      unknown("tile ro_valid", tile_ro_valid);
  end

  always @(posedge isp_clk) begin
    if (stream_acted && $isunknown(s_axis_tready))
      unknown("s_axis_tready", s_axis_tready);
  end

  // RESETS
  // Both pins fall together, as at power-up, and stay low for the minimum length.
  initial begin
    repeat (10) @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    isp_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    isp_rst_n = 1'b1;
  end

  initial begin
    @(negedge rst_n);
    repeat (ACTED_EDGES) @(posedge clk);
    core_acted = 1'b1;
  end

  initial begin
    @(negedge isp_rst_n);
    repeat (ACTED_EDGES) @(posedge isp_clk);
    stream_acted = 1'b1;
  end

  initial begin
    @(negedge rst_n);
    @(negedge clk);
    tile_rst_n = 1'b0;
    repeat (TILE_RESET_CYCLES) @(negedge clk);
    tile_rst_n = 1'b1;
  end

  initial begin
    @(negedge tile_rst_n);
    repeat (ACTED_EDGES) @(posedge clk);
    tile_acted = 1'b1;
  end

  // TILE READ
  // One row read after the reset gives exactly one ro_valid, four edges after capture.
  int tile_returns = 0;

  always @(posedge clk)
    if (tile_acted && tile_ro_valid === 1'b1)
      tile_returns++;

  initial begin
    @(posedge tile_rst_n);
    repeat (20) @(negedge clk);
    tile_ro_request = 1'b1;
    @(negedge clk);
    tile_ro_request = 1'b0;
  end

  // READOUT
  // The output is held not ready through the reset, then one readout drains
  // every beat, with ready low on one cycle in four.
  int beats = 0;
  int lasts = 0;

  always @(posedge clk) begin
    if (core_acted && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats++;
      if (m_axis_tlast === 1'b1)
        lasts++;
    end
  end

  initial begin
    int cycles;

    @(posedge rst_n);
    cycles = 0;
    while (s_axis_tready !== 1'b1 && cycles < READY_CYCLES) begin
      @(posedge isp_clk);
      cycles++;
    end
    if (s_axis_tready !== 1'b1) begin
      errors++;
      $display("s_axis_tready did not rise within %0d isp_clk cycles of the reset", READY_CYCLES);
    end

    // Readout header: opcode 0x04, shift 0
    @(negedge isp_clk);
    s_axis_tdata = 64'h4;
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    do
      @(posedge isp_clk);
    while (s_axis_tready !== 1'b1);
    @(negedge isp_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;

    cycles = 0;
    while (lasts == 0 && cycles < OUTPUT_CYCLES) begin
      @(negedge clk);
      m_axis_tready = (cycles % 4) != 3;
      cycles++;
    end
    repeat (50) @(posedge clk);

    if (beats != READOUT_BEATS || lasts != 1) begin
      errors++;
      $display("readout gave %0d beats and %0d with m_axis_tlast, expected %0d and 1", beats, lasts, READOUT_BEATS);
    end
    if (tile_returns != 1) begin
      errors++;
      $display("the tile gave %0d cycles of ro_valid for one row read, expected 1", tile_returns);
    end
    if (errors != 0)
      $fatal(1, "FOUR STATE FAIL: %0d errors", errors);
    $display("FOUR STATE PASS: %0d readout beats, control outputs known from the reset on", beats);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    $fatal(1, "FOUR STATE FAIL: watchdog");
  end

endmodule
