--- a/model/test_model.py
+++ b/model/test_model.py
@@ -351,6 +351,97 @@
             self.assertEqual(result, fp32.sum_rows(rows))
 
 
+class StatusCounters(unittest.TestCase):
+    def test_aborts_stop_at_all_ones(self):
+        engine = started(mask=0x03, limit=10)
+        engine.aborts = 0xFFFD
+        counts = []
+        for s in range(4):
+            engine.row(0, s, 0)
+            engine.wait(10)
+            counts.append(engine.aborts)
+        self.assertEqual(engine.markers, [(s, 0x03) for s in range(4)])
+        self.assertEqual(counts, [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF])
+
+    def test_aborts_of_one_wait_add_up_and_stop(self):
+        for before, after in ((0xFFF0, 0xFFF8), (0xFFF7, 0xFFFF), (0xFFF8, 0xFFFF), (0xFFFF, 0xFFFF)):
+            with self.subTest(before=hex(before)):
+                engine = started(mask=0x03, limit=10)
+                for s in range(8):
+                    engine.row(0, s, 0)
+                engine.aborts = before
+                engine.wait(10)
+                self.assertEqual((len(engine.markers), engine.aborts), (8, after))
+
+    def test_aborts_from_zero(self):
+        engine = started(mask=0x03, limit=10)
+
+        # Child 0 is late in every slot after an abort, so it is forgotten before it opens them again.
+        def eight_aborts():
+            engine.clear(children=0x01)
+            for s in range(8):
+                engine.row(0, s, 0)
+            engine.wait(10)
+
+        for _ in range(8191):
+            eight_aborts()
+        self.assertEqual(engine.aborts, 0xFFF8)
+        eight_aborts()
+        self.assertEqual((len(engine.markers), engine.aborts), (0x10000, 0xFFFF))
+
+    def test_late_count_stops_at_all_ones(self):
+        engine = started(mask=0x03, limit=10)
+        scenarios.send(engine, [0], 0)
+        engine.wait(10)
+        engine.late_count = 0xFFFD
+        counts = []
+        for r in range(4):
+            engine.row(1, 0, r)
+            counts.append(engine.late_count)
+        self.assertEqual(counts, [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF])
+        self.assertEqual(engine.errors, 0)
+
+    def test_late_drops_of_one_step_add_up_and_stop(self):
+        for before, after in ((0xFFF0, 0xFFF8), (0xFFF7, 0xFFFF), (0xFFFB, 0xFFFF)):
+            with self.subTest(before=hex(before)):
+                engine = started(mask=0xFF, limit=10)
+                engine.parent(False)
+                scenarios.send(engine, scenarios.ALL, 0, range(10))
+                engine.wait(10)
+
+                # The late rows wait behind the unaccepted marker, then all drop when it leaves.
+                for c in scenarios.ALL:
+                    engine.row(c, 0, 10)
+                self.assertEqual(engine.late_count, 0)
+                engine.late_count = before
+                engine.accept()
+                self.assertEqual((engine.slots[0].state, engine.late_count), (IDLE, after))
+
+    def test_clear_restarts_from_zero(self):
+        engine = started(mask=0x03, limit=10)
+        engine.aborts = 0xFFFF
+        engine.late_count = 0xFFFF
+        engine.row(0, 0, 0)
+        engine.wait(10)
+        engine.row(0, 0, 1)
+        self.assertEqual((engine.aborts, engine.late_count), (0xFFFF, 0xFFFF))
+
+        engine.clear(status=True)
+        self.assertEqual((engine.aborts, engine.late_count), (0, 0))
+
+        engine.row(0, 0, 2)
+        engine.row(0, 1, 0)
+        engine.wait(10)
+        self.assertEqual((engine.aborts, engine.late_count), (1, 1))
+
+    def test_core_reset_restarts_from_zero(self):
+        engine = started(mask=0x03, limit=10)
+        engine.aborts = 0xFFFF
+        engine.late_count = 0xFFFF
+        engine.core_reset()
+        self.assertEqual((engine.aborts, engine.late_count), (0, 0))
+
+
 class JudgingTable(unittest.TestCase):
     def late_child(self, delivered, limit=10):
         engine = started(mask=0x03, limit=limit)
--- a/model/tracker.py
+++ b/model/tracker.py
@@ -15,6 +15,9 @@
 ROWS = 32
 BUFFER_FLITS = 4
 
+# ABORTS and LATE stop here until CLEAR[8]
+COUNT_LIMIT = 0xFFFF
+
 # SLOTS register encoding
 IDLE, FILL, READY, COMBINE, DRAIN, ABORT = range(6)
 STATE_NAMES = ("IDLE", "FILL", "READY", "COMBINE", "DRAIN", "ABORT")
@@ -202,7 +205,7 @@
         # 3: late row
         if child.late and r >= child.position:
             if r == child.position:
-                self.late_count = (self.late_count + 1) & 0xFFFF
+                self.late_count = min(self.late_count + 1, COUNT_LIMIT)
             else:
                 self.error(c, f"late row {r} skips owed row {child.position}")
             child.position = r + 1
@@ -298,7 +301,7 @@
                 child.late = True
                 child.bad = False
         slot.state = ABORT
-        self.aborts = (self.aborts + 1) & 0xFFFF
+        self.aborts = min(self.aborts + 1, COUNT_LIMIT)
         self.last_abort = (number, missing)
         self.output.append(Transfer(number, 0, True, [missing] + [0] * 7, missing))
         self.lost_seen |= self.lost_mask()
