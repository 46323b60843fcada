diff -ruN a/model/pse_model.py b/model/pse_model.py
--- a/model/pse_model.py
+++ b/model/pse_model.py
@@ -19,6 +19,8 @@
 MASK_RESET = 0x3FF
 RATE_BITS = 0xFFF
 MASK_BITS = 0x3FF
+COUNT_BITS = 0xFFFF
+LAST_ITEM = 1 << 87
 
 # child squares used by the A/B partitions
 AB_CHILDREN = {HORZ_A: (0, 1), HORZ_B: (2, 3), VERT_A: (0, 2), VERT_B: (1, 3)}
@@ -355,6 +357,7 @@
         self.shape_error = False
         self.framing_error = False
         self.dropped = 0
+        self.done_count = 0
         self.open_header = None      # (lam, contexts, config) of the superblock being received
         self.open_records = []
         self.open_unused = []
@@ -377,6 +380,7 @@
             self.shape_error = False
             self.framing_error = False
             self.dropped = 0
+            self.done_count = 0
 
     def read(self, addr):
         if addr < RATE_WORDS:
@@ -395,7 +399,7 @@
 
     def status(self, busy=0, in_flight=0):
         return (busy | in_flight << 1 | int(self.shape_error) << 3
-                | int(self.framing_error) << 4 | self.dropped << 8)
+                | int(self.framing_error) << 4 | self.dropped << 8 | self.done_count << 16)
 
     # stream
 
@@ -432,11 +436,20 @@
             return done
         return None
 
+    # decision port
+
+    # a CLEAR written in the cycle of a transfer is applied first, so the
+    # transfer still counts
+    def item_taken(self, item):
+        if item & LAST_ITEM:
+            self.done_count = (self.done_count + 1) & COUNT_BITS
+
     def core_reset(self):
         self.masks = [MASK_RESET] * 4
         self.shape_error = False
         self.framing_error = False
         self.dropped = 0
+        self.done_count = 0
         self.open_header = None
         self.open_records = []
         self.open_unused = []
diff -ruN a/model/test_pse_model.py b/model/test_pse_model.py
--- a/model/test_pse_model.py
+++ b/model/test_pse_model.py
@@ -161,6 +161,36 @@
     assert engine.status() == 0
 
 
+def test_completed_count():
+    engine = m.Engine()
+    engine.load(zero_config())
+    sb = flat_superblock()
+    beats = m.superblock_beats(sb)
+    for beat in beats[:50] + beats:
+        engine.beat(*beat)
+    assert engine.framing_error and len(engine.completed) == 1
+    items = engine.completed[0].items
+    for item in items[:-1]:
+        engine.item_taken(item)
+    assert engine.status() >> 16 == 0
+    engine.item_taken(items[-1])
+    assert engine.status() >> 16 == 1
+
+    engine.write(m.CLEAR_ADDR, 0)
+    engine.item_taken(items[-1])
+    assert engine.status() == 1 << 16
+    engine.write(m.STATUS_ADDR, 0)
+    assert engine.read(m.STATUS_ADDR) == 1 << 16
+    engine.core_reset()
+    assert engine.status() == 0
+
+    for _ in range(m.COUNT_BITS):
+        engine.item_taken(items[-1])
+    assert engine.status() >> 16 == m.COUNT_BITS
+    engine.item_taken(items[-1])
+    assert engine.status() == 0
+
+
 def test_shape_code_used_by_position():
     engine = m.Engine()
     engine.load(zero_config())
