The model's reset value of N, and its tests that assert it

--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -67,7 +67,7 @@
 def reset_config(lanes):
     # The reset width of 640 is below the minimum at LANES = 3, so it is
     # clamped like a configured width.
-    return Config(min_width(lanes), 32, 16, 2, -4)
+    return Config(min_width(lanes), 32, 16, 3, -4)
 
 
 def decode_config(word, lanes):
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -212,7 +212,7 @@
     assert config == dpd.Config(2048, 1536, 255, 15, 8)
     config = decode(dpd.encode_config(1921, 1000, 0, 0, 0, ignored=dpd.CONFIG_IGNORED), lanes)
     assert config == dpd.Config(1921, 1000, 0, 0, 0)
-    assert dpd.reset_config(lanes) == dpd.Config(minimum, 32, 16, 2, -4)
+    assert dpd.reset_config(lanes) == dpd.Config(minimum, 32, 16, 3, -4)
 
 
 def test_lanes_from_package():
@@ -438,7 +438,7 @@
     left = rng.integers(0, 1024, (32, 640))
     out = model.run(dpd.pack_frame(left, left, 2))
     assert len(out) == 32 * 320 + 1536
-    assert model.last_frame.config == dpd.Config(640, 32, 16, 2, -4)
+    assert model.last_frame.config == dpd.Config(640, 32, 16, 3, -4)
     assert np.array_equal(model.last_frame.left, left)
 
 
