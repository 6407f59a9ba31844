// Compactor of the survivors of each beat into lists A and B.
module dmac_compactor (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire [7:0]  base,

  // SURVIVORS FROM THE ENCODER
  input  wire        beat_valid,
  input  wire [9:0]  beat_index,
  input  wire [7:0]  beat_mask,
  input  wire [71:0] beat_deltas,
  output wire        beat_taken,

  // LISTS
  input  wire        room_a,
  input  wire        room_b,
  output reg         push_a_valid,
  output reg  [24:0] push_a_entry, // delta, column, position
  output reg         push_b_valid,
  output reg  [24:0] push_b_entry,
  output wire        busy
);

  genvar entry;

  // BEAT QUEUE
  // The parser's credits keep the queue from overflowing
  wire [359:0] queue; // four beats of index, mask, deltas
  reg  [2:0]   queue_write;
  reg  [2:0]   queue_read;
  wire         queue_empty;
  wire [89:0]  queue_head;

  assign queue_empty = queue_write == queue_read;
  assign queue_head = queue[90*queue_read[1:0] +: 90];

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      reg  [89:0] data;
      wire        entry_write;
      wire        entry_clock;

      assign entry_write = beat_valid & (queue_write[1:0] == entry);

      dmac_clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (entry_write),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= {beat_index, beat_mask, beat_deltas};
      end

      assign queue[90*entry +: 90] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset)
      queue_write <= 3'd0;
    else if (beat_valid)
      queue_write <= queue_write + 3'd1;
  end

  // WORKING BEAT
  reg        work_valid;
  reg [7:0]  work_mask;   // survivors not yet pushed
  reg [71:0] work_deltas;
  reg [4:0]  work_row;    // index bits 4:0
  reg [7:0]  work_column;
  reg        next_list_b; // list of the next survivor

  // FIRST TWO SURVIVORS
  wire [7:0]  first;
  wire [7:0]  rest;
  wire [7:0]  second;
  wire [7:0]  remaining;
  wire        has_second;
  wire [24:0] first_entry;
  wire [24:0] second_entry;

  assign first = work_mask & (~work_mask + 8'd1);
  assign rest = work_mask & ~first;
  assign second = rest & (~rest + 8'd1);
  assign remaining = rest & ~second;
  assign has_second = rest != 8'd0;

  assign first_entry = {select_delta(first, work_deltas), work_column, work_row, lane_number(first)};
  assign second_entry = {select_delta(second, work_deltas), work_column, work_row, lane_number(second)};

  // PUSH
  wire need_a;
  wire need_b;
  wire push;
  wire load;

  // The pair is pushed only when both lists that it needs have room
  assign need_a = ~next_list_b | has_second;
  assign need_b = next_list_b | has_second;
  assign push = work_valid & (~need_a | room_a) & (~need_b | room_b);
  assign load = ~queue_empty & (~work_valid | (push & (remaining == 8'd0)));
  assign beat_taken = load;

  always @(posedge clk) begin
    if (core_reset)
      queue_read <= 3'd0;
    else if (load)
      queue_read <= queue_read + 3'd1;
  end

  always @(posedge clk) begin
    if (core_reset)
      work_valid <= 1'b0;
    else if (load)
      work_valid <= 1'b1;
    else if (push & (remaining == 8'd0))
      work_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (load)
      work_mask <= queue_head[79:72];
    else if (push)
      work_mask <= remaining;
  end

  wire work_clock;

  dmac_clock_gate u_gate_work (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (work_clock)
  );

  always @(posedge work_clock) begin
    work_deltas <= queue_head[71:0];
    work_row <= queue_head[84:80];
    work_column <= {3'd0, queue_head[89:85]} + base;
  end

  always @(posedge clk) begin
    if (core_reset)
      next_list_b <= 1'b0;
    else if (push & ~has_second)
      next_list_b <= ~next_list_b;
  end

  // LIST WRITE REGISTERS
  always @(posedge clk) begin
    if (core_reset) begin
      push_a_valid <= 1'b0;
      push_b_valid <= 1'b0;
    end else begin
      push_a_valid <= push & need_a;
      push_b_valid <= push & need_b;
    end
  end

  // Only the list's write port reads an entry, and only with its valid, so
  // each entry loads only when its valid is set.
  wire push_a_clock;
  wire push_b_clock;

  dmac_clock_gate u_gate_push_a (
    .clk     (clk),
    .enable  (push & need_a),
    .scan_en (scan_en),
    .gclk    (push_a_clock)
  );

  dmac_clock_gate u_gate_push_b (
    .clk     (clk),
    .enable  (push & need_b),
    .scan_en (scan_en),
    .gclk    (push_b_clock)
  );

  always @(posedge push_a_clock) begin
    push_a_entry <= next_list_b ? second_entry : first_entry;
  end

  always @(posedge push_b_clock) begin
    push_b_entry <= next_list_b ? first_entry : second_entry;
  end

  assign busy = ~queue_empty | work_valid | push_a_valid | push_b_valid;

  // LANE SELECT
  function [8:0] select_delta;
    input [7:0]  onehot;
    input [71:0] all_deltas;
    integer k;
    begin
      select_delta = 9'd0;
      for (k = 0; k < 8; k = k + 1)
        select_delta = select_delta | (all_deltas[9*k +: 9] & {9{onehot[k]}});
    end
  endfunction

  function [2:0] lane_number;
    input [7:0] onehot;
    begin
      lane_number[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
      lane_number[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
      lane_number[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
    end
  endfunction

endmodule
