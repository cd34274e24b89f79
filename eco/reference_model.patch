--- a/model/clu_ref_pkg.sv
+++ b/model/clu_ref_pkg.sv
@@ -256,9 +256,10 @@
         if (!release_hold && serial - last_release_serial <= JUMP_GUARD && last_release_serial != 0)
           note({"jump soon after a release: ", hit_text(h)});
         drain();
-        base_tag = tag - 16'(delay);
+        // the new window starts after the drained buckets, so its margin is at most 31 - delay
+        k = delay < 16 ? delay : 31 - delay;
+        base_tag = tag - 16'(k);
         counter[JUMPS]++;
-        k = delay;
       end
 
       file_hit(k, h);
