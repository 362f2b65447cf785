--- a/model/vsma_model.py
+++ b/model/vsma_model.py
@@ -25,12 +25,13 @@
 TARGET_CHANNEL_SCALE = 6
 BROADCAST_ID = 15
 
-# control registers of release 1.3, whose REV reads 0 and whose STATUS bit 3
-# is reserved
-REVISION = 0
+# control registers of release 1.3.1, whose REV reads 1 and whose STATUS bit 3
+# is STALLED
+REVISION = 1
+RESULT_DEPTH = 21
 INFO_FIELDS = [("macro_id", 0, 4), ("LANES", 8, 4), ("REV", 16, 4)]
-STATUS_FIELDS = [("BUSY", 0, 1), ("QUEUED", 1, 1), ("CORE_RESET", 2, 1), ("CHS_FILL", 4, 3),
-                 ("DROPS", 8, 8), ("RUNS", 16, 8)]
+STATUS_FIELDS = [("BUSY", 0, 1), ("QUEUED", 1, 1), ("CORE_RESET", 2, 1), ("STALLED", 3, 1),
+                 ("CHS_FILL", 4, 3), ("DROPS", 8, 8), ("RUNS", 16, 8)]
 
 
 def nibble(value, index):
@@ -127,9 +128,11 @@
         return pack_fields(INFO_FIELDS, {"macro_id": self.macro_id, "LANES": LANES, "REV": REVISION})
 
     # The model keeps no cycles, so the caller gives the fields that follow
-    # the sequencer and the resets.
-    def status(self, busy=0, queued=0, core_reset=0):
-        values = {"BUSY": busy, "QUEUED": queued, "CORE_RESET": core_reset,
+    # the sequencer and the resets. STALLED counts a waiting last entry
+    # whatever else holds it, so only the free beats decide.
+    def status(self, busy=0, queued=0, core_reset=0, last_entry_waits=0, free_beats=RESULT_DEPTH):
+        stalled = int(bool(last_entry_waits) and free_beats < LANES)
+        values = {"BUSY": busy, "QUEUED": queued, "CORE_RESET": core_reset, "STALLED": stalled,
                   "CHS_FILL": len(self.queue), "DROPS": self.drops, "RUNS": self.runs}
         return pack_fields(STATUS_FIELDS, values)
 
