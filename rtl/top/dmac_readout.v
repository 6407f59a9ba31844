// Readout of the accumulator banks into the output stream.
module dmac_readout (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         clear_busy,
  input  wire         scan_en,

  // START FROM THE PARSER
  input  wire         start,
  input  wire [4:0]   shift,
  output wire         hold,

  // ROW REQUESTS TO THE TILES
  output reg          request_valid,
  output reg  [7:0]   request_position,
  output reg  [4:0]   request_shift,

  // ROWS FROM THE TILES
  input  wire [3:0]   tile_valid,
  input  wire [255:0] tile_data,

  // OUTPUT STREAM
  output reg  [63:0]  m_axis_tdata,
  output reg          m_axis_tvalid,
  output reg          m_axis_tlast,
  input  wire         m_axis_tready
);

  // Minimum spacing of row reads, in cycles
  localparam [1:0] SPACING = 2'd3;

  wire gate_force;

  assign gate_force = core_reset | clear_busy;

  // ROW REQUESTS
  reg        issuing;       // row reads of a readout still to be issued
  reg [7:0]  position;
  reg [4:0]  shift_value;
  reg [1:0]  wait_count;
  reg [2:0]  rows_reserved; // rows in flight or in the output FIFO
  wire       issue;
  wire       row_freed;

  // A row is read only when the output FIFO has room for all four beats
  // of it, counting the rows already in flight.
  assign issue = issuing & (wait_count == 2'd0) & (rows_reserved != 3'd4);
  assign hold = issuing;

  always @(posedge clk) begin
    if (core_reset)
      issuing <= 1'b0;
    else if (start)
      issuing <= 1'b1;
    else if (issue & (position == 8'd255))
      issuing <= 1'b0;
  end

  always @(posedge clk) begin
    if (start)
      position <= 8'd0;
    else if (issue)
      position <= position + 8'd1;
  end

  always @(posedge clk) begin
    if (start)
      shift_value <= shift;
  end

  always @(posedge clk) begin
    if (core_reset)
      wait_count <= 2'd0;
    else if (issue)
      wait_count <= SPACING;
    else if (wait_count != 2'd0)
      wait_count <= wait_count - 2'd1;
  end

  always @(posedge clk) begin
    if (core_reset)
      rows_reserved <= 3'd0;
    else
      rows_reserved <= rows_reserved + {2'd0, issue} - {2'd0, row_freed};
  end

  always @(posedge clk) begin
    if (core_reset)
      request_valid <= 1'b0;
    else
      request_valid <= issue;
  end

  wire request_clock;

  dmac_clock_gate u_gate_request (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always @(posedge request_clock) begin
    request_position <= position;
    request_shift <= shift_value;
  end

  // RETURN STAGES
  reg  [3:0]   return1_valid;
  reg  [255:0] return1_data;
  reg          return2_valid;
  reg  [255:0] return2_data;
  wire         return1_clock;
  wire         return2_clock;

  dmac_clock_gate u_gate_return1 (
    .clk     (clk),
    .enable  ((rows_reserved != 3'd0) | gate_force),
    .scan_en (scan_en),
    .gclk    (return1_clock)
  );

  dmac_clock_gate u_gate_return2 (
    .clk     (clk),
    .enable  ((return1_valid != 4'd0) | gate_force),
    .scan_en (scan_en),
    .gclk    (return2_clock)
  );

  always @(posedge clk) begin
    if (core_reset) begin
      return1_valid <= 4'd0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= tile_valid;
      return2_valid <= return1_valid == 4'hf;
    end
  end

  always @(posedge return1_clock) begin
    return1_data <= tile_data;
  end

  always @(posedge return2_clock) begin
    return2_data <= return1_data;
  end

  // OUTPUT FIFO
  // Four rows of four beats, written a row at a time and read a beat at a
  // time in tile order.
  wire [1023:0] row_words;
  wire [3:0]   row_last;
  reg  [3:0]   row_full;
  reg  [1:0]   write_row;
  reg  [1:0]   read_row;
  reg  [1:0]   read_beat;
  reg  [7:0]   return_count; // rows returned in this readout
  wire [255:0] read_data;
  wire         out_load;

  genvar row;

  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      reg  [255:0] data;
      reg          last;
      wire         row_write;
      wire         row_clock;

      assign row_write = return2_valid & (write_row == row);

      dmac_clock_gate u_gate_row (
        .clk     (clk),
        .enable  (row_write | gate_force),
        .scan_en (scan_en),
        .gclk    (row_clock)
      );

      // The gate also opens for reset and clear, so the row keeps its own
      // write condition.
      always @(posedge row_clock) begin
        if (row_write) begin
          data <= return2_data;
          last <= return_count == 8'd255;
        end
      end

      assign row_words[256*row +: 256] = data;
      assign row_last[row] = last;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      write_row <= 2'd0;
      return_count <= 8'd0;
    end else if (return2_valid) begin
      write_row <= write_row + 2'd1;
      return_count <= return_count + 8'd1;
    end
  end

  assign read_data = row_words[256*read_row +: 256];
  assign out_load = row_full[read_row] & (~m_axis_tvalid | m_axis_tready);
  assign row_freed = out_load & (read_beat == 2'd3);

  always @(posedge clk) begin
    if (core_reset) begin
      row_full <= 4'd0;
    end else begin
      if (return2_valid)
        row_full[write_row] <= 1'b1;
      if (row_freed)
        row_full[read_row] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      read_row <= 2'd0;
      read_beat <= 2'd0;
    end else if (out_load) begin
      read_beat <= read_beat + 2'd1;
      if (read_beat == 2'd3)
        read_row <= read_row + 2'd1;
    end
  end

  // OUTPUT REGISTERS
  always @(posedge clk) begin
    if (core_reset)
      m_axis_tvalid <= 1'b0;
    else if (out_load)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  always @(posedge clk) begin
    if (core_reset)
      m_axis_tlast <= 1'b0;
    else if (out_load)
      m_axis_tlast <= row_last[read_row] & (read_beat == 2'd3);
  end

  always @(posedge clk) begin
    if (out_load)
      m_axis_tdata <= read_data[64*read_beat +: 64];
  end

endmodule
