--- a/rtl/time_sorter.sv
+++ b/rtl/time_sorter.sv
@@ -119,6 +119,7 @@
     logic        drop_full;
     logic        drop_overflow;
     logic        take_jump;
+    logic [4:0]  jump_delay;
     logic [15:0] new_base_tag;
     logic        write_clk;
     logic [8:0]  write_address;
@@ -254,7 +255,9 @@
     assign drop_overflow = classify && window_set && !late && !in_window && active_releasable;
     assign take_jump = classify && window_set && !late && !in_window && !active_releasable;
     assign hit_take = file_hit || drop_late || drop_overflow;
-    assign new_base_tag = hit_tag - {11'd0, release_delay};
+    // a jump keeps at most 31 - delay buckets of margin, so the new window starts after the drained buckets
+    assign jump_delay = release_delay[4] ? ~release_delay : release_delay;
+    assign new_base_tag = hit_tag - {11'd0, window_set ? jump_delay : release_delay};
 
     // window state
     always_ff @(posedge clk) begin
