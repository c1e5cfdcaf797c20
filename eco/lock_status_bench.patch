--- a/tb/lsync_tb.sv
+++ b/tb/lsync_tb.sv
@@ -1778,6 +1778,20 @@
     ring_read_many(list, values);
   endtask
 
+  // LOCK_STATUS of every node, which the model's reading judges
+  task automatic read_lock_status();
+    access_t list[$];
+    int values[$];
+    for (int node = 1; node < NODES; node++) begin
+      access_t a;
+      a.node = node;
+      a.address = 8'h08;
+      a.data = 0;
+      list.push_back(a);
+    end
+    ring_read_many(list, values);
+  endtask
+
   task automatic read_locks();
     access_t list[$];
     int values[$];
@@ -1961,6 +1975,24 @@
           fail($sformatf("link %0d kept lock in the model through a pause of 80 cycles", running[k]));
     end
     wait_bx(6);
+    // every running link then misses 48 frames in a row while its words keep
+    // coming, two links a BX: each loses lock to its third frame without a
+    // comma where the frame should start, and LOCK_STATUS reads it unlocked in
+    // the middle of the gap, when every running link is in it; the links then
+    // lock again
+    wait_bx(8);
+    for (int l = 0; l < link_count; l++) begin
+      if (l == 20) continue;
+      serial = drv_serial[l] + 2 + l / 2;
+      for (int k = 0; k < 48; k++) specials.push_back('{l, serial + k, F_MISSING, 0, 0});
+    end
+    wait_bx(LINKS / 2 + 8);
+    for (int l = 0; l < link_count; l++)
+      if (hyps[0].rx_locked[l]) fail($sformatf("link %0d kept lock in the model through missing frames", l));
+    read_lock_status();
+    wait_bx(24);
+    for (int l = 0; l < link_count; l++)
+      if (l != 20 && !hyps[0].rx_locked[l]) fail($sformatf("link %0d did not lock again in the model", l));
   endtask
 
   task automatic test_release();
