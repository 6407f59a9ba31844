// Unit testbench of the tile readout against the rounding rule of release 1.1.
`timescale 1ns/1ps

module readout_unit_tb;

  localparam int LANES = 8;
  localparam int LATENCY = 4;
  localparam int RANDOM_ROWS = 4000;
  localparam int RESET_CYCLES = 5;
  localparam int LIMIT_CYCLES = 100000;
  localparam longint MOST_POSITIVE = (longint'(1) << 23) - 1;
  localparam longint MOST_NEGATIVE = -(longint'(1) << 23);

  typedef struct packed {
    logic [LANES-1:0][23:0] lanes;
    logic [4:0]             shift;
    logic [1:0]             bank;
  } readout_t;

  // PORTS
  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                request = 1'b0;
  logic [1:0]          bank = 2'd0;
  logic [4:0]          shift = 5'd0;
  logic [24*LANES-1:0] row_data [4];
  wire                 ro_valid;
  wire  [63:0]         ro_data;

  dmac_tile_readout #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .reset     (reset),
    .clear     (1'b0),
    .scan_en   (1'b0),
    .request   (request),
    .bank      (bank),
    .shift     (shift),
    .row_data0 (row_data[0]),
    .row_data1 (row_data[1]),
    .row_data2 (row_data[2]),
    .row_data3 (row_data[3]),
    .ro_valid  (ro_valid),
    .ro_data   (ro_data)
  );

  always #0.5 clk = ~clk;

  // ROUNDING RULE
  function automatic logic [7:0] expected_lane(input longint value, input int shift_value);
    longint result;
    if (value < 0)
      return 8'd0;
    if (shift_value == 0)
      result = value;
    else
      result = (value + (longint'(1) << (shift_value - 1))) >> shift_value;
    return result > 127 ? 8'd127 : 8'(result);
  endfunction

  function automatic longint lane_value(input readout_t item, input int lane);
    return longint'($signed(item.lanes[lane]));
  endfunction

  function automatic logic [63:0] expected_data(input readout_t item);
    logic [63:0] data;
    data = 64'd0;
    for (int lane = 0; lane < LANES; lane++)
      data[8*lane +: 8] = expected_lane(lane_value(item, lane), int'(item.shift));
    return data;
  endfunction

  // RANDOM VALUES
  function automatic logic [24*LANES-1:0] random_row();
    logic [24*LANES-1:0] row;
    for (int word = 0; word < 24 * LANES; word += 32)
      row[word +: 32] = $urandom;
    return row;
  endfunction

  // Mostly values that land below saturation at the row's shift.
  function automatic longint random_lane(input int shift_value);
    longint half;
    half = shift_value == 0 ? 0 : longint'(1) << (shift_value - 1);
    case ($urandom_range(0, 7))
      0:       return -longint'($urandom_range(1, 1 << 23));
      1:       return longint'($urandom_range(0, (1 << 23) - 1));
      2: begin
        longint point;
        point = (longint'($urandom_range(0, 130)) << shift_value) + half + longint'($urandom_range(0, 2)) - 1;
        return point > MOST_POSITIVE ? MOST_POSITIVE : point;
      end
      default: begin
        longint value;
        value = (longint'($urandom_range(0, 129)) << shift_value) + (longint'($urandom) & ((longint'(1) << shift_value) - 1));
        return value > MOST_POSITIVE ? MOST_POSITIVE : value;
      end
    endcase
  endfunction

  // ROW LIST
  readout_t pending [$];
  readout_t in_flight [$];
  int       directed_rows = 0;

  task automatic add_rows(input longint values [$], input int shift_value);
    readout_t item;
    int       index = 0;
    while (index < values.size()) begin
      item.shift = 5'(shift_value);
      item.bank = 2'(directed_rows);
      for (int lane = 0; lane < LANES; lane++) begin
        longint value;
        value = index < values.size() ? values[index] : random_lane(shift_value);
        item.lanes[lane] = 24'(value);
        index++;
      end
      pending.push_back(item);
      directed_rows++;
    end
  endtask

  task automatic add_value(ref longint values [$], input longint value);
    if (value >= MOST_NEGATIVE && value <= MOST_POSITIVE)
      values.push_back(value);
  endtask

  task automatic add_directed(input int shift_value);
    longint values [$];
    longint half;
    longint step;
    longint largest;
    longint multiples [$];

    // EVERY SHIFT
    add_value(values, 0);
    add_value(values, 1);
    add_value(values, MOST_POSITIVE);
    add_value(values, -1);
    add_value(values, MOST_NEGATIVE);
    add_value(values, -longint'($urandom_range(2, (1 << 23) - 1)));
    add_value(values, longint'($urandom_range(0, (1 << 23) - 1)));
    for (int bit_index = 0; bit_index < 23; bit_index++)
      add_value(values, longint'(1) << bit_index);

    // SATURATION WITHOUT ROUNDING
    if (shift_value == 0) begin
      add_value(values, 126);
      add_value(values, 127);
      add_value(values, 128);
    end

    // ROUNDING POINTS
    if (shift_value >= 1 && shift_value <= 23) begin
      half = longint'(1) << (shift_value - 1);
      step = longint'(1) << shift_value;
      largest = (MOST_POSITIVE - half) >> shift_value;
      multiples = '{0, 1, 2, 63, 126, 127, 128};
      multiples.push_back(longint'($urandom_range(0, int'(largest))));
      multiples.push_back(largest);
      foreach (multiples[index]) begin
        longint point;
        if (multiples[index] > largest)
          continue;
        point = multiples[index] * step + half;
        add_value(values, point - half);
        add_value(values, point - 1);
        add_value(values, point);
        add_value(values, point + 1);
        add_value(values, point + half - 1);
        add_value(values, point + half);
      end

      // The edge at 126.5 steps fits 23 bits up to a shift of 16.
      if (253 * half <= MOST_POSITIVE) begin
        add_value(values, 253 * half - 1);
        add_value(values, 253 * half);
        add_value(values, 253 * half + 1);
      end
    end

    add_rows(values, shift_value);
  endtask

  initial begin
    for (int shift_value = 0; shift_value < 32; shift_value++)
      add_directed(shift_value);
    for (int row = 0; row < RANDOM_ROWS; row++) begin
      readout_t item;
      item.shift = 5'($urandom_range(0, 31));
      item.bank = 2'($urandom_range(0, 3));
      for (int lane = 0; lane < LANES; lane++)
        item.lanes[lane] = 24'(random_lane(item.shift));
      pending.push_back(item);
    end
  end

  // STIMULUS
  // The selected bank gives the row two edges after the request, as the
  // tile's bank register does. Every other bank and cycle carries random
  // data, so a late sample or a wrong bank shows as a mismatch.
  readout_t issued;
  readout_t row_stage1;
  readout_t row_stage2;
  logic     row_stage1_valid = 1'b0;
  logic     row_stage2_valid = 1'b0;
  int       gap = 0;
  int       cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES)
      reset <= 1'b0;

    request <= 1'b0;
    bank <= 2'($urandom);
    shift <= 5'($urandom);
    row_stage1_valid <= 1'b0;
    if (!reset && gap > 0)
      gap <= gap - 1;
    else if (!reset && pending.size() > 0) begin
      issued = pending.pop_front();
      in_flight.push_back(issued);
      request <= 1'b1;
      bank <= issued.bank;
      shift <= issued.shift;
      row_stage1 <= issued;
      row_stage1_valid <= 1'b1;
      gap <= $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 4);
    end

    row_stage2 <= row_stage1;
    row_stage2_valid <= row_stage1_valid;
    for (int index = 0; index < 4; index++) begin
      if (row_stage2_valid && row_stage2.bank == 2'(index))
        row_data[index] <= row_stage2.lanes;
      else
        row_data[index] <= random_row();
    end
  end

  // CHECK
  logic [LATENCY-1:0] request_history = '0;
  readout_t           returned;
  logic [63:0]        expected;
  int                 compared = 0;
  bit                 finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $error("READOUT UNIT FAIL %s", reason);
      $display("READOUT UNIT FAIL %s", reason);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    request_history <= {request_history[LATENCY-2:0], request};
    if (!finished && !reset) begin
      if (ro_valid !== request_history[LATENCY-1])
        fail($sformatf("ro_valid %b at cycle %0d, request %0d cycles before was %b",
                       ro_valid, cycle, LATENCY, request_history[LATENCY-1]));
      else if (ro_valid) begin
        returned = in_flight.pop_front();
        expected = expected_data(returned);
        if (ro_data !== expected) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (ro_data[8*lane +: 8] !== expected[8*lane +: 8]) begin
              fail($sformatf("lane %0d A %0d s %0d expected %0d seen %0d",
                             lane, lane_value(returned, lane), returned.shift,
                             expected[8*lane +: 8], ro_data[8*lane +: 8]));
              break;
            end
          end
        end
        compared++;
      end
    end
  end

  // END
  always @(posedge clk) begin
    if (!finished && !reset && pending.size() == 0 && in_flight.size() == 0 && request_history == '0) begin
      finished = 1'b1;
      $display("%0d rows compared, %0d of them directed, %0d cycles", compared, directed_rows, cycle);
      $display("READOUT UNIT PASS");
      $finish;
    end else if (!finished && cycle > LIMIT_CYCLES)
      fail($sformatf("watchdog: %0d rows left after %0d cycles", pending.size() + in_flight.size(), cycle));
  end

endmodule
