// Input stream registers, asynchronous input FIFO and stream reset handshake.
module dmac_stream_in (
  // STREAM SIDE
  input  wire        isp_clk,
  input  wire        stream_reset,
  input  wire        stream_core_reset,
  input  wire [63:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tuser,
  input  wire        s_axis_tlast,
  output reg         s_axis_tready,

  // CORE SIDE
  input  wire        clk,
  input  wire        core_reset,
  input  wire        core_ready,
  output reg         beat_valid,
  output reg  [63:0] beat_data,
  output reg         beat_user,
  output reg         beat_last,
  output reg         beat_start,
  input  wire        beat_pop,
  output wire        flush,

  // TEST
  input  wire        scan_en
);

  localparam [4:0] DEPTH = 5'd8;

  genvar bit_index;
  genvar entry;

  // INPUT REGISTERS
  reg        input_valid;
  reg [63:0] input_data;
  reg        input_user;
  reg        input_last;

  always @(posedge isp_clk) begin
    if (stream_reset)
      input_valid <= 1'b0;
    else
      input_valid <= s_axis_tvalid & s_axis_tready;
  end

  always @(posedge isp_clk) begin
    input_data <= s_axis_tdata;
    input_user <= s_axis_tuser;
    input_last <= s_axis_tlast;
  end

  // START OF PACKET
  reg packet_start; // next written beat opens a packet

  always @(posedge isp_clk) begin
    if (stream_reset)
      packet_start <= 1'b1;
    else if (input_valid)
      packet_start <= input_last;
  end

  // STREAM RESET HANDSHAKE, STREAM SIDE
  reg  request;
  reg  request_done; // write pointer cleared
  wire acknowledge_sync;
  wire pointer_clear;

  assign pointer_clear = request & ~request_done & acknowledge_sync & ~stream_reset;

  always @(posedge isp_clk) begin
    if (stream_reset) begin
      request <= 1'b1;
      request_done <= 1'b0;
    end else if (pointer_clear) begin
      request_done <= 1'b1;
    end else if (request & request_done) begin
      request <= 1'b0;
    end else if (~request & request_done & ~acknowledge_sync) begin
      request_done <= 1'b0;
    end
  end

  // WRITE POINTER
  reg  [3:0] write_pointer;
  reg  [3:0] write_gray;
  wire [3:0] write_next;

  assign write_next = write_pointer + 4'd1;

  // The write pointer is cleared only by the handshake, after the core has
  // stopped reading, so that the core never sees it jump.
  always @(posedge isp_clk) begin
    if (pointer_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (input_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[3:1]};
    end
  end

  // FIFO WORDS
  // The block keeps the name fifo_word, which the list of clock domain
  // crossings matches.
  wire [535:0] stored_words;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : fifo_word
      reg  [66:0] data; // start, last, user, data
      wire        word_write;
      wire        word_clock;

      assign word_write = input_valid & (write_pointer[2:0] == entry);

      dmac_clock_gate u_gate_word (
        .clk     (isp_clk),
        .enable  (word_write),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      always @(posedge word_clock) begin
        data <= {packet_start, input_last, input_user, input_data};
      end

      assign stored_words[67*entry +: 67] = data;
    end
  endgenerate

  // READ POINTER INTO THE STREAM DOMAIN
  reg  [3:0] read_gray;
  wire [3:0] read_gray_sync;
  wire [3:0] read_sync_binary;

  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_read_sync
      dmac_sync u_sync (
        .clk (isp_clk),
        .d   (read_gray[bit_index]),
        .q   (read_gray_sync[bit_index])
      );
    end
  endgenerate

  assign read_sync_binary[3] = read_gray_sync[3];
  assign read_sync_binary[2] = read_sync_binary[3] ^ read_gray_sync[2];
  assign read_sync_binary[1] = read_sync_binary[2] ^ read_gray_sync[1];
  assign read_sync_binary[0] = read_sync_binary[1] ^ read_gray_sync[0];

  // READY
  wire [3:0] fill;
  wire [4:0] committed;
  wire       room;
  wire       core_ready_sync;

  dmac_sync u_sync_ready (
    .clk (isp_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Ready is a flip-flop, so it must leave a word free for the beat in the
  // input register and for one more beat accepted while it falls.
  assign fill = write_pointer - read_sync_binary;
  assign committed = {1'b0, fill} + {4'd0, input_valid} + {4'd0, s_axis_tready};
  assign room = committed < DEPTH;

  always @(posedge isp_clk) begin
    if (stream_reset | stream_core_reset)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= room & core_ready_sync & ~request & ~request_done;
  end

  // STREAM RESET HANDSHAKE, CORE SIDE
  wire request_sync;
  reg  acknowledge;

  dmac_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always @(posedge clk) begin
    if (core_reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  dmac_sync u_sync_acknowledge (
    .clk (isp_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign flush = request_sync | acknowledge;

  // WRITE POINTER INTO THE CORE DOMAIN
  wire [3:0] write_gray_sync;

  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_sync
      dmac_sync u_sync (
        .clk (clk),
        .d   (write_gray[bit_index]),
        .q   (write_gray_sync[bit_index])
      );
    end
  endgenerate

  // READ SIDE
  reg  [3:0] read_pointer;
  wire [3:0] read_next;
  wire       empty;
  wire       load;

  assign read_next = read_pointer + 4'd1;
  assign empty = write_gray_sync == read_gray;
  assign load = ~flush & ~core_reset & ~empty & (~beat_valid | beat_pop);

  // A core reset keeps the read pointer and the head beat, because the FIFO
  // holds beats of packets that start after the reset.
  always @(posedge clk) begin
    if (request_sync) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (load) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ {1'b0, read_next[3:1]};
    end
  end

  always @(posedge clk) begin
    if (flush)
      beat_valid <= 1'b0;
    else if (load)
      beat_valid <= 1'b1;
    else if (beat_pop)
      beat_valid <= 1'b0;
  end

  // HEAD BEAT
  wire beat_clock;

  dmac_clock_gate u_gate_beat (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always @(posedge beat_clock) begin
    {beat_start, beat_last, beat_user, beat_data} <= stored_words[67*read_pointer[2:0] +: 67];
  end

endmodule
