--- a/model/block.py
+++ b/model/block.py
@@ -134,6 +134,9 @@
         return self.reports
 
     def snapshot(self, address):
+        # Error counts hold at 0xFFFF from release 1.2, and the others wrap
+        if address in (DISCARD_COUNT, DROP_COUNT):
+            return min(self.counters[address], 0xFFFF)
         return self.counters[address] & 0xFFFF
 
     def commit(self):
