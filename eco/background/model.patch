diff -ruN a/model/dsc_model.py b/model/dsc_model.py
--- a/model/dsc_model.py
+++ b/model/dsc_model.py
@@ -74,13 +74,15 @@
     range_scale: int
     angle_start: int
     beam_scale:  int
+    background:  int = 0
 
     def __post_init__(self):
         for name, low, high in (("apex_x", -2048, 2047),
                                 ("apex_y", -2048, 2047),
                                 ("range_scale", 0, 65535),
                                 ("angle_start", -32768, 32767),
-                                ("beam_scale", 0, 65535)):
+                                ("beam_scale", 0, 65535),
+                                ("background", 0, 65535)):
             value = getattr(self, name)
             if not low <= value <= high:
                 raise ValueError(f"{name} = {value} outside {low}..{high}")
@@ -94,12 +96,13 @@
                 self.beam_scale]
 
     @classmethod
-    def from_registers(cls, words):
+    def from_registers(cls, words, background=0):
         return cls(apex_x=sign_extend(words[0], 12),
                    apex_y=sign_extend(words[1], 12),
                    range_scale=words[2] & 0xFFFF,
                    angle_start=sign_extend(words[3], 16),
-                   beam_scale=words[4] & 0xFFFF)
+                   beam_scale=words[4] & 0xFFFF,
+                   background=background & 0xFFFF)
 
 
 # ----------------------------------------------------------------------------
@@ -359,12 +362,12 @@
     return partials
 
 
-def final_sum(partials, in_sector):
+def final_sum(partials, in_sector, background=0):
     total = partials.sum(axis=0)
     require_width(total, SUM_WIDTH, "partial sum")
     rounded = (total + 2) >> 2
     pixel = np.clip(rounded, 0, PIXEL_MAX)
-    pixel = np.where(in_sector, pixel, 0)
+    pixel = np.where(in_sector, pixel, background)
     return total, rounded, pixel.astype(np.uint16)
 
 
@@ -406,6 +409,6 @@
     mapping = map_pixels(geometry, x, y, iterations)
     requests = form_requests(mapping, range_table, lateral_table)
     partials = partition_partials(bank_images(frame), requests)
-    total, rounded, pixels = final_sum(partials, mapping.in_sector)
+    total, rounded, pixels = final_sum(partials, mapping.in_sector, geometry.background)
     return Result(mapping=mapping, requests=requests, partials=partials,
                   total=total, rounded=rounded, pixels=pixels)
diff -ruN a/model/generate_vectors.py b/model/generate_vectors.py
--- a/model/generate_vectors.py
+++ b/model/generate_vectors.py
@@ -81,6 +81,7 @@
     frame:       object
     seed:        int
     full_sector: bool = False
+    level_file:  bool = False
 
 
 # The virus apex sits 300 lines above the display. Its farthest corner (984 px)
@@ -99,6 +100,17 @@
     Case("limits", model.Geometry(-2048, -2048,   750,  7282, 65535), "limits", "limits", extreme_frame, 0x5EED0005),
 ]
 
+# Two frames of the sector case's geometry and data with different
+# background levels, for back-to-back frames. Pixel (0, 0) lies on the apex
+# row and line 599 beyond the far range end, so both ends of a frame are out
+# of sector. The levels are complements, so every bit changes between them.
+BACKGROUND_CASES = [
+    Case("background_first",  model.Geometry(400, 10, 19514, -17294, 5418, 0x1234), "sector", "sector",
+         sector_frame, 0x5EED0002, level_file=True),
+    Case("background_second", model.Geometry(400, 10, 19514, -17294, 5418, 0xEDCB), "sector", "sector",
+         sector_frame, 0x5EED0002, level_file=True),
+]
+
 
 # ----------------------------------------------------------------------------
 # File text
@@ -122,7 +134,7 @@
     kernel = model.default_kernel()
     words = model.table_words(kernel)
 
-    for case in CASES:
+    for case in CASES + BACKGROUND_CASES:
         frame = case.frame(case.seed)
         geometry = case.geometry
         result = model.convert(frame, kernel, kernel, geometry, iterations)
@@ -153,6 +165,11 @@
              f"{geometry.angle_start}, {geometry.beam_scale}"],
             registers, 4)
 
+        if case.level_file:
+            files[f"{case.name}_level.hex"] = file_text(
+                [f"BACKGROUND for {case.name}: {geometry.background}"],
+                [geometry.background], 4)
+
         files[f"{case.name}_expect.hex"] = file_text(
             [f"Expected pixels for {case.name}: pixel (x, y) on line y*800 + x",
              f"Frame {frame_file}, tables {tables_file}, CORDIC_ITERATIONS = {iterations}"],
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,6 +202,20 @@
     assert (np.abs(result.pixels[interior].astype(int) - 50000) <= 1).all()
 
 
+def test_out_of_sector_takes_background(kernel):
+    frame = np.full((model.BEAMS, model.SAMPLES), 50000)
+    plain = model.convert(frame, kernel, kernel, SECTOR)
+    level = model.Geometry(SECTOR.apex_x, SECTOR.apex_y, SECTOR.range_scale,
+                           SECTOR.angle_start, SECTOR.beam_scale, background=0x1234)
+    result = model.convert(frame, kernel, kernel, level)
+    outside = ~result.mapping.in_sector
+    assert (result.pixels[outside] == 0x1234).all()
+    assert (result.pixels[~outside] == plain.pixels[~outside]).all()
+    assert (result.partials == plain.partials).all()
+    with pytest.raises(ValueError):
+        model.Geometry(0, 0, 0, 0, 0, background=65536)
+
+
 def test_virus_geometry_fills_display(kernel):
     mapping = model.map_pixels(VIRUS, *model.display_pixels())
     assert mapping.in_sector.all()
