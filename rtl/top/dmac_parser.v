// Packet parser, configuration registers and the configuration barrier.
module dmac_parser (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        flush,
  input  wire        scan_en,

  // INPUT FIFO HEAD
  input  wire        beat_valid,
  input  wire [63:0] beat_data,
  input  wire        beat_user,
  input  wire        beat_last,
  input  wire        beat_start,
  output wire        beat_pop,

  // ENCODER
  output reg         issue_valid,
  output reg  [9:0]  issue_index,
  output reg  [63:0] issue_data,
  output reg  [7:0]  issue_threshold,
  input  wire        beat_dropped,
  input  wire        beat_taken,
  output reg  [7:0]  base,

  // BARRIER
  input  wire        pipeline_busy,
  input  wire        clear_busy,
  input  wire        readout_hold,

  // CONFIGURATION
  output reg         clear_start,
  output reg         readout_start,
  output reg  [4:0]  readout_shift,
  output reg         weight_valid,
  output reg  [1:0]  weight_tile,
  output reg  [7:0]  weight_column,
  output reg  [63:0] weight_data
);

  // Credits equal the beat queue of the compactor
  localparam [2:0] CREDITS = 3'd4;

  // Cycles after the pipeline is empty before a header is acted on. They
  // cover the tile's depth from its input register to the bank write.
  localparam [2:0] DRAIN = 3'd6;

  localparam [1:0] MODE_DATA = 2'd0;
  localparam [1:0] MODE_THRESHOLD = 2'd1;
  localparam [1:0] MODE_WEIGHT = 2'd2;
  localparam [1:0] MODE_IDLE = 2'd3;

  localparam [7:0] OPCODE_WEIGHT = 8'h01;
  localparam [7:0] OPCODE_THRESHOLD = 8'h02;
  localparam [7:0] OPCODE_BASE = 8'h03;
  localparam [7:0] OPCODE_READOUT = 8'h04;
  localparam [7:0] OPCODE_CLEAR = 8'h05;

  reg         wait_start;    // drop beats until a packet start
  reg [1:0]   mode;
  reg [9:0]   index;         // beat index or payload count
  reg         weight_active; // weight payload still to be written
  reg [7:0]   weight_first;
  reg [7:0]   weight_final;  // count - 1
  reg [2:0]   credits;
  reg         busy_seen;
  reg [2:0]   drain;

  wire [255:0] thresholds;
  genvar       word;

  // ACCEPT
  wire       gate_open;
  wire       barrier_open;
  wire       credit_available;
  wire       header;
  wire       in_data;
  wire       accept;
  wire       data_pop;
  wire       header_pop;
  wire       payload_pop;
  wire       weight_write;
  wire       threshold_write;
  wire       weight_end;
  wire       frame_full;
  wire [9:0] beat_index;
  wire [7:0] opcode;

  assign gate_open = ~clear_start & ~clear_busy & ~readout_start & ~readout_hold;
  assign barrier_open = gate_open & ~busy_seen & ~issue_valid & (drain == 3'd0);
  assign credit_available = credits != 3'd0;
  assign header = beat_start & beat_user;
  assign in_data = ~wait_start & (mode == MODE_DATA);

  assign accept = header ? barrier_open :
                  beat_start ? (gate_open & credit_available) :
                  in_data ? credit_available :
                  1'b1;

  assign beat_pop = beat_valid & ~core_reset & ~flush & accept;
  assign data_pop = beat_pop & (beat_start ? ~beat_user : in_data);
  assign header_pop = beat_pop & header;
  assign payload_pop = beat_pop & ~beat_start & ~wait_start;
  assign beat_index = beat_start ? 10'd0 : index;
  assign opcode = beat_data[7:0];

  // A data frame ends at its 1,024th beat: later beats up to tlast are
  // dropped as in the idle mode.
  assign frame_full = data_pop & (beat_index == 10'd1023);

  // PACKET STATE
  always @(posedge clk) begin
    if (core_reset | flush) begin
      wait_start <= 1'b1;
      mode <= MODE_IDLE;
    end else if (beat_pop & beat_start) begin
      wait_start <= 1'b0;
      if (beat_last)
        mode <= MODE_IDLE;
      else if (~beat_user)
        mode <= MODE_DATA;
      else if (opcode == OPCODE_WEIGHT)
        mode <= MODE_WEIGHT;
      else if (opcode == OPCODE_THRESHOLD)
        mode <= MODE_THRESHOLD;
      else
        mode <= MODE_IDLE;
    end else if (payload_pop & beat_last) begin
      mode <= MODE_IDLE;
    end else if (frame_full) begin
      mode <= MODE_IDLE;
    end
  end

  assign threshold_write = payload_pop & (mode == MODE_THRESHOLD) & ~index[2];
  assign weight_write = payload_pop & (mode == MODE_WEIGHT) & weight_active;

  always @(posedge clk) begin
    if (beat_pop & beat_start)
      index <= beat_user ? 10'd0 : 10'd1;
    else if (data_pop | threshold_write | weight_write)
      index <= index + 10'd1;
  end

  // ISSUE TO THE ENCODER
  wire issue_clock;

  always @(posedge clk) begin
    if (core_reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= data_pop;
  end

  dmac_clock_gate u_gate_issue (
    .clk     (clk),
    .enable  (data_pop),
    .scan_en (scan_en),
    .gclk    (issue_clock)
  );

  always @(posedge issue_clock) begin
    issue_index <= beat_index;
    issue_data <= beat_data;
    issue_threshold <= thresholds[{beat_index[9:5], 3'd0} +: 8];
  end

  // THRESHOLDS AND BASE
  // One word per payload beat. The gates open for the core reset, which
  // zeroes these registers, but not for the clear, which must keep them.
  wire base_clock;

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_threshold
      reg  [63:0] data;
      wire        threshold_clock;

      dmac_clock_gate u_gate_threshold (
        .clk     (clk),
        .enable  ((threshold_write & (index[1:0] == word)) | core_reset),
        .scan_en (scan_en),
        .gclk    (threshold_clock)
      );

      always @(posedge threshold_clock) begin
        if (core_reset)
          data <= 64'd0;
        else
          data <= beat_data;
      end

      assign thresholds[64*word +: 64] = data;
    end
  endgenerate

  dmac_clock_gate u_gate_base (
    .clk     (clk),
    .enable  ((header_pop & (opcode == OPCODE_BASE)) | core_reset),
    .scan_en (scan_en),
    .gclk    (base_clock)
  );

  always @(posedge base_clock) begin
    if (core_reset)
      base <= 8'd0;
    else
      base <= beat_data[15:8];
  end

  // WEIGHT WRITE
  wire header_clock;
  wire weight_clock;

  always @(posedge clk) begin
    if (core_reset | flush)
      weight_active <= 1'b0;
    else if (header_pop)
      weight_active <= opcode == OPCODE_WEIGHT;
    else if (weight_write & (index[7:0] == weight_final))
      weight_active <= 1'b0;
  end

  dmac_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (header_pop),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always @(posedge header_clock) begin
    weight_tile <= beat_data[9:8];
    weight_first <= beat_data[23:16];
    weight_final <= beat_data[31:24];
  end

  always @(posedge clk) begin
    if (core_reset)
      weight_valid <= 1'b0;
    else
      weight_valid <= weight_write;
  end

  dmac_clock_gate u_gate_weight (
    .clk     (clk),
    .enable  (weight_write),
    .scan_en (scan_en),
    .gclk    (weight_clock)
  );

  always @(posedge weight_clock) begin
    weight_column <= weight_first + index[7:0];
    weight_data <= beat_data;
  end

  // CLEAR AND READOUT REQUESTS
  // A weight packet cut by a stream reset may have written some columns,
  // so it runs the clear as well.
  assign weight_end = (header_pop & (opcode == OPCODE_WEIGHT) & beat_last)
                    | (payload_pop & (mode == MODE_WEIGHT) & beat_last)
                    | (flush & ~wait_start & (mode == MODE_WEIGHT));

  always @(posedge clk) begin
    if (core_reset)
      clear_start <= 1'b0;
    else
      clear_start <= weight_end | (header_pop & ((opcode == OPCODE_BASE) | (opcode == OPCODE_CLEAR)));
  end

  always @(posedge clk) begin
    if (core_reset)
      readout_start <= 1'b0;
    else
      readout_start <= header_pop & (opcode == OPCODE_READOUT);
  end

  always @(posedge header_clock) begin
    readout_shift <= beat_data[12:8];
  end

  // CREDITS
  always @(posedge clk) begin
    if (core_reset)
      credits <= CREDITS;
    else
      credits <= credits - {2'd0, data_pop} + {2'd0, beat_dropped} + {2'd0, beat_taken};
  end

  // BARRIER DRAIN
  always @(posedge clk) begin
    if (core_reset)
      busy_seen <= 1'b0;
    else
      busy_seen <= pipeline_busy | issue_valid;
  end

  always @(posedge clk) begin
    if (core_reset)
      drain <= 3'd0;
    else if (busy_seen | data_pop)
      drain <= DRAIN;
    else if (drain != 3'd0)
      drain <= drain - 3'd1;
  end

endmodule
