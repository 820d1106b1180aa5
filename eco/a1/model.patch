--- a/model/dcu_model.py
+++ b/model/dcu_model.py
@@ -392,9 +392,12 @@
             lags.append(lag)
             magnitudes.append(usat(abs(lag) + bound_sum, 16))
 
-        # Settle
+        # Settle, entry 31 for a calibration shot whatever its metric
         metric = max(abs(jump[0]), abs(jump[1])) + max(magnitudes)
-        entry = settle_lookup(metric, self.thresholds)
+        if cal:
+            entry = SETTLE_ENTRIES - 1
+        else:
+            entry = settle_lookup(metric, self.thresholds)
         settle = self.times[entry]
 
         self.position = position
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -44,10 +44,10 @@
 import random
 import sys
 
-from dcu_model import (AXES, CTRL, COEF_X, COEF_Y, COEFFICIENTS, DECAY, DECAY_ENTRIES,
+from dcu_model import (AXES, CAL_BIT, CTRL, COEF_X, COEF_Y, COEFFICIENTS, DECAY, DECAY_ENTRIES,
                        FIELD_MAX, FIELD_MIN, GAIN, GRID_NODES, MAP_WORDS, MAX_SECTIONS,
                        SETTLE, SETTLE_ENTRIES, STATUS, UNDERRUN, DcuModel, node_address,
-                       shot_word, stream)
+                       settle_lookup, shot_word, stream)
 
 KIND_END   = 0x00
 KIND_WRITE = 0x01
@@ -83,6 +83,7 @@
         self.underrun_total = 0
         self.field_start_total = 0
         self.calibration_total = 0
+        self.calibration_moved = 0
         self.max_backlog = 0
 
     def write(self, address, value):
@@ -123,7 +124,10 @@
             self.shot_total += 1
             self.underrun_total += shot.underrun
             self.field_start_total += shot.result.field_start
-            self.calibration_total += (word >> 53) & 1
+            if (word >> CAL_BIT) & 1:
+                self.calibration_total += 1
+                entry = settle_lookup(shot.result.metric, self.model.thresholds)
+                self.calibration_moved += self.model.times[entry] != shot.result.settle
         self.shots = []
 
     def finish(self):
@@ -211,9 +215,9 @@
     return min(4095, 12 << shift)
 
 
-def random_settle(rng):
+def random_settle(rng, time_limit=4095):
     thresholds = [rng.randrange(0, 1 << 20) for _ in range(SETTLE_ENTRIES)]
-    times = [rng.randrange(0, 1 << 12) for _ in range(SETTLE_ENTRIES)]
+    times = [rng.randint(0, time_limit) for _ in range(SETTLE_ENTRIES)]
     return thresholds, times
 
 
@@ -483,17 +487,58 @@
         for index in range(4):
             cases.shot(4, shot_word(0, 0, 7, first=int(index == 0), cal=1))
 
-    # Calibration jumps that land on a threshold and one code past it, with no lag
+    # Jumps that land on a threshold and one code past it, with no lag. The
+    # coefficients are zero here and the map nodes under these shots are
+    # cleared, so shots with CAL = 0 keep their positions as calibration
+    # shots do, and only the calibration shots take entry 31.
     cases.wait()
     thresholds = [4096 * entry for entry in range(SETTLE_ENTRIES)]
     cases.load_settle(thresholds, [100 + 3 * entry for entry in range(SETTLE_ENTRIES)])
     cases.load_gains(uniform(0, sections))
+    for j in range(12, 18):
+        for i in range(16, 19):
+            cases.write(node_address(0, i, j), 0)
     cases.control(run=1, shift=0)
-    for entry in range(SETTLE_ENTRIES):
-        for extra in (0, 1):
-            jump = thresholds[entry] + extra
-            cases.shot(4, shot_word(0, 0, 0, first=1, cal=1))
-            cases.shot(4, shot_word(jump // 2, -jump, rng.randint(0, 50), cal=1))
+    for cal in (1, 0):
+        for entry in range(SETTLE_ENTRIES):
+            for extra in (0, 1):
+                jump = thresholds[entry] + extra
+                cases.shot(4, shot_word(0, 0, 0, first=1, cal=cal))
+                cases.shot(4, shot_word(jump // 2, -jump, rng.randint(0, 50), cal=cal))
+
+
+def calibration_segments(cases):
+    """Calibration shots against unsorted tables, mixed with other shots."""
+    rng = cases.rng
+    sections = cases.lag_sections
+    for shift in (1, 3, 5):
+        cases.wait()
+        cases.load_coefficients(mild_coefficients(rng))
+        cases.load_settle(*random_settle(rng, time_limit(shift)))
+        cases.load_gains(full_gains(rng, sections))
+        cases.load_decays(full_decays(rng, sections))
+        cases.control(run=1, map_select=0, shift=shift)
+        random_shots(cases, 120, first_rate=0.08, cal_rate=0.4)
+
+        # Runs of calibration shots at the loop rate, after pauses and at field starts
+        x = random_coordinate(rng)
+        y = random_coordinate(rng)
+        plan = [(4, 1, 1), (4, 0, 1), (4, 0, 1), (4, 0, 0), (4, 0, 0), (4, 0, 1), (4, 0, 0),
+                (150, 0, 1), (4, 0, 0), (9, 0, 1), (9, 0, 1), (4, 0, 0),
+                (300, 1, 1), (4, 0, 1), (4, 0, 0), (60, 0, 0), (4, 0, 1), (6, 0, 0)]
+        for gap, first, cal in plan:
+            x = walk_coordinate(rng, x)
+            y = walk_coordinate(rng, y)
+            cases.shot(gap, shot_word(x, y, rng.randint(0, dwell_limit(shift)), first=first,
+                                      cal=cal, reserved=rng.getrandbits(10)))
+
+    # A RUN restart is a field start for a calibration shot too
+    cases.wait()
+    cases.control(run=0, map_select=0, shift=3)
+    cases.control(run=1, map_select=0, shift=3)
+    cases.shot(4, shot_word(20000, -30000, 40, cal=1))
+    cases.shot(4, shot_word(21000, -31000, 40))
+    cases.shot(4, shot_word(-9000, 12000, 40, cal=1))
 
 
 def rate_segment(cases):
@@ -579,6 +624,7 @@
     full_jump_segment(cases)
     raster_segments(cases)
     settle_segments(cases)
+    calibration_segments(cases)
     rate_segment(cases)
     map_segments(cases)
     cases.finish()
@@ -616,7 +662,8 @@
         arguments.output.write_text(text)
 
     print(f"{len(cases.items)} items, {cases.shot_total} shots, "
-          f"{cases.field_start_total} field starts, {cases.calibration_total} calibration, "
+          f"{cases.field_start_total} field starts, {cases.calibration_total} calibration "
+          f"({cases.calibration_moved} off their metric's entry), "
           f"{cases.underrun_total} underruns, input backlog at most {cases.max_backlog}")
     return 0
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -258,22 +258,125 @@
     assert settle_lookup(1, [0] * 32) == 31
 
 
+# With no correction loaded, a shot with CAL = 0 keeps its position too.
 def test_full_field_jump_settle():
     model = running_model()
     set_settle(model, [0xFFFFF] * 31 + [0], [1] * 31 + [4095])
-    model.shot(cal(FIELD_MIN, FIELD_MIN, first=1))
-    result = model.shot(cal(FIELD_MAX, FIELD_MIN))
+    model.shot(shot_word(FIELD_MIN, FIELD_MIN, 0, first=1))
+    result = model.shot(shot_word(FIELD_MAX, FIELD_MIN, 0))
     assert result.metric == 0xFFFFF
     assert result.settle == 1
 
     set_section(model, 1, 2, 1, 32768)
-    model.shot(cal(FIELD_MIN, FIELD_MIN, first=1))
-    result = model.shot(cal(FIELD_MAX, FIELD_MAX))
+    model.shot(shot_word(FIELD_MIN, FIELD_MIN, 0, first=1))
+    result = model.shot(shot_word(FIELD_MAX, FIELD_MAX, 0))
     assert result.metric == 0xFFFFF + 15
     assert result.settle == 4095
 
 
 # ----------------------------------------------------------------------
+# Calibration shots
+# ----------------------------------------------------------------------
+
+def test_calibration_takes_entry_31():
+    model = running_model()
+    set_settle(model, [0] * 32, [entry + 1 for entry in range(32)])
+    result = model.shot(cal(0, 0, first=1))
+    assert result.metric == 0
+    assert (result.settle_entry, result.settle) == (31, 32)
+    assert split_output(result.word)[3] == 32
+    result = model.shot(shot_word(0, 0, 0))
+    assert (result.settle_entry, result.settle) == (0, 1)
+
+    set_settle(model, [0xFFFFF] * 32, [entry + 1 for entry in range(32)])
+    assert model.shot(cal(FIELD_MAX, FIELD_MIN)).settle == 32
+    assert model.shot(shot_word(0, 0, 0)).settle == 1
+
+
+def test_calibration_ignores_unsorted_thresholds():
+    model = running_model()
+    thresholds = [10, 900, 40, 0xFFFFF, 3] + [0] * 27
+    times = [700, 701, 702, 703, 704] + [0] * 26 + [0xABC]
+    set_settle(model, thresholds, times)
+    for x, entry in ((7, 0), (500, 1), (30, 1), (2000, 3)):
+        model.shot(shot_word(0, 0, 0, first=1))
+        assert model.shot(shot_word(x, 0, 0)).settle == times[entry]
+        model.shot(shot_word(0, 0, 0, first=1))
+        result = model.shot(cal(x, 0))
+        assert result.metric == x
+        assert result.settle == 0xABC
+
+
+def test_calibration_settle_sets_next_elapsed():
+    model = running_model()
+    set_settle(model, [0xFFFFF] * 32, [5] * 31 + [1000])
+    model.write_register(CTRL, 1 | 6 << 4)
+    model.shot(cal(0, 0, dwell=200, first=1))
+    assert model.shot(shot_word(0, 0, 60)).decay_index == (200 + 1000) >> 6
+    assert model.shot(cal(0, 0, dwell=90)).decay_index == (60 + 5) >> 6
+    assert model.shot(cal(0, 0, dwell=0)).decay_index == (90 + 1000) >> 6
+    assert model.shot(shot_word(0, 0, 0)).decay_index == 1000 >> 6
+
+    set_settle(model, [0xFFFFF] * 32, [4095] * 32)
+    model.shot(cal(0, 0, dwell=4095))
+    assert model.elapsed == 8190
+    assert model.shot(shot_word(0, 0, 0)).decay_index == 31
+
+
+def test_calibration_settle_reaches_next_settle():
+    model = running_model()
+    set_section(model, 0, 0, 32767, 32768)
+    decays = [32768] * 32
+    decays[3] = 0
+    for index in range(32):
+        model.write_register(DECAY + 4 * index, decays[index])
+    set_settle(model, [500] + [0xFFFFF] * 31, [0] + [11] * 30 + [100])
+    model.write_register(CTRL, 1 | 5 << 4)
+    model.shot(cal(1000, 0, first=1))
+    result = model.shot(shot_word(1000, 0, 0))
+    assert result.decay_index == 100 >> 5
+    assert result.lag == (0, 0)
+    assert result.settle == 0
+
+    model.write_register(CTRL, 1 | 5 << 4)
+    model.shot(shot_word(1000, 0, 0, first=1))
+    result = model.shot(shot_word(1000, 0, 0))
+    assert result.decay_index == 11 >> 5
+    assert result.lag == (999, 0)
+    assert result.settle == 11
+
+
+def test_calibration_lag_update_as_other_shots():
+    plain = running_model()
+    marked = running_model()
+    for model in (plain, marked):
+        set_settle(model, [0xFFFFF] * 32, [9] * 32)
+        set_section(model, 0, 0, 20000, 30000)
+        set_section(model, 1, 1, -12000, 25000)
+    shots = [(3000, -4000, 1, False), (9000, 2500, 0, True), (-700, 100, 0, False),
+             (-700, 100, 1, False), (52000, -8000, 0, True)]
+    for x, y, first, underrun in shots:
+        expected = plain.shot(shot_word(x, y, 40, first=first), underrun)
+        result = marked.shot(cal(x, y, dwell=40, first=first), underrun)
+        assert (result.position, result.jump, result.decay_index, result.lag,
+                result.magnitude, result.metric, result.settle) == \
+               (expected.position, expected.jump, expected.decay_index, expected.lag,
+                expected.magnitude, expected.metric, expected.settle)
+        assert (marked.states, marked.bounds) == (plain.states, plain.bounds)
+    assert marked.read_register(UNDERRUN) == 2
+
+
+def test_calibration_in_stream():
+    model = running_model()
+    set_settle(model, [0] * 32, [entry + 1 for entry in range(32)])
+    shots = [(4, cal(0, 0, first=1)), (4, cal(0, 0)), (4, shot_word(0, 0, 0)),
+             (40, cal(0, 0)), (40, cal(0, 0, first=1)), (4, shot_word(0, 0, 0))]
+    results = stream(model, shots)
+    assert [split_output(shot.output_word)[3] for shot in results] == [32, 32, 1, 32, 32, 1]
+    assert [shot.underrun for shot in results] == [False, False, False, True, False, False]
+
+
+# ----------------------------------------------------------------------
 # Timing and underrun
 # ----------------------------------------------------------------------
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -64,7 +64,7 @@
 2 Contents
 ==========
 
-The stream holds about 4,300 shots. It covers fully random tables and
+The stream holds about 4,800 shots. It covers fully random tables and
 maps, realistic tables at every ``SHIFT`` value from 0 to 7, positions at
 the field edges and in the last 1/32 of each axis, calibration shots,
 full-field jumps and same-sign rasters at decays below, at and above
@@ -74,3 +74,11 @@
 ``MAP_SEL`` taken at ``FIRST``, at a ``RUN`` restart and at a
 calibration field start. Reads of ``UNDERRUN``, ``STATUS`` and some table
 registers after waits check the counts and the read-back values.
+
+Calibration shots take ``W[31]`` as revision A1 requires. They are mixed
+with other shots against unsorted tables whose decay factors change with
+every index, in runs at the full rate, after pauses, as underrun shots
+and at field starts (by ``FIRST`` and by a ``RUN`` restart), so that the
+next shot's decay shows which settle time they took. About five in six
+calibration shots have a metric that matches an entry below 31. The
+threshold cases are sent both as calibration shots and with CAL = 0.
