--- a/model/lle_model.py
+++ b/model/lle_model.py
@@ -24,6 +24,7 @@
 STRENGTH_MAX    = 511
 OUTPUT_MAX      = 32767
 NO_POINT        = 0x8000
+POINTS_MAX      = LAST_COLUMN - FIRST_COLUMN + 1
 
 CAL_BASE        = 0x1000
 CAL_WORDS       = 3072
@@ -425,6 +426,13 @@
     return beats
 
 
+def profile_points(beats):
+    """POINTS of a profile: the columns whose X field is not 16'h8000."""
+    beats = np.asarray(beats, dtype=np.uint64)
+    x_fields = [(beats >> np.uint64(shift)) & np.uint64(0xFFFF) for shift in (0, 32)]
+    return int(sum(np.count_nonzero(x != NO_POINT) for x in x_fields))
+
+
 # ============================================================================
 # Pixel pairs
 # ============================================================================
@@ -448,11 +456,12 @@
 # ============================================================================
 
 class Block:
-    """Frame-level state: registers, previous profile and calibration SRAMs.
+    """Frame-level state: registers, previous profile, POINTS and calibration SRAMs.
 
     A frame outcome is "profile", "skipped" (table not clean at the first
     update) or "dropped" (pixel input error). The model cannot see the
-    back-pressure or marker timing, so the caller states the outcome.
+    back-pressure or marker timing, so the caller states the outcome. POINTS
+    takes the count of each profile, and only a profile or reset() changes it.
     """
 
     OUTCOMES = ("profile", "skipped", "dropped")
@@ -467,6 +476,7 @@
         self.armed = False
         self.prev_valid = np.zeros(COLUMNS, dtype=bool)
         self.prev_row = np.zeros(COLUMNS, dtype=np.int64)
+        self.points = 0
 
     # Register port
     def write(self, address, data):
@@ -518,7 +528,9 @@
         point, chosen_row, self.prev_valid, self.prev_row = rank(
             table, self.prev_valid, self.prev_row, weights)
         x_out, z_out = calibrate(point, chosen_row, weights["CALMODE"], self.coefficients)
-        return pack_beats(x_out, z_out)
+        beats = pack_beats(x_out, z_out)
+        self.points = profile_points(beats)
+        return beats
 
 
 def expected_beats(frames, writes=(), calibration_words=None, outcomes=None):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -588,6 +588,75 @@
 
 
 # ============================================================================
+# POINTS
+# ============================================================================
+
+def beat_of(x_even, z_even, x_odd, z_odd):
+    return np.uint64(x_even | (z_even << 16) | (x_odd << 32) | (z_odd << 48))
+
+
+def test_points():
+    failures = []
+
+    # Only X decides, in either half of a beat
+    beats = np.full(model.PAIRS, np.uint64(0x8000800080008000))
+    beats[7] = beat_of(0x8000, 0x0140, 0x8000, 0x8000)
+    beats[8] = beat_of(0x0100, 0x8000, 0x8000, 0x8000)
+    beats[9] = beat_of(0x8000, 0x8000, 0x7FFF, 0x8000)
+    if model.profile_points(beats) != 2:
+        failures.append("X fields counted %d" % model.profile_points(beats))
+
+    # No point, and a point in every column that can hold one
+    none = np.zeros(model.COLUMNS, dtype=bool)
+    empty = model.pack_beats(*model.calibrate(none, np.zeros(model.COLUMNS), 0, None))
+    point, row = choose({c: ((100, 320), (0, 0)) for c in range(model.COLUMNS)})
+    full = model.pack_beats(*model.calibrate(point, row, 0, None))
+    if model.profile_points(empty) != 0 or model.profile_points(full) != model.POINTS_MAX:
+        failures.append("limits %d and %d" % (model.profile_points(empty), model.profile_points(full)))
+
+    # CALMODE 1 saturates X at -32767, so a point never reads 16'h8000
+    lowest = np.full((6, model.COLUMNS), -32768)
+    if model.profile_points(model.pack_beats(*model.calibrate(point, row, 1, lowest))) != model.POINTS_MAX:
+        failures.append("CALMODE 1 at the lower limit")
+
+    # Profiles set it, skipped and dropped frames keep it, reset clears it
+    upper = two_lines(160, 0)
+    blank = np.zeros((20, model.COLUMNS), dtype=np.uint8)
+    block = model.Block()
+    trace = [block.points]
+    beats = block.frame(upper)
+    trace.append(block.points)
+    block.frame(blank, "skipped")
+    block.frame(blank, "dropped")
+    trace.append(block.points)
+    block.frame(blank)
+    trace.append(block.points)
+    block.frame(upper)
+    block.reset()
+    trace.append(block.points)
+    if trace != [0, model.profile_points(beats), model.profile_points(beats), 0, 0] or trace[1] == 0:
+        failures.append("Block %s" % trace)
+
+    check("POINTS of a profile and of the block", not failures, ", ".join(failures))
+
+
+def test_case_points():
+    import gen_cases
+    counts = {}
+    for folder in sorted(gen_cases.CASES_DIR.iterdir()):
+        if (folder / "expect.hex").exists():
+            beats = np.array([int(line, 16) for line in (folder / "expect.hex").read_text().split()],
+                             dtype=np.uint64)
+            counts[folder.name] = [model.profile_points(p) for p in beats.reshape(-1, model.PAIRS)]
+    zero = [name for name, values in counts.items() if 0 in values]
+    full = [name for name, values in counts.items() if model.POINTS_MAX in values]
+    wrong = [name for name, values in counts.items() if max(values) > model.POINTS_MAX]
+    check("cases hold POINTS 0 and %d" % model.POINTS_MAX, zero and full and not wrong,
+          "0 in %s, %d in %s%s" % (", ".join(zero) or "none", model.POINTS_MAX, ", ".join(full) or "none",
+                                  "; over the limit in " + ", ".join(wrong) if wrong else ""))
+
+
+# ============================================================================
 # Case files
 # ============================================================================
 
@@ -632,7 +701,9 @@
     test_ranking_random()
     test_calibration()
     test_frames()
+    test_points()
     test_case_files()
+    test_case_points()
     failed = [name for name, passed in results if not passed]
     print("%d checks, %d failed" % (len(results), len(failed)))
     return 1 if failed else 0
