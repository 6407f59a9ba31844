Proposed change to release 1.1's bench, for the lock to take: the case
generator takes the core period (--core-period-ns, default 0.909) and the
cases folder (--out, default tests/cases), and the bench reads its cases from
the folder that +cases names (default build/eco/source/tests/cases). It
applies to the copy that eco/release_1_1.patch writes (make eco-source) and
changes no check, bar, run, seed or watchdog. make grade-bench applies it in
a copy of its own; the sign-off configurations run release 1.1's bench as
eco/release_1_1.patch writes it.
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -855,9 +855,16 @@
 
 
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
-    folder = {"build/eco/source/tests/cases/", test_name, "/"};
+    // A core clock other than 909 ps reads the cases written for its period.
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "build/eco/source/tests/cases";
+    folder = {cases, "/", test_name, "/"};
     for (int i = 0; i < 8; i++)
       counts[i] = 32'd0;
     $readmemh({folder, "counts.hex"}, counts);
