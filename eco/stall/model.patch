diff -ruN a/model/pse_model.py b/model/pse_model.py
--- a/model/pse_model.py
+++ b/model/pse_model.py
@@ -358,6 +358,7 @@
         self.framing_error = False
         self.dropped = 0
         self.done_count = 0
+        self.decision_stall = False
         self.open_header = None      # (lam, contexts, config) of the superblock being received
         self.open_records = []
         self.open_unused = []
@@ -381,6 +382,7 @@
             self.framing_error = False
             self.dropped = 0
             self.done_count = 0
+            self.decision_stall = False
 
     def read(self, addr):
         if addr < RATE_WORDS:
@@ -399,7 +401,8 @@
 
     def status(self, busy=0, in_flight=0):
         return (busy | in_flight << 1 | int(self.shape_error) << 3
-                | int(self.framing_error) << 4 | self.dropped << 8 | self.done_count << 16)
+                | int(self.framing_error) << 4 | int(self.decision_stall) << 5
+                | self.dropped << 8 | self.done_count << 16)
 
     # stream
 
@@ -438,18 +441,22 @@
 
     # decision port
 
-    # a CLEAR written in the cycle of a transfer is applied first, so the
-    # transfer still counts
+    # a CLEAR written in the cycle of a transfer or a stall is applied first,
+    # so the event is kept
     def item_taken(self, item):
         if item & LAST_ITEM:
             self.done_count = (self.done_count + 1) & COUNT_BITS
 
+    def item_stalled(self):
+        self.decision_stall = True
+
     def core_reset(self):
         self.masks = [MASK_RESET] * 4
         self.shape_error = False
         self.framing_error = False
         self.dropped = 0
         self.done_count = 0
+        self.decision_stall = False
         self.open_header = None
         self.open_records = []
         self.open_unused = []
diff -ruN a/model/test_pse_model.py b/model/test_pse_model.py
--- a/model/test_pse_model.py
+++ b/model/test_pse_model.py
@@ -191,6 +191,24 @@
     assert engine.status() == 0
 
 
+def test_decision_stall():
+    engine = m.Engine()
+    engine.item_stalled()
+    assert engine.status() == 1 << 5
+    engine.write(m.STATUS_ADDR, 0)
+    assert engine.read(m.STATUS_ADDR) == 1 << 5
+    engine.write(m.CLEAR_ADDR, 0)
+    assert engine.status() == 0
+
+    engine.write(m.CLEAR_ADDR, 0)
+    engine.item_stalled()
+    assert engine.status() == 1 << 5
+    engine.framing_error = True
+    assert engine.status() == 0x30
+    engine.core_reset()
+    assert engine.status() == 0
+
+
 def test_shape_code_used_by_position():
     engine = m.Engine()
     engine.load(zero_config())
