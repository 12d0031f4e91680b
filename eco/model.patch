--- a/model/isernia_model.py
+++ b/model/isernia_model.py
@@ -113,7 +113,7 @@
         self.table = BucketTable()
         self.xlat = [[0] * XLAT_WORDS for _ in range(XLAT_BANKS)]
         self.bitmap = [[0] * BITMAP_WORDS for _ in range(BITMAP_BANKS)]
-        self.core_reset()
+        self.core_reset(ring_too=True)
 
     # ring side
 
@@ -148,7 +148,7 @@
             return self.partition
         if address == 0x10:
             return (self.phase | (int(self.failed) << 3) | ((self.rebuilds & 0xF) << 4)
-                    | (self.load_id << 8) | (int(self.probe_enable) << 12))
+                    | (self.load_id << 8) | (int(self.probe_enable) << 12) | (int(self.batch_open) << 13))
         if address == 0x11:
             return self.errors
         if address == 0x12:
@@ -161,11 +161,15 @@
 
     # core side
 
-    def core_reset(self):
+    # A probe batch cut by a core reset stays open, so that its remaining beats
+    # are discarded and the next start command waits for its tlast. Only a
+    # reset of both domains closes it.
+    def core_reset(self, ring_too=False):
         self.phase = PHASE_IDLE
         self.discard = True
         self.probe_enable = False
-        self.batch_open = False
+        if ring_too:
+            self.batch_open = False
         self.failed = False
         self.load_id = 0
         self.rebuilds = 0
@@ -848,6 +852,27 @@
     slice_.load(load_beats([], [], []))
     checks.expect(slice_.load_id == 1 and slice_.probe_enable, "load after core reset")
 
+    # cut batch held through a core reset alone
+    slice_, matched = uniform_slice(8)
+    code = (PARTITION << 11) | matched[0]
+    slice_.probe_beat([code] * 4, [True] * 4, False)
+    checks.expect(slice_.ring_read(0x10) >> 13 & 1 == 1, "STATUS[13] shows an open batch")
+    slice_.core_reset()
+    checks.expect(slice_.batch_open and slice_.ring_read(0x10) == 1 << 13, "cut batch open after a core reset")
+    checks.expect(slice_.build_beat(*command(OPCODE_START)) == "waits", "start waits for the cut batch")
+    checks.expect(slice_.probe_beat([code] * 4, [True] * 4, False) is None, "rest of the cut batch discarded")
+    slice_.ring_reset()
+    checks.expect(slice_.batch_open, "ring reset alone keeps the cut batch open")
+    checks.expect(slice_.probe_beat([0] * 4, [False] * 4, True) is None and not slice_.batch_open,
+                  "null beat with tlast closes the cut batch")
+    checks.expect(slice_.ring_read(0x10) >> 13 & 1 == 0, "STATUS[13] clear once the batch is closed")
+    checks.expect(slice_.build_beat(*command(OPCODE_START)) == "accepted", "start taken after the cut tlast")
+    slice_, matched = uniform_slice(9)
+    slice_.probe_beat([(PARTITION << 11) | matched[0]] * 4, [True] * 4, False)
+    slice_.ring_reset()
+    slice_.core_reset(ring_too=True)
+    checks.expect(not slice_.batch_open and slice_.ring_read(0x10) == 0, "both resets close the batch")
+
     # second load keeps nothing of the first
     slice_, matched = uniform_slice(4)
     first_value = slice_.table.values[0][0]
