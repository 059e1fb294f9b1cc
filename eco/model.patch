diff -ruN -x __pycache__ a/model/content.py b/model/content.py
--- a/model/content.py
+++ b/model/content.py
@@ -1,6 +1,7 @@
 import math
 import random
-from dataclasses import dataclass, field
+from copy import deepcopy
+from dataclasses import dataclass, field, replace
 
 import numpy as np
 
@@ -388,3 +389,19 @@
     picture.layout = layout
     picture.rng = rng
     return picture
+
+
+def with_settings(picture, **changes):
+    """A copy of the picture with some settings changed and the same samples, records and SAO parameters."""
+    copy = deepcopy(picture)
+    copy.settings = replace(picture.settings, **changes)
+    return copy
+
+
+def without_boundaries(picture, **changes):
+    """A copy of the picture whose records mark no coding-unit or transform boundary (record bits [11:4])."""
+    copy = with_settings(picture, **changes)
+    for row in copy.records:
+        for record in row:
+            record.left_cu = record.left_tu = record.top_cu = record.top_tu = (0, 0)
+    return copy
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,7 +5,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 import streams  # noqa: E402
-from content import CodingUnit, Layout, make_picture  # noqa: E402
+from content import CodingUnit, Layout, make_picture, with_settings, without_boundaries  # noqa: E402
 from ilf_model import (  # noqa: E402
     CTU_SIZE, SAO_BAND, SAO_EO_0, SAO_EO_90, SAO_EO_135, SAO_EO_45, SAO_OFF,
     SaoParam, Settings, filter_picture,
@@ -218,6 +218,34 @@
     return [picture]
 
 
+# DEBLOCK_OFF
+def deblock_trio(seed, width, height):
+    """Pictures A, B and C with the filter off in B only. Each picture's output must change with the control."""
+    pictures = [make_picture(seed + k, Settings(width, height, 10, deblock_off=int(k == 1))) for k in range(3)]
+    for picture in pictures:
+        other = with_settings(picture, deblock_off=1 - picture.settings.deblock_off)
+        if all((a == b).all() for a, b in zip(filter_picture(picture), filter_picture(other))):
+            raise SystemExit(f"{width}x{height} picture of seed {seed}: DEBLOCK_OFF changes no sample")
+    return pictures
+
+
+def case_deblock_off():
+    return deblock_trio(2005, 16, 8)
+
+
+# B's header is taken while A's last three units wait to be graded at this size.
+def case_deblock_overlap():
+    return deblock_trio(2101, 32, 24)
+
+
+def case_deblock_cleared():
+    """B of each trio with its boundary flags cleared, then B filtered, both with the control at 0."""
+    pictures = []
+    for trio in (case_deblock_off(), case_deblock_overlap()):
+        pictures += [without_boundaries(trio[1], deblock_off=0), with_settings(trio[1], deblock_off=0)]
+    return pictures
+
+
 CASES = {
     "workload": case_workload,
     "sizes": case_sizes,
@@ -228,6 +256,9 @@
     "ctu_edges": case_ctu_edges,
     "small": case_small,
     "corners": case_corners,
+    "deblock_off": case_deblock_off,
+    "deblock_overlap": case_deblock_overlap,
+    "deblock_cleared": case_deblock_cleared,
 }
 EXTRA_CASES = {"hd1080": case_hd1080}
 
@@ -272,7 +303,7 @@
         total += size
         strengths = " ".join(f"{key}={stats.get(key, 0)}" for key in
                              ("fs0", "fs1", "fs2", "fs3", "fs4", "chroma1", "chroma2"))
-        print(f"{name:10s} rec {samples:6d} side {sides:6d} out {outputs:6d} {size:9d} bytes  {strengths}")
+        print(f"{name:15s} rec {samples:6d} side {sides:6d} out {outputs:6d} {size:9d} bytes  {strengths}")
     print(f"total {total} bytes")
 
 
diff -ruN -x __pycache__ a/model/ilf_model.py b/model/ilf_model.py
--- a/model/ilf_model.py
+++ b/model/ilf_model.py
@@ -49,6 +49,7 @@
     beta_offset: int = 0
     cb_delta: int = 0
     cr_delta: int = 0
+    deblock_off: int = 0
 
     @property
     def shift(self):
@@ -321,8 +322,9 @@
     if stats is None:
         stats = {}
     planes = [plane.tolist() for plane in picture.planes]
-    edge_pass(picture, planes, True, stats)
-    edge_pass(picture, planes, False, stats)
+    if not picture.settings.deblock_off:
+        edge_pass(picture, planes, True, stats)
+        edge_pass(picture, planes, False, stats)
     return planes
 
 
diff -ruN -x __pycache__ a/model/streams.py b/model/streams.py
--- a/model/streams.py
+++ b/model/streams.py
@@ -41,7 +41,8 @@
 # REGISTERS
 def register_values(settings):
     pic_size = settings.width | settings.height << 16
-    pic_cfg = (1 if settings.bit_depth == 8 else 0) | (settings.alpha_offset & 31) << 8
+    pic_cfg = (1 if settings.bit_depth == 8 else 0) | (settings.deblock_off & 1) << 1
+    pic_cfg |= (settings.alpha_offset & 31) << 8
     pic_cfg |= (settings.beta_offset & 31) << 16
     pic_chroma = (settings.cb_delta & 63) | (settings.cr_delta & 63) << 8
     return pic_size, pic_cfg, pic_chroma
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@
     luma_qp, motion_differs, offset_sample, parameter_ctu, thresholds,
 )
 import streams  # noqa: E402
-from content import make_picture  # noqa: E402
+from content import make_picture, with_settings, without_boundaries  # noqa: E402
 
 failures = []
 
@@ -272,9 +272,41 @@
     check("top motion from unit above", wrong, [])
 
 
+# DEBLOCK_OFF
+def same_planes(first, second):
+    return all(bool((a == b).all()) for a, b in zip(first, second))
+
+
+def test_deblock_off():
+    boundary_bits = 0xFF << 4
+    for seed, settings in ((2101, Settings(32, 24, 10, deblock_off=1)), (31, Settings(136, 136, 8, deblock_off=1))):
+        name = f"DEBLOCK_OFF {settings.width}x{settings.height}"
+        picture = make_picture(seed, settings)
+        cleared = without_boundaries(picture, deblock_off=0)
+        off = filter_picture(picture)
+        check(name + " equals cleared boundary flags", same_planes(off, filter_picture(cleared)), True)
+        filtered = filter_picture(with_settings(picture, deblock_off=0))
+        check(name + " differs from the filtered picture", not same_planes(off, filtered), True)
+
+        # the cleared copy is the same side stream with record bits [11:4] at 0
+        masked = [beat & ~boundary_bits if beat >> 94 == streams.KIND_RECORD else beat
+                  for beat in streams.side_beats(picture)]
+        check(name + " cleared copy masks the record bits", streams.side_beats(cleared) == masked, True)
+        check(name + " cleared copy keeps the samples", streams.sample_beats(cleared), streams.sample_beats(picture))
+
+    # no filter and no SAO give back the input
+    picture = make_picture(32, Settings(64, 32, 10, deblock_off=1))
+    picture.sao = [[(SaoParam(),) * 3 for _ in row] for row in picture.sao]
+    check("DEBLOCK_OFF with SAO off", same_planes(filter_picture(picture), picture.planes), True)
+
+    check("PIC_CFG with DEBLOCK_OFF", streams.register_values(Settings(64, 64, 8, 3, deblock_off=1))[1], 0x0000_0303)
+    check("PIC_CFG without DEBLOCK_OFF", streams.register_values(Settings(64, 64, 8, 3))[1], 0x0000_0301)
+
+
 def main():
     for test in (test_luma_lines, test_chroma_lines, test_thresholds, test_sao_categories, test_motion,
-                 test_grading, test_parameter_ctu, test_output_grid, test_streams, test_top_motion):
+                 test_grading, test_parameter_ctu, test_output_grid, test_streams, test_top_motion,
+                 test_deblock_off):
         test()
     if failures:
         print(f"{len(failures)} checks failed")
