--- a/tb/hakodate_clu_tb.sv
+++ b/tb/hakodate_clu_tb.sv
@@ -790,6 +790,8 @@
 
     // the same with more than the FIFO holds: losses are whole hits and counted
     t = 20'h0_9000;
+    for (int i = 0; i < 48; i++)
+      send(make_hit(2'(1 + i % 3), 8'(20 * (i / 12) + (i / 3) % 2), 8'(200 + (i / 6) % 2), 10'(100 + i), 20'(t - 16 + i / 4)));
     for (int b = 0; b < 20; b++)
       for (int i = 0; i < 3; i++)
         send(make_hit(0, 8'(10 * (b % 20) + i % 2), 8'(60 + i / 2), 10'(pick(1, 1023)), 20'(t + 16 * b + 5 + i)));
@@ -824,6 +826,7 @@
       fail($sformatf("fifo overflow: %0d hits after the jump recorded and %0d counted lost, of 15 sent", seen,
                      lost_after - lost_before));
     $display("fifo overflow: %0d of 15 hits after the jump lost and counted", lost_after - lost_before);
+    if (lost_after == lost_before) fail("fifo overflow: no hit after the jump was lost");
     model.counter[HITS_IN] += seen;
     model.counter[FIFO_LOST] += lost_after - lost_before;
     model.counter[CLUSTERS_CLOSED] += seen;
@@ -849,6 +852,77 @@
     check_counters("sorter");
   endtask
 
+  // The first hit, at first_bucket, takes delay buckets of margin, and the
+  // next hit jumps by the least it can, twice where jumps is 2. A hit five
+  // buckets before the first is then late, as is one just before the new
+  // window's start, while one just after it is filed. With a window of 0
+  // every cluster is one hit and closes as a later bucket is issued, so the
+  // records leave in release order.
+  task automatic jump_margin_case(int delay, int jumps, bit edges, longint first_bucket);
+    bit [63:0] expected[$];
+    bit [63:0] got[$];
+    longint unsigned stamps[$];
+    string label;
+    string probe;
+    longint jump_bucket;
+    longint start;
+    int margin;
+    int errors_before;
+
+    probe = edges ? "window start" : "hit before the drained bucket";
+    label = $sformatf("jump margin, delay %0d, jumps %0d, %s", delay, jumps, probe);
+    margin = delay < 16 ? delay : 31 - delay;
+    configure(0, delay, 0);
+    send(make_hit(0, 20, 20, 100, 20'(16 * first_bucket + 8)));
+    jump_bucket = first_bucket + 32 - delay;
+    send(make_hit(0, 40, 20, 200, 20'(16 * jump_bucket + 8)));
+    if (jumps > 1) begin
+      jump_bucket = jump_bucket - margin + 32;
+      send(make_hit(0, 60, 20, 300, 20'(16 * jump_bucket + 8)));
+    end
+    start = jump_bucket - margin;
+    if (edges) begin
+      send(make_hit(0, 80, 80, 400, 20'(16 * start - 2)));
+      send(make_hit(0, 100, 80, 500, 20'(16 * start + 2)));
+    end else begin
+      send(make_hit(0, 80, 80, 400, 20'(16 * (first_bucket - 5) + 8)));
+    end
+
+    flush_model_records(FLUSH_COMMAND, expected);
+    wait_records(expected.size());
+    collect(got, stamps);
+    report_difference(label, expected, got);
+    for (int i = 1; i < got.size(); i++)
+      if (time_diff({got[i][19:4], 4'h0}, {got[i - 1][19:4], 4'h0}) < 0)
+        fail($sformatf("%s: record %s leaves after one of bucket 0x%04h", label, record_text(got[i]),
+                       got[i - 1][19:4]));
+
+    // counts that went wrong are taken from the chip, so the next case is judged on its own
+    errors_before = errors;
+    check_counters(label);
+    if (errors != errors_before) adopt_counters('1);
+  endtask
+
+  // jumps at and above a delay of 16, where the margin shrinks to 31 - delay
+  task automatic test_jump_margin();
+    int delays[4] = '{20, 31, 16, 15};
+    longint bucket;
+
+    bucket = 'h1000;
+    foreach (delays[i])
+      for (int edges = 0; edges < 2; edges++) begin
+        jump_margin_case(delays[i], 1, edges, bucket);
+        bucket += 'h100;
+      end
+    for (int edges = 0; edges < 2; edges++) begin
+      jump_margin_case(20, 2, edges, bucket);
+      bucket += 'h100;
+    end
+
+    final_interval("jump margin");
+    check_counters("jump margin");
+  endtask
+
   // a hit placed along one axis and across the other
   function automatic bit [47:0] axis_hit(int sensor, bit vertical, int along, int across, int tot, longint stamp);
     if (vertical) return make_hit(2'(sensor), 8'(across), 8'(along), 10'(tot), 20'(stamp));
@@ -1857,6 +1931,7 @@
       "workload": test_workload();
       "random": test_random();
       "sorter": test_sorter();
+      "jump_margin": test_jump_margin();
       "cluster": test_cluster();
       "queue_full": test_queue_full();
       "reset_soft": test_reset_soft();
