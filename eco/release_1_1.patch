--- a/rtl/tile/dmac_tile_readout.v
+++ b/rtl/tile/dmac_tile_readout.v
@@ -50,6 +50,7 @@
   reg [24*LANES-1:0] row;
   reg [LANES-1:0]    negative_next;
   reg [23*LANES-1:0] shifted_next;
+  reg [22:0]         below_cut;
 
   always @* begin
     case (stage2_bank)
@@ -60,11 +61,21 @@
     endcase
   end
 
-  // A negative lane gives 0, so only the 23 low bits are shifted.
+  // A negative lane gives 0, so only the 23 low bits are shifted. From a
+  // shift of 1 the shifted value fits in 22 bits, and bit 22 carries the
+  // rounding bit, the highest bit below the cut. A shift of 0 rounds
+  // nothing, so bit 22 of the lane moves into bit 21, which saturates alike.
   always @* begin
     for (j = 0; j < LANES; j = j + 1) begin
       negative_next[j] = row[24*j+23];
       shifted_next[23*j +: 23] = row[24*j +: 23] >> stage2_shift;
+      if (stage2_shift == 5'd0) begin
+        shifted_next[23*j+21] = row[24*j+21] | row[24*j+22];
+        shifted_next[23*j+22] = 1'b0;
+      end else begin
+        below_cut = row[24*j +: 23] >> (stage2_shift - 5'd1);
+        shifted_next[23*j+22] = below_cut[0];
+      end
     end
   end
 
@@ -98,17 +109,19 @@
 
   reg [63:0] data_next;
   reg [22:0] value;
+  reg [7:0]  rounded;
 
   always @* begin
     data_next = 64'd0;
     for (j = 0; j < LANES; j = j + 1) begin
       value = stage3_shifted[23*j +: 23];
+      rounded = {1'b0, value[6:0]} + {7'd0, value[22]};
       if (stage3_negative[j])
         data_next[8*j +: 8] = 8'd0;
-      else if (|value[22:7])
+      else if (|value[21:7] || rounded[7])
         data_next[8*j +: 8] = 8'd127;
       else
-        data_next[8*j +: 8] = {1'b0, value[6:0]};
+        data_next[8*j +: 8] = rounded;
     end
   end
 
--- a/model/dmac_model.py
+++ b/model/dmac_model.py
@@ -39,6 +39,8 @@
 def requantize(acc, shift):
     if acc & (1 << (ACC_BITS - 1)):
         return 0
+    if shift:
+        acc += 1 << (shift - 1)  # round half up
     return min(acc >> shift, 127)
 
 
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import itertools
 import random
 import sys
 from pathlib import Path
@@ -7,7 +8,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from dmac_model import (CHANNELS, COLUMNS, FRAME_BEATS, OP_BASE, OP_CLEAR, OP_READOUT, OP_THRESHOLD, OP_WEIGHT,
-                        READOUT_BEATS, TILES, DmacModel, issue_rate, word_of)
+                        POSITIONS, READOUT_BEATS, TILES, DmacModel, issue_rate, word_of)
 
 # BENCH OPERATIONS
 # Each stimulus word holds the operation in bits 103:96, its argument in 95:64 and the beat in 63:0.
@@ -403,6 +404,106 @@
     script.end()
 
 
+# An accumulator is the weights times the last values sent, summed over the 32
+# channels, so no stream takes it beyond 2^19 (every term -128 times -128).
+# The fine weights reach every value from -516,487 to 520,447 in all lanes
+# alike, and their least, -519,049, with every activation at 127. The coarse
+# weights reach only multiples of 128, but 2^19 among them.
+ROUNDING_FINE = [-128] * 30 + [-127, -120]
+ROUNDING_COARSE = [-128] * 32
+ROUNDING_LARGEST = 520447
+ROUNDING_SMALLEST = -519049
+
+
+def rounding(script):
+    rng = script.rng
+    coarse_targets = [1 << 19] * 64 + [(1 << 19) - 128] * 16
+    coarse_targets += [(1 << 18) - 128, 1 << 18, (1 << 18) + 128, 0, -128, -128 * 127 * CHANNELS]
+    phases = (
+        (0, ROUNDING_FINE, rounding_targets(rng), range(0, 20)),
+        (CHANNELS, ROUNDING_COARSE, coarse_targets, range(20, 32)),
+    )
+    for tile in range(TILES):
+        columns = [[weight] * 8 for weights in (ROUNDING_FINE, ROUNDING_COARSE) for weight in weights]
+        script.weight_write(tile, 0, columns)
+    script.threshold_write([0] * CHANNELS)
+
+    for base, weights, targets, shifts in phases:
+        script.base_write(base)
+        positions = rng.sample(range(POSITIONS), len(targets))
+        activations = [[rng.randrange(-128, 128) for _ in range(POSITIONS)] for _ in range(CHANNELS)]
+        sums = special_sums(weights)
+        for position, target in zip(positions, targets):
+            for channel, value in enumerate(rounding_activations(rng, weights, sums, target)):
+                activations[channel][position] = value
+        for index in range(FRAME_BEATS):
+            first = 8 * (index & 0x1F)
+            values = activations[index >> 5][first:first + 8]
+            script.beat(word_of(values), 0, int(index == FRAME_BEATS - 1))
+        for position, target in zip(positions, targets):
+            for tile in range(TILES):
+                for lane in range(8):
+                    if script.model.accumulator(tile, lane, position) != target:
+                        raise RuntimeError(f"rounding: position {position} of tile {tile} lane {lane} misses {target}")
+        for shift in shifts:
+            script.readout(shift)
+    script.end()
+
+
+def rounding_targets(rng):
+    """Accumulators just below, at and just above the rounding points and the saturation edge of each shift."""
+    targets = {0, 1, 2, 126, 127, 128, -1, -2, -128, -129, -(1 << 18), ROUNDING_SMALLEST, ROUNDING_LARGEST}
+    for shift in range(1, 20):
+        step = 1 << shift
+        half = step >> 1
+        largest = (ROUNDING_LARGEST - half - 1) // step
+        if largest >= 127:
+            steps = {0, rng.randint(2, 124), 126, 127}
+        else:
+            steps = {k for k in (0, 1, rng.randint(0, largest), largest) if k <= largest}
+        for k in steps:
+            targets.update({k * step + half - 1, k * step + half, k * step + half + 1})
+    assert len(targets) <= POSITIONS
+    return sorted(targets)
+
+
+def special_sums(weights):
+    """What the channels whose weight is not -128 can add, by residue modulo 128."""
+    channels = [channel for channel, weight in enumerate(weights) if weight != -128]
+    sums = {}
+    for values in itertools.product(range(-128, 128), repeat=len(channels)):
+        total = sum(weights[channel] * value for channel, value in zip(channels, values))
+        sums.setdefault(total % 128, []).append((total, dict(zip(channels, values))))
+    return sums
+
+
+def rounding_activations(rng, weights, sums, target):
+    """The 32 activations of a position, by channel, whose sum weighted by weights is target."""
+    others = weights.count(-128)
+    choices = []
+    for total, special in sums.get(target % 128, []):
+        rest = (total - target) // 128
+        if -128 * others <= rest <= 127 * others:
+            choices.append((rest, special))
+    if not choices:
+        raise RuntimeError(f"rounding: no activations give {target}")
+    rest, special = rng.choice(choices)
+    values = iter(spread(rng, rest, others))
+    return [special[channel] if channel in special else next(values) for channel in range(CHANNELS)]
+
+
+def spread(rng, total, count):
+    """A list of count activations that add up to total."""
+    values = [total // count + int(index < total % count) for index in range(count)]
+    for _ in range(4 * count):
+        up, down = rng.randrange(count), rng.randrange(count)
+        move = rng.randint(0, min(127 - values[up], values[down] + 128))
+        values[up] += move
+        values[down] -= move
+    rng.shuffle(values)
+    return values
+
+
 def short_frames(script):
     rng = script.rng
     thresholds = [rng.randrange(0, 3) for _ in range(CHANNELS)]
@@ -749,13 +850,21 @@
     "reset_random": (reset_start, 9),
     "reset_ones": (reset_start, 10),
     "reset_packet_cut": (reset_packet_cut, 11),
+    "rounding": (rounding, 12),
 }
 
 
 def main():
+    global CASES, CORE_PERIOD_NS
     parser = argparse.ArgumentParser(description="Write the bench's stimulus and expected readouts to tests/cases.")
     parser.add_argument("runs", nargs="*", default=list(RUNS))
-    for name in parser.parse_args().runs:
+    parser.add_argument("--core-period-ns", type=float, default=CORE_PERIOD_NS,
+                        help="core clock period of the runs, which sets each time-out and the least figure of short_frames")
+    parser.add_argument("--out", type=Path, default=CASES, help="cases folder, one for each core period")
+    args = parser.parse_args()
+    CORE_PERIOD_NS = args.core_period_ns
+    CASES = args.out.resolve()
+    for name in args.runs:
         build, seed = RUNS[name]
         script = Script(name, seed)
         build(script)
--- a/tb/dmac_tb.sv
+++ b/tb/dmac_tb.sv
@@ -18,7 +18,7 @@
   localparam int OP_TEST_MODE = 8'h0B;
 
   localparam int STIMULUS_WORDS = 16384;
-  localparam int EXPECTED_WORDS = 24 * 1024;
+  localparam int EXPECTED_WORDS = 32 * 1024;
   localparam int READOUT_BEATS = 1024;
   localparam int ISP_OFFSET_PS = 137;  // odd phase against the core clock
   localparam int CLEAR_CYCLES = 128;
@@ -123,6 +123,7 @@
   // SET-UP
   initial begin
     string folder;
+    string cases;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
     void'($value$plusargs("seed=%d", seed));
@@ -130,7 +131,10 @@
     core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     core_high_ps = core_period_ps / 2;
     void'($urandom(seed));
-    folder = {"tests/cases/", test_name, "/"};
+    // A core clock other than 909 ps reads the cases written for its period.
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/eco/source/tests/cases";
+    folder = {cases, "/", test_name, "/"};
     for (int i = 0; i < 8; i++)
       counts[i] = 32'd0;
     $readmemh({folder, "counts.hex"}, counts);
--- a/tb/readout_unit_tb.sv
+++ b/tb/readout_unit_tb.sv
@@ -0,0 +1,294 @@
+// Unit testbench of the tile readout against the rounding rule of release 1.1.
+`timescale 1ns/1ps
+
+module readout_unit_tb;
+
+  localparam int LANES = 8;
+  localparam int LATENCY = 4;
+  localparam int RANDOM_ROWS = 4000;
+  localparam int RESET_CYCLES = 5;
+  localparam int LIMIT_CYCLES = 100000;
+  localparam longint MOST_POSITIVE = (longint'(1) << 23) - 1;
+  localparam longint MOST_NEGATIVE = -(longint'(1) << 23);
+
+  typedef struct packed {
+    logic [LANES-1:0][23:0] lanes;
+    logic [4:0]             shift;
+    logic [1:0]             bank;
+  } readout_t;
+
+  // PORTS
+  logic                clk = 1'b0;
+  logic                reset = 1'b1;
+  logic                request = 1'b0;
+  logic [1:0]          bank = 2'd0;
+  logic [4:0]          shift = 5'd0;
+  logic [24*LANES-1:0] row_data [4];
+  wire                 ro_valid;
+  wire  [63:0]         ro_data;
+
+  dmac_tile_readout #(
+    .LANES (LANES)
+  ) dut (
+    .clk       (clk),
+    .reset     (reset),
+    .clear     (1'b0),
+    .scan_en   (1'b0),
+    .request   (request),
+    .bank      (bank),
+    .shift     (shift),
+    .row_data0 (row_data[0]),
+    .row_data1 (row_data[1]),
+    .row_data2 (row_data[2]),
+    .row_data3 (row_data[3]),
+    .ro_valid  (ro_valid),
+    .ro_data   (ro_data)
+  );
+
+  always #0.5 clk = ~clk;
+
+  // ROUNDING RULE
+  function automatic logic [7:0] expected_lane(input longint value, input int shift_value);
+    longint result;
+    if (value < 0)
+      return 8'd0;
+    if (shift_value == 0)
+      result = value;
+    else
+      result = (value + (longint'(1) << (shift_value - 1))) >> shift_value;
+    return result > 127 ? 8'd127 : 8'(result);
+  endfunction
+
+  function automatic longint lane_value(input readout_t item, input int lane);
+    return longint'($signed(item.lanes[lane]));
+  endfunction
+
+  function automatic logic [63:0] expected_data(input readout_t item);
+    logic [63:0] data;
+    data = 64'd0;
+    for (int lane = 0; lane < LANES; lane++)
+      data[8*lane +: 8] = expected_lane(lane_value(item, lane), int'(item.shift));
+    return data;
+  endfunction
+
+  // RANDOM VALUES
+  function automatic logic [24*LANES-1:0] random_row();
+    logic [24*LANES-1:0] row;
+    for (int word = 0; word < 24 * LANES; word += 32)
+      row[word +: 32] = $urandom;
+    return row;
+  endfunction
+
+  // Mostly values that land below saturation at the row's shift.
+  function automatic longint random_lane(input int shift_value);
+    longint half;
+    half = shift_value == 0 ? 0 : longint'(1) << (shift_value - 1);
+    case ($urandom_range(0, 7))
+      0:       return -longint'($urandom_range(1, 1 << 23));
+      1:       return longint'($urandom_range(0, (1 << 23) - 1));
+      2: begin
+        longint point;
+        point = (longint'($urandom_range(0, 130)) << shift_value) + half + longint'($urandom_range(0, 2)) - 1;
+        return point > MOST_POSITIVE ? MOST_POSITIVE : point;
+      end
+      default: begin
+        longint value;
+        value = (longint'($urandom_range(0, 129)) << shift_value) + (longint'($urandom) & ((longint'(1) << shift_value) - 1));
+        return value > MOST_POSITIVE ? MOST_POSITIVE : value;
+      end
+    endcase
+  endfunction
+
+  // ROW LIST
+  readout_t pending [$];
+  readout_t in_flight [$];
+  int       directed_rows = 0;
+
+  task automatic add_rows(input longint values [$], input int shift_value);
+    readout_t item;
+    int       index = 0;
+    while (index < values.size()) begin
+      item.shift = 5'(shift_value);
+      item.bank = 2'(directed_rows);
+      for (int lane = 0; lane < LANES; lane++) begin
+        longint value;
+        value = index < values.size() ? values[index] : random_lane(shift_value);
+        item.lanes[lane] = 24'(value);
+        index++;
+      end
+      pending.push_back(item);
+      directed_rows++;
+    end
+  endtask
+
+  task automatic add_value(ref longint values [$], input longint value);
+    if (value >= MOST_NEGATIVE && value <= MOST_POSITIVE)
+      values.push_back(value);
+  endtask
+
+  task automatic add_directed(input int shift_value);
+    longint values [$];
+    longint half;
+    longint step;
+    longint largest;
+    longint multiples [$];
+
+    // EVERY SHIFT
+    add_value(values, 0);
+    add_value(values, 1);
+    add_value(values, MOST_POSITIVE);
+    add_value(values, -1);
+    add_value(values, MOST_NEGATIVE);
+    add_value(values, -longint'($urandom_range(2, (1 << 23) - 1)));
+    add_value(values, longint'($urandom_range(0, (1 << 23) - 1)));
+    for (int bit_index = 0; bit_index < 23; bit_index++)
+      add_value(values, longint'(1) << bit_index);
+
+    // SATURATION WITHOUT ROUNDING
+    if (shift_value == 0) begin
+      add_value(values, 126);
+      add_value(values, 127);
+      add_value(values, 128);
+    end
+
+    // ROUNDING POINTS
+    if (shift_value >= 1 && shift_value <= 23) begin
+      half = longint'(1) << (shift_value - 1);
+      step = longint'(1) << shift_value;
+      largest = (MOST_POSITIVE - half) >> shift_value;
+      multiples = '{0, 1, 2, 63, 126, 127, 128};
+      multiples.push_back(longint'($urandom_range(0, int'(largest))));
+      multiples.push_back(largest);
+      foreach (multiples[index]) begin
+        longint point;
+        if (multiples[index] > largest)
+          continue;
+        point = multiples[index] * step + half;
+        add_value(values, point - half);
+        add_value(values, point - 1);
+        add_value(values, point);
+        add_value(values, point + 1);
+        add_value(values, point + half - 1);
+        add_value(values, point + half);
+      end
+
+      // The edge at 126.5 steps fits 23 bits up to a shift of 16.
+      if (253 * half <= MOST_POSITIVE) begin
+        add_value(values, 253 * half - 1);
+        add_value(values, 253 * half);
+        add_value(values, 253 * half + 1);
+      end
+    end
+
+    add_rows(values, shift_value);
+  endtask
+
+  initial begin
+    for (int shift_value = 0; shift_value < 32; shift_value++)
+      add_directed(shift_value);
+    for (int row = 0; row < RANDOM_ROWS; row++) begin
+      readout_t item;
+      item.shift = 5'($urandom_range(0, 31));
+      item.bank = 2'($urandom_range(0, 3));
+      for (int lane = 0; lane < LANES; lane++)
+        item.lanes[lane] = 24'(random_lane(item.shift));
+      pending.push_back(item);
+    end
+  end
+
+  // STIMULUS
+  // The selected bank gives the row two edges after the request, as the
+  // tile's bank register does. Every other bank and cycle carries random
+  // data, so a late sample or a wrong bank shows as a mismatch.
+  readout_t issued;
+  readout_t row_stage1;
+  readout_t row_stage2;
+  logic     row_stage1_valid = 1'b0;
+  logic     row_stage2_valid = 1'b0;
+  int       gap = 0;
+  int       cycle = 0;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (cycle == RESET_CYCLES)
+      reset <= 1'b0;
+
+    request <= 1'b0;
+    bank <= 2'($urandom);
+    shift <= 5'($urandom);
+    row_stage1_valid <= 1'b0;
+    if (!reset && gap > 0)
+      gap <= gap - 1;
+    else if (!reset && pending.size() > 0) begin
+      issued = pending.pop_front();
+      in_flight.push_back(issued);
+      request <= 1'b1;
+      bank <= issued.bank;
+      shift <= issued.shift;
+      row_stage1 <= issued;
+      row_stage1_valid <= 1'b1;
+      gap <= $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 4);
+    end
+
+    row_stage2 <= row_stage1;
+    row_stage2_valid <= row_stage1_valid;
+    for (int index = 0; index < 4; index++) begin
+      if (row_stage2_valid && row_stage2.bank == 2'(index))
+        row_data[index] <= row_stage2.lanes;
+      else
+        row_data[index] <= random_row();
+    end
+  end
+
+  // CHECK
+  logic [LATENCY-1:0] request_history = '0;
+  readout_t           returned;
+  logic [63:0]        expected;
+  int                 compared = 0;
+  bit                 finished = 1'b0;
+
+  function automatic void fail(input string reason);
+    if (!finished) begin
+      finished = 1'b1;
+      $error("READOUT UNIT FAIL %s", reason);
+      $display("READOUT UNIT FAIL %s", reason);
+      $finish;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    request_history <= {request_history[LATENCY-2:0], request};
+    if (!finished && !reset) begin
+      if (ro_valid !== request_history[LATENCY-1])
+        fail($sformatf("ro_valid %b at cycle %0d, request %0d cycles before was %b",
+                       ro_valid, cycle, LATENCY, request_history[LATENCY-1]));
+      else if (ro_valid) begin
+        returned = in_flight.pop_front();
+        expected = expected_data(returned);
+        if (ro_data !== expected) begin
+          for (int lane = 0; lane < LANES; lane++) begin
+            if (ro_data[8*lane +: 8] !== expected[8*lane +: 8]) begin
+              fail($sformatf("lane %0d A %0d s %0d expected %0d seen %0d",
+                             lane, lane_value(returned, lane), returned.shift,
+                             expected[8*lane +: 8], ro_data[8*lane +: 8]));
+              break;
+            end
+          end
+        end
+        compared++;
+      end
+    end
+  end
+
+  // END
+  always @(posedge clk) begin
+    if (!finished && !reset && pending.size() == 0 && in_flight.size() == 0 && request_history == '0) begin
+      finished = 1'b1;
+      $display("%0d rows compared, %0d of them directed, %0d cycles", compared, directed_rows, cycle);
+      $display("READOUT UNIT PASS");
+      $finish;
+    end else if (!finished && cycle > LIMIT_CYCLES)
+      fail($sformatf("watchdog: %0d rows left after %0d cycles", pending.size() + in_flight.size(), cycle));
+  end
+
+endmodule
