// Delta encoder with the last-sent store and forwarding of writes in flight.
module dmac_encoder (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  // BEATS FROM THE PARSER
  input  wire        issue_valid,
  input  wire [9:0]  issue_index,
  input  wire [63:0] issue_data,
  input  wire [7:0]  issue_threshold,

  // CLEAR SEQUENCE
  input  wire        clear_busy,
  input  wire [6:0]  clear_index,

  // SURVIVORS TO THE COMPACTOR
  output wire        beat_valid,
  output wire [9:0]  beat_index,
  output wire [7:0]  beat_mask,
  output wire [71:0] beat_deltas,
  output wire        beat_dropped,
  output wire        busy
);

  genvar lane;

  wire        gate_force;
  wire [63:0] store_data [0:7];
  wire [7:0]  read_enable;
  wire [7:0]  write_enable;
  wire [6:0]  write_address;
  wire [63:0] write_word;
  wire [63:0] write_bytes;

  // Gated registers also clock during reset and clear
  assign gate_force = core_reset | clear_busy;

  // READ STAGE
  reg        read_valid;
  reg [9:0]  read_index;
  reg [63:0] read_data;
  reg [7:0]  read_threshold;
  wire       read_clock;

  assign read_enable = {8{issue_valid}} & (8'd1 << issue_index[2:0]);

  dmac_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (issue_valid | gate_force),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      read_valid <= 1'b0;
    else
      read_valid <= issue_valid;
  end

  always @(posedge read_clock) begin
    read_index <= issue_index;
    read_data <= issue_data;
    read_threshold <= issue_threshold;
  end

  // COMPARE STAGE
  reg        compare_valid;
  reg [9:0]  compare_index;
  reg [63:0] compare_data;
  reg [7:0]  compare_threshold;
  reg [63:0] compare_stored;
  reg [2:0]  compare_forward; // write, history 1, history 2
  wire       compare_clock;

  reg        write_valid;
  reg [9:0]  write_index;
  reg [63:0] write_data;
  reg [7:0]  write_mask;
  reg [71:0] write_deltas;

  reg        history1_valid;
  reg [9:0]  history1_index;
  reg [63:0] history1_data;
  reg [7:0]  history1_mask;

  reg [63:0] history2_data;
  reg [7:0]  history2_mask;

  // Each writer is compared one stage early with the beat that it will be
  // forwarded to, so the last history stage needs no index. The store writes three edges after its
  // read, so three writes can be in flight to the word being read.
  wire [2:0] forward_next;

  assign forward_next[0] = compare_valid & (compare_index == read_index);
  assign forward_next[1] = write_valid & (write_index == read_index);
  assign forward_next[2] = history1_valid & (history1_index == read_index);

  dmac_clock_gate u_gate_compare (
    .clk     (clk),
    .enable  (read_valid | gate_force),
    .scan_en (scan_en),
    .gclk    (compare_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid;
  end

  always @(posedge compare_clock) begin
    compare_index <= read_index;
    compare_data <= read_data;
    compare_threshold <= read_threshold;
    compare_stored <= store_data[read_index[2:0]];
    compare_forward <= forward_next;
  end

  // DELTAS
  wire [7:0]  survive;
  wire [71:0] deltas;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [7:0] activation;
      wire [7:0] last_sent;
      wire [9:0] activation_wide;
      wire [9:0] last_wide;
      wire [9:0] threshold_wide;
      wire [9:0] rise_margin;
      wire [9:0] fall_margin;

      assign activation = compare_data[8*lane +: 8];

      // Newest write in flight first
      assign last_sent = (compare_forward[0] & write_mask[lane]) ? write_data[8*lane +: 8] :
                         (compare_forward[1] & history1_mask[lane]) ? history1_data[8*lane +: 8] :
                         (compare_forward[2] & history2_mask[lane]) ? history2_data[8*lane +: 8] :
                         compare_stored[8*lane +: 8];

      assign activation_wide = {{2{activation[7]}}, activation};
      assign last_wide = {{2{last_sent[7]}}, last_sent};
      assign threshold_wide = {2'b00, compare_threshold};

      // Both signs are tested in parallel, each as one carry chain
      assign rise_margin = activation_wide - last_wide - threshold_wide - 10'd1;
      assign fall_margin = last_wide - activation_wide - threshold_wide - 10'd1;

      assign survive[lane] = ~rise_margin[9] | ~fall_margin[9];
      assign deltas[9*lane +: 9] = activation_wide[8:0] - last_wide[8:0];
    end
  endgenerate

  // WRITE STAGE
  wire write_clock;

  dmac_clock_gate u_gate_write (
    .clk     (clk),
    .enable  (compare_valid | gate_force),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      write_valid <= 1'b0;
    else
      write_valid <= compare_valid;
  end

  always @(posedge write_clock) begin
    write_index <= compare_index;
    write_data <= compare_data;
    write_mask <= survive;
    write_deltas <= deltas;
  end

  // WRITE HISTORY
  wire history1_clock;
  wire history2_clock;

  dmac_clock_gate u_gate_history1 (
    .clk     (clk),
    .enable  (write_valid | gate_force),
    .scan_en (scan_en),
    .gclk    (history1_clock)
  );

  dmac_clock_gate u_gate_history2 (
    .clk     (clk),
    .enable  (history1_valid | gate_force),
    .scan_en (scan_en),
    .gclk    (history2_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      history1_valid <= 1'b0;
    else
      history1_valid <= write_valid;
  end

  always @(posedge history1_clock) begin
    history1_index <= write_index;
    history1_data <= write_data;
    history1_mask <= write_mask;
  end

  always @(posedge history2_clock) begin
    history2_data <= history1_data;
    history2_mask <= history1_mask;
  end

  // STORE WRITE PORT
  wire       write_any;
  wire [7:0] write_select;

  assign write_any = write_valid & (write_mask != 8'd0);
  assign write_select = {8{write_any}} & (8'd1 << write_index[2:0]);

  // The clear writes zeros to one word of every store
  assign write_enable = clear_busy ? 8'hff : write_select;
  assign write_address = clear_busy ? clear_index : write_index[9:3];
  assign write_word = clear_busy ? 64'd0 : write_data;
  assign write_bytes = clear_busy ? {64{1'b1}} :
                       {{8{write_mask[7]}}, {8{write_mask[6]}}, {8{write_mask[5]}}, {8{write_mask[4]}},
                        {8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

  // DELTA STORE

  dmac_rf_128x64 u_store0 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[0]),
    .wen   (write_enable[0]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  dmac_rf_128x64 u_store1 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[1]),
    .wen   (write_enable[1]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  dmac_rf_128x64 u_store2 (
    .clk   (clk),
    .ren   (read_enable[2]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[2]),
    .wen   (write_enable[2]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  dmac_rf_128x64 u_store3 (
    .clk   (clk),
    .ren   (read_enable[3]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[3]),
    .wen   (write_enable[3]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  dmac_rf_128x64 u_store4 (
    .clk   (clk),
    .ren   (read_enable[4]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[4]),
    .wen   (write_enable[4]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  dmac_rf_128x64 u_store5 (
    .clk   (clk),
    .ren   (read_enable[5]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[5]),
    .wen   (write_enable[5]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  dmac_rf_128x64 u_store6 (
    .clk   (clk),
    .ren   (read_enable[6]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[6]),
    .wen   (write_enable[6]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  dmac_rf_128x64 u_store7 (
    .clk   (clk),
    .ren   (read_enable[7]),
    .raddr (issue_index[9:3]),
    .rdata (store_data[7]),
    .wen   (write_enable[7]),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_bytes)
  );

  // OUTPUTS
  assign beat_valid = write_any;
  assign beat_index = write_index;
  assign beat_mask = write_mask;
  assign beat_deltas = write_deltas;
  assign beat_dropped = write_valid & (write_mask == 8'd0);
  assign busy = read_valid | compare_valid | write_valid;

endmodule
