--- a/model/murphi/sorter.m
+++ b/model/murphi/sorter.m
@@ -93,6 +93,21 @@
   return drain = 0 & active_any & newest >= DELAY + 1;
 end;
 
+-- the window's first bucket is releasable; a hit past the window is then dropped, whatever the drain
+function window_releasable(): boolean;
+begin
+  return active_any & newest >= DELAY + 1;
+end;
+
+-- a jump keeps at most BUCKETS - 1 - DELAY buckets of margin, so the new window starts after the drained buckets
+function jump_margin(): TimeValue;
+begin
+  if DELAY <= BUCKETS - 1 - DELAY then
+    return DELAY;
+  end;
+  return BUCKETS - 1 - DELAY;
+end;
+
 function release_waiting(): boolean;
 begin
   return readout_busy | drain > 0;
@@ -247,7 +262,8 @@
   !(window_set &
     offset(input_time, base) < HALF_SPACE &
     ((offset(input_time, base) < BUCKETS & offset(input_time, base) >= room()) |
-     (offset(input_time, base) >= BUCKETS & head_releasable() & !release_waiting())))
+     (offset(input_time, base) >= BUCKETS & !readout_busy & !(marker_pending & flush_remaining = 0) &
+      (drain > 0 | window_releasable()))))
 ==>
 var d: TimeValue;
 var started: boolean;
@@ -271,13 +287,13 @@
     else
       assert started "stalled hit taken";
     end;
-  elsif head_releasable() then
-    assert release_waiting() "overflow drop with the release path idle";
+  elsif window_releasable() then
+    assert readout_busy | (marker_pending & flush_remaining = 0) "overflow drop with the release path idle";
     input_kind := IN_NONE;
     undefine input_time;
   else
     move_active_to_drain();
-    base := (input_time + TIME_SPACE - DELAY) % TIME_SPACE;
+    base := (input_time + TIME_SPACE - jump_margin()) % TIME_SPACE;
   end;
   normalize();
 end;
