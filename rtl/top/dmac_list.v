// Update list in a register file with a three-entry head buffer.
module dmac_list (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        clear_busy,
  input  wire        scan_en,

  // PUSH
  input  wire        push_valid,
  input  wire [24:0] push_entry,
  output wire        room,

  // HEAD
  output wire        head_valid,
  output wire [24:0] head_entry,
  input  wire        pop,
  output wire        busy
);

  reg  [6:0]  write_pointer;
  reg  [6:0]  read_pointer;  // next word to read
  reg         read_pending;  // read data arrives at the next edge
  reg  [1:0]  head_count;
  reg  [24:0] head0;
  reg  [24:0] head1;
  reg  [24:0] head2;
  wire [6:0]  stored;
  wire        read_issue;
  wire [63:0] read_data;

  // ROOM
  // The push register ahead of the list is counted, because its word is
  // written only at the next edge.
  assign stored = write_pointer - read_pointer;
  assign room = ({1'b0, stored} + {7'd0, push_valid}) < 8'd64;

  // READ ISSUE
  // A read is issued whenever the head buffer and the read in flight leave
  // room, so a pop never has to reach the register file in its own cycle.
  assign read_issue = (stored != 7'd0) & (({1'b0, head_count} + {2'd0, read_pending}) < 3'd3);

  // REGISTER FILE
  dmac_rf_64x64 u_ram (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (read_issue),
    .raddr (read_pointer[5:0]),
    .rdata (read_data),
    .wen   (push_valid),
    .waddr (write_pointer[5:0]),
    .wdata ({39'd0, push_entry}),
    .wmask ({64{1'b1}})
  );

  // POINTERS
  always @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, push_valid};
      read_pointer <= read_pointer + {6'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  // HEAD BUFFER
  wire [1:0] count_after_pop;
  wire       head_clock;

  assign count_after_pop = head_count - {1'b0, pop};

  always @(posedge clk) begin
    if (core_reset)
      head_count <= 2'd0;
    else
      head_count <= count_after_pop + {1'b0, read_pending};
  end

  dmac_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (read_pending | (head_count != 2'd0) | core_reset | clear_busy),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always @(posedge head_clock) begin
    if (read_pending & (count_after_pop == 2'd0))
      head0 <= read_data[24:0];
    else if (pop)
      head0 <= head1;
  end

  always @(posedge head_clock) begin
    if (read_pending & (count_after_pop == 2'd1))
      head1 <= read_data[24:0];
    else if (pop)
      head1 <= head2;
  end

  always @(posedge head_clock) begin
    if (read_pending & (count_after_pop == 2'd2))
      head2 <= read_data[24:0];
  end

  assign head_valid = head_count != 2'd0;
  assign head_entry = head0;
  assign busy = (stored != 7'd0) | read_pending | (head_count != 2'd0);

endmodule
