diff -ru a/model/las_model.py b/model/las_model.py
--- a/model/las_model.py
+++ b/model/las_model.py
@@ -25,8 +25,8 @@
 RETIRE = 4
 ENQUEUE = 5
 
-ID_VALUE = 0x4C415301
-IDCODE_VALUE = 0x14C41001
+ID_VALUE = 0x4C415302
+IDCODE_VALUE = 0x24C41001
 
 REG_ID = 0x00
 REG_COMMAND = 0x04
@@ -43,6 +43,10 @@
 CONFLICT_LATENCY = 9
 COUNTER_LIMIT = 0xFFFF
 
+# ERRORS is write one to clear, by field
+CLEAR_DROPPED = 1 << 0
+CLEAR_ZERO_READS = 1 << 16
+
 
 # layout
 
@@ -289,14 +293,22 @@
 
     # registers
 
-    def register_write(self, address, data):
+    def register_write(self, address, data, write_dropped=False, read_error=False):
+        """write_dropped and read_error: error events in the cycle in which the write acts."""
         if address == REG_COMMAND:
             self.command(data)
         elif address == REG_ERRORS:
-            self.dropped_writes = 0
-            self.zero_reads = 0
+            if data & CLEAR_DROPPED:
+                self.dropped_writes = 0
+            if data & CLEAR_ZERO_READS:
+                self.zero_reads = 0
         elif address == REG_COMPLETION_SELECT:
             self.completion_select = data & 0x3F
+        # an event in the clearing cycle still counts
+        if write_dropped:
+            self.dropped_writes = min(self.dropped_writes + 1, COUNTER_LIMIT)
+        if read_error:
+            self.zero_reads = min(self.zero_reads + 1, COUNTER_LIMIT)
 
     def register_read(self, address):
         if address == REG_ID:
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -192,9 +192,96 @@
     assert (latency, words) == (8, [0] * 16)
     assert store.register_read(m.REG_ERRORS) == (2 << 16) | 2
     store.register_write(m.REG_ERRORS, 0)
+    assert store.register_read(m.REG_ERRORS) == (2 << 16) | 2
+    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED | m.CLEAR_ZERO_READS)
     assert store.register_read(m.REG_ERRORS) == 0
 
 
+def errors_store(dropped, zero_reads):
+    store = m.Store()
+    for _ in range(dropped):
+        assert store.write_beat(1, 0, 0, 0, 0xFFFF, [0] * 16) is None
+    for _ in range(zero_reads):
+        assert store.read(1, 0, 0, 1, 0)[1] == [0] * 16
+    assert store.register_read(m.REG_ERRORS) == (zero_reads << 16) | dropped
+    return store
+
+
+def test_errors_write_one_to_clear_by_field():
+    cases = {
+        0x0000_0000: (5, 3),
+        0xFFFE_FFFE: (5, 3),
+        0x8000_8002: (5, 3),
+        0x0000_0001: (5, 0),
+        0xFFFE_FFFF: (5, 0),
+        0x0001_0000: (0, 3),
+        0xFFFF_FFFE: (0, 3),
+        0x0001_0001: (0, 0),
+        0xFFFF_FFFF: (0, 0),
+    }
+    for data, (zero_reads, dropped) in cases.items():
+        store = errors_store(3, 5)
+        store.register_write(m.REG_ERRORS, data)
+        assert store.register_read(m.REG_ERRORS) == (zero_reads << 16) | dropped, hex(data)
+    # other registers' writes leave ERRORS alone
+    store = errors_store(3, 5)
+    for address in (m.REG_ID, m.REG_STATUS, m.REG_PAGES, m.REG_COMPLETION_SELECT, 0x28):
+        store.register_write(address, 0xFFFF_FFFF)
+    assert store.register_read(m.REG_ERRORS) == (5 << 16) | 3
+
+
+def test_errors_event_in_clearing_cycle():
+    store = errors_store(3, 5)
+    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED, write_dropped=True)
+    assert store.register_read(m.REG_ERRORS) == (5 << 16) | 1
+    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED, read_error=True)
+    assert store.register_read(m.REG_ERRORS) == (6 << 16) | 0
+    store.register_write(m.REG_ERRORS, m.CLEAR_ZERO_READS, write_dropped=True, read_error=True)
+    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 1
+    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED | m.CLEAR_ZERO_READS, write_dropped=True, read_error=True)
+    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 1
+    store.register_write(m.REG_ERRORS, 0, write_dropped=True, read_error=True)
+    assert store.register_read(m.REG_ERRORS) == (2 << 16) | 2
+
+
+def test_errors_saturate_and_clear_by_field():
+    store = m.Store()
+    store.dropped_writes = m.COUNTER_LIMIT - 1
+    store.zero_reads = m.COUNTER_LIMIT - 1
+    for _ in range(3):
+        store.write_beat(1, 0, 0, 0, 0xFFFF, [0] * 16)
+        store.read(1, 0, 0, 1, 0)
+    assert store.register_read(m.REG_ERRORS) == 0xFFFF_FFFF
+    store.register_write(m.REG_ERRORS, 0, write_dropped=True, read_error=True)
+    assert store.register_read(m.REG_ERRORS) == 0xFFFF_FFFF
+    store.register_write(m.REG_ERRORS, m.CLEAR_ZERO_READS, write_dropped=True, read_error=True)
+    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 0xFFFF
+    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED)
+    assert store.register_read(m.REG_ERRORS) == 1 << 16
+
+
+def test_core_reset_then_clear():
+    store = errors_store(3, 5)
+    store.reset_core()
+    assert store.register_read(m.REG_ERRORS) == 0
+    store.register_write(m.REG_ERRORS, m.CLEAR_DROPPED)
+    store.write_beat(1, 0, 0, 0, 0xFFFF, [0] * 16)
+    store.read(1, 0, 0, 1, 0)
+    assert store.register_read(m.REG_ERRORS) == (1 << 16) | 1
+
+
+def test_identification_of_revision_2():
+    store = m.Store()
+    assert store.register_read(m.REG_ID) == 0x4C415302
+    store.reset_core()
+    assert store.register_read(m.REG_ID) == m.ID_VALUE == 0x4C415302
+    assert m.IDCODE_VALUE == 0x24C41001
+    # IEEE 1149.1: version in [31:28], bit 0 set
+    assert m.IDCODE_VALUE >> 28 == 2
+    assert m.IDCODE_VALUE & 0x0FFFFFFF == 0x4C41001
+    assert m.IDCODE_VALUE & 1
+
+
 def test_release_order_oldest_ready_first():
     rng = random.Random(3)
     store = m.Store()
