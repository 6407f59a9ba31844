// Shifts a known pattern through every scan chain of a netlist and checks it at the far end.
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and polarities traced from the netlist
  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int ALTERNATING = 32;
  localparam int WALKING = 48;
  localparam int RANDOM = 64;
  localparam int PATTERN = ALTERNATING + WALKING + RANDOM;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int STEPS = longest() + PATTERN;

  // PORTS
  logic              clk = 1'b0;
  logic              isp_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) isp_clk = ~isp_clk;

  // Functional inputs are held inactive, with the resets released.
`ifdef LEVEL_TOP
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;

  dmac_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .isp_clk       (isp_clk),
    .isp_rst_n     (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wire        ro_valid;
  wire [63:0] ro_data;

  dmac_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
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
    .cfg_ro_valid    (1'b0),
    .cfg_ro_pos      (8'd0),
    .cfg_ro_shift    (5'd0),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // PATTERN
  // Alternating bits, then a single one at a place of its own in each chain, then
  // a pseudo-random run, so that a crossed chain or a wrong length shows.
  function automatic bit pattern_bit(int chain, int step);
    bit [15:0] state;
    if (step >= PATTERN)
      return 1'b0;
    if (step < ALTERNATING)
      return step[0] ^ chain[0];
    if (step < ALTERNATING + WALKING)
      return step == ALTERNATING + 8 + chain;
    state = 16'hACE1 ^ 16'(chain * 16'h3B5);
    for (int shift = ALTERNATING + WALKING; shift <= step; shift++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  // SHIFT
  int checked [CHAINS];
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      checked[chain] = 0;

    // Bit k enters at rising edge k+1 and leaves after edge k+LENGTH.
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, step);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        bit expected;
        sent = step + 1 - LENGTH[chain];
        if (sent >= 0 && sent < PATTERN) begin
          expected = pattern_bit(chain, sent) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                       chain, sent, scan_out[chain], step + 1, expected);
          end
          checked[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != PATTERN)
        errors++;
      $display("chain %0d: %0d flops, %0d bits checked", chain, LENGTH[chain], checked[chain]);
    end
    if (errors != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d errors", errors);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
