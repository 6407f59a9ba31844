--- a/rtl/tile/dmac_tile_readout.v
+++ b/rtl/tile/dmac_tile_readout.v
@@ -60,11 +60,20 @@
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
+        shifted_next[23*j+22] = row[24*j +: 23] >> (stage2_shift - 5'd1);
+      end
     end
   end
 
@@ -98,17 +107,19 @@
 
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
@@ -749,6 +850,7 @@
     "reset_random": (reset_start, 9),
     "reset_ones": (reset_start, 10),
     "reset_packet_cut": (reset_packet_cut, 11),
+    "rounding": (rounding, 12),
 }
 
 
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
@@ -130,7 +130,7 @@
     core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     core_high_ps = core_period_ps / 2;
     void'($urandom(seed));
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/source/tests/cases/", test_name, "/"};
     for (int i = 0; i < 8; i++)
       counts[i] = 32'd0;
     $readmemh({folder, "counts.hex"}, counts);
