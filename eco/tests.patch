The reset_iters run, one frame after reset without a configuration beat, whose grid packet tells N = 3 from N = 2

--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -168,6 +168,29 @@
     return Run("reset", summary, segments)
 
 
+def reset_iters(lanes):
+    rng = np.random.default_rng(109)
+    config = dpd.reset_config(lanes)
+    beats = textured_frame(rng, lanes, config, -0.5, 3.0)
+
+    # The run is there for the reset value of N alone, so the same frame at
+    # N = 2 must give the same results and another grid packet.
+    earlier, _ = config_beat(lanes, config.width, config.height, config.smoothness, 2, config.base)
+    ours = dpd.DpdModel(lanes).run(beats)
+    theirs = dpd.DpdModel(lanes).run([earlier] + beats)
+    results = config.height * dpd.row_beats(config.width, lanes)
+    if ours[:results] != theirs[:results] or ours[results:] == theirs[results:]:
+        raise SystemExit("reset_iters: the grid packet does not tell N = 3 from N = 2")
+
+    action = "no configuration beat, so the reset values apply; offered from the first cycle after reset"
+    summary = (
+        f"One textured {config.width} x {config.height} frame after reset with no configuration beat, "
+        f"so N is its reset value of {config.iterations}. At N = 2 the same frame gives the same result "
+        "packet and another grid packet."
+    )
+    return Run("reset_iters", summary, [Segment(beats, action)])
+
+
 def malformed(lanes):
     rng = np.random.default_rng(105)
     settings = (640, 24, 16, 1, -4)
@@ -330,7 +353,7 @@
 
 def main():
     lanes = dpd.package_lanes()
-    runs = [workload, widths, backpressure, reset, malformed, shifts, bases, grid]
+    runs = [workload, widths, backpressure, reset, reset_iters, malformed, shifts, bases, grid]
     table = []
     notes = []
     totals = [0, 0]
