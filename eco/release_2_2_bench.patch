--- a/model/dmac_model.py
+++ b/model/dmac_model.py
@@ -151,8 +151,10 @@
     # DATA PATH
 
     def _data(self, data):
-        index = self.index % FRAME_BEATS
+        index = self.index
         self.index += 1
+        if index >= FRAME_BEATS:
+            return  # tail of an overlong frame
         channel = index >> 5
         first = 8 * (index & 0x1F)
         threshold = self.thresholds[channel]
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -261,17 +261,30 @@
         return self.rng.choice(choices) if choices else last
 
     def data_beat(self, index, lanes, user=0, last=0, gap=0):
+        # A tail beat survives or not against the values that release 2.1 would compare it with.
         index %= FRAME_BEATS
         channel = index >> 5
         values = [self.value(channel, 8 * (index & 0x1F) + lane, lane in lanes) for lane in range(8)]
         self.beat(word_of(values), user, last, gap)
 
-    def frame(self, beats, lanes=None, gap=None, mid_user=False):
-        """A data frame of the given length. lanes(index) gives the surviving lanes of each beat."""
+    def stored_beat(self, index, user=0, last=0, gap=0):
+        """A data beat that sends the stored values again, so that no lane survives."""
+        channel = index >> 5
+        first = 8 * (index & 0x1F)
+        self.beat(word_of(self.model.store[channel][first:first + 8]), user, last, gap)
+
+    def frame(self, beats, lanes=None, gap=None, mid_user=False, repeat=0):
+        """A data frame of the given length. lanes(index) gives the surviving lanes of each beat.
+
+        The first repeat beats send the stored values again.
+        """
         lanes = lanes or (lambda index: self.rng.sample(range(8), self.rng.randint(4, 8)))
         for index in range(beats):
             user = int(mid_user and index > 0 and self.rng.random() < 0.1)
-            self.data_beat(index, set(lanes(index)), user, int(index == beats - 1), gap(index) if gap else 0)
+            if index < repeat:
+                self.stored_beat(index, user, int(index == beats - 1), gap(index) if gap else 0)
+            else:
+                self.data_beat(index, set(lanes(index)), user, int(index == beats - 1), gap(index) if gap else 0)
 
     def random_frame(self, beats, gap=None):
         for index in range(beats):
@@ -305,6 +318,9 @@
         with open(folder / "counts.hex", "w") as out:
             out.write(note)
             out.writelines(f"{value:08x}\n" for value in counts)
+        with open(folder / "core_period.hex", "w") as out:
+            out.write(note)
+            out.write(f"{round(CORE_PERIOD_NS * 1000):08x}\n")
         return self.cycles
 
 
@@ -415,7 +431,7 @@
 ROUNDING_SMALLEST = -519049
 
 
-def rounding(script):
+def rounding(script, end=True):
     rng = script.rng
     coarse_targets = [1 << 19] * 64 + [(1 << 19) - 128] * 16
     coarse_targets += [(1 << 18) - 128, 1 << 18, (1 << 18) + 128, 0, -128, -128 * 127 * CHANNELS]
@@ -447,7 +463,8 @@
                         raise RuntimeError(f"rounding: position {position} of tile {tile} lane {lane} misses {target}")
         for shift in shifts:
             script.readout(shift)
-    script.end()
+    if end:
+        script.end()
 
 
 def rounding_targets(rng):
@@ -521,6 +538,7 @@
     for number in range(48):
         script.frame(rng.choice([1, 1, 2, 33]), lambda index: rng.choice(subsets[:4]),
                      gap=lambda index: rng.choice([0, 0, 0, 1, 3]))
+    # Beats 1,024 to 1,029 of this frame are a dropped tail.
     script.frame(FRAME_BEATS + 6, lambda index: rng.choice(subsets))
     script.frame(1, lambda index: [0])
     script.readout(script.fitting_shift())
@@ -838,6 +856,106 @@
     script.end()
 
 
+def overlong(script):
+    rng = script.rng
+    every = range(8)
+    some = lambda index: rng.sample(range(8), rng.randint(2, 6))
+    ends = lambda index: every if index >= FRAME_BEATS - 8 else some(index)
+    script.setup(base=7)
+
+    # 1,024 beats, tlast on beat 1,023, and a frame straight after
+    script.frame(FRAME_BEATS, ends)
+    script.frame(40, some)
+    script.readout(script.fitting_shift())
+
+    # 1,025 beats, tlast on beat 1,024, and a readout straight after
+    script.frame(FRAME_BEATS + 1, ends)
+    script.readout(script.fitting_shift())
+
+    # Each frame that repeats the stored values shows a tail that changed
+    # them. It follows the readout, because release 2.1's wrapped beats and
+    # the repeat give deltas that cancel.
+    script.frame(40, some, repeat=1)
+
+    # tail beats with tuser and a header's opcode, the first after a pause
+    readout_header = OP_READOUT | (2 << 8) | script.junk(~0x1FFF)
+    overlong_frame(script, FRAME_BEATS + 2, ends, {FRAME_BEATS: readout_header}, pause=40)
+    script.readout(script.fitting_shift())
+    script.frame(40, some, repeat=2)
+
+    # tlast on beat 1,056, which release 2.1 takes as channel 1
+    overlong_frame(script, FRAME_BEATS + 33, ends, {FRAME_BEATS + 16: OP_CLEAR | script.junk(~0xFF)})
+    script.readout(script.fitting_shift())
+    script.frame(64, some, repeat=33)
+
+    # threshold write straight after a tail
+    script.frame(FRAME_BEATS + 76, ends)
+    script.threshold_write([rng.randrange(40, 90) for _ in range(CHANNELS)])
+    script.frame(FRAME_BEATS // 2, some)
+    script.readout(script.fitting_shift())
+
+    # past beat 2,047
+    base_header = OP_BASE | (90 << 8) | script.junk(~0xFFFF)
+    overlong_frame(script, 2 * FRAME_BEATS + 52, ends, {2 * FRAME_BEATS: base_header})
+    script.readout(script.fitting_shift())
+    script.frame(FRAME_BEATS, repeat=FRAME_BEATS)
+
+    # Stream reset inside a tail. It falls once the input FIFO holds tail
+    # beats alone, and the source abandons the rest of the frame.
+    beats = FRAME_BEATS + 96
+    for index in range(FRAME_BEATS + 33):
+        script.data_beat(index, ends(index))
+    script.reset(STREAM, delay=CUT_DELAY, phase_ps=rng.randrange(50, 850), exact=True)
+    for index in range(FRAME_BEATS + 33, beats):
+        script.op(BEAT, int(index == beats - 1) << 1, rng.getrandbits(64))
+    script.model.stream_reset()
+    script.wait_reset()
+    script.readout(script.fitting_shift())
+    script.frame(64, some, repeat=33)
+    script.readout(script.fitting_shift())
+
+    # Core reset inside a tail. The clear wipes every beat of the frame that
+    # was taken, and the parser drops the rest of it, so the state is exact.
+    beats = FRAME_BEATS + 128
+    for index in range(beats):
+        script.data_beat(index, ends(index), last=int(index == beats - 1))
+        if index == FRAME_BEATS + 32:
+            script.reset(CORE, delay=4, phase_ps=rng.randrange(50, 850), exact=True)
+    script.wait_reset()
+    script.model.core_reset()
+    init_again(script)
+    script.frame(FRAME_BEATS // 4)
+    script.readout(script.fitting_shift())
+
+    # normal frames
+    script.frame(FRAME_BEATS)
+    script.frame(300)
+    script.readout(script.fitting_shift())
+    script.end()
+
+
+def rounding_overlong(script):
+    """The runs rounding and overlong as one case, each part from its own seed, for a bench of twelve runs.
+
+    The overlong part needs no reset first, because its setup writes weights, thresholds and base, and the base
+    write runs the clear.
+    """
+    rounding(script, end=False)
+    script.rng = random.Random(RUNS["overlong"][1])
+    overlong(script)
+
+
+def overlong_frame(script, beats, lanes, headers, pause=0):
+    """A data frame of more than 1,024 beats. The beats that headers names carry tuser and that header word."""
+    for index in range(beats):
+        last = int(index == beats - 1)
+        gap = pause if index == FRAME_BEATS else 0
+        if index in headers:
+            script.beat(headers[index], 1, last, gap)
+        else:
+            script.data_beat(index, lanes(index), 0, last, gap)
+
+
 RUNS = {
     "workload": (workload, 1),
     "peak": (peak, 2),
@@ -851,6 +969,8 @@
     "reset_ones": (reset_start, 10),
     "reset_packet_cut": (reset_packet_cut, 11),
     "rounding": (rounding, 12),
+    "overlong": (overlong, 13),
+    "rounding_overlong": (rounding_overlong, 12),
 }
 
 
--- a/tb/dmac_tb.sv
+++ b/tb/dmac_tb.sv
@@ -18,7 +18,7 @@
   localparam int OP_TEST_MODE = 8'h0B;
 
   localparam int STIMULUS_WORDS = 16384;
-  localparam int EXPECTED_WORDS = 32 * 1024;
+  localparam int EXPECTED_WORDS = 48 * 1024;
   localparam int READOUT_BEATS = 1024;
   localparam int ISP_OFFSET_PS = 137;  // odd phase against the core clock
   localparam int CLEAR_CYCLES = 128;
@@ -75,6 +75,7 @@
   logic [103:0] stimulus [0:STIMULUS_WORDS-1];
   logic [63:0]  expected [0:EXPECTED_WORDS-1];
   logic [31:0]  counts [0:7];
+  logic [31:0]  case_period [0:0];  // core period of the case set, in ps
 
   string  test_name = "";
   int     seed = 1;
@@ -138,6 +139,8 @@
     for (int i = 0; i < 8; i++)
       counts[i] = 32'd0;
     $readmemh({folder, "counts.hex"}, counts);
+    case_period[0] = 32'd0;
+    $readmemh({folder, "core_period.hex"}, case_period);
     stimulus_count = counts[0];
     expected_count = counts[1];
     window_updates = counts[2];
@@ -151,6 +154,11 @@
     if (test_name == "" || stimulus_count == 0 || stimulus_count > STIMULUS_WORDS
         || expected_count * READOUT_BEATS > EXPECTED_WORDS) begin
       fail($sformatf("no usable case for +test=%s", test_name));
+    end else if (case_period[0] == 32'd0) begin
+      fail($sformatf("the cases in %s record no core period", folder));
+    end else if (case_period[0] != 32'(core_period_ps)) begin
+      // A case set's time-outs and least figures hold at its own core period only.
+      fail($sformatf("cases written for a core period of %0d ps, run at %0d ps", case_period[0], core_period_ps));
     end else begin
       $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
       if (expected_count > 0)
