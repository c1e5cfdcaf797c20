--- a/tb/lsync_tb.sv
+++ b/tb/lsync_tb.sv
@@ -267,6 +267,7 @@
   bit drv_started [LINKS];
   int frames_sent [LINKS];
   int arrival_cycle [LINKS];
+  int arrived_serial [LINKS];
   localparam int PAUSES = 4;
   int pause_length [LINKS][PAUSES];
   int pause_delay [LINKS][PAUSES];
@@ -483,6 +484,7 @@
             ein.comma[l] = 1;
             ein.comma_offset[l] = drv_offset[l];
             ein.serial[l] = rec_serial[l][0];
+            arrived_serial[l] = rec_serial[l][0];
             ein.field[l] = store_field[l][index];
             ein.crc_error[l] = store_crc_error[l][index];
             // a pause starts after an arrival sample, so that no frame is
@@ -652,9 +654,58 @@
         end
       end
       pairing_checks++;
+      watch_window(h);
     end
   endfunction
 
+  // frames whose release the failing-frame runs check on their own, by link
+  // and serial; every other link must be unflagged in those windows
+  typedef struct {
+    int link;
+    int serial;
+    bit flag;
+    bit seen;
+  } watch_t;
+
+  watch_t watches[$];
+  bit scenario_link [LINKS];
+
+  function automatic void watch(int l, int serial, bit flag);
+    watch_t item;
+    item.link = l;
+    item.serial = serial;
+    item.flag = flag;
+    item.seen = 0;
+    scenario_link[l] = 1;
+    watches.push_back(item);
+  endfunction
+
+  function automatic void watch_window(lsync_ref h);
+    foreach (watches[i]) begin
+      int l;
+      l = watches[i].link;
+      if (watches[i].seen || h.window_written[l] != watches[i].serial) continue;
+      watches[i].seen = 1;
+      note($sformatf("link %0d frame %0d: window at edge %0d, %0d edges after the frame's last symbol, flag %b",
+                     l, watches[i].serial, h.window_start, h.window_start - h.window_end[l], out_flag[l]));
+      if (out_flag[l] !== watches[i].flag)
+        fail($sformatf("frame %0d of link %0d released with flag %b, expected %b", watches[i].serial, l,
+                       out_flag[l], watches[i].flag));
+      if (watches[i].flag && out_data[64 * l +: 64] !== 64'h0)
+        fail($sformatf("flagged frame %0d of link %0d released data %h", watches[i].serial, l,
+                       out_data[64 * l +: 64]));
+      for (int k = 0; k < link_count; k++)
+        if (!scenario_link[k] && out_flag[k] !== 1'b0)
+          fail($sformatf("the window of frame %0d of link %0d also flags link %0d", watches[i].serial, l, k));
+    end
+  endfunction
+
+  function automatic void watches_done();
+    foreach (watches[i])
+      if (!watches[i].seen) fail($sformatf("frame %0d of link %0d was never released", watches[i].serial,
+                                           watches[i].link));
+  endfunction
+
   // release latency from the edge whose local cycle equals the release cycle
   int latency_window = -1;
   bit latency_pending [LINKS];
@@ -2663,6 +2714,183 @@
     wait_bx(10);
   endtask
 
+  task automatic wait_arrival(int l, int serial);
+    while (arrived_serial[l] < serial && !done) @(posedge core_clk);
+  endtask
+
+  // COUNT_KIND as last written, -1 after a core reset
+  int count_kind = -1;
+
+  // the low byte of the total and the orbit count
+  task automatic read_count(int l, int kind, output int total, output int orbit);
+    ring_write(0, 8'h28, l);
+    if (kind != count_kind) ring_write(0, 8'h29, kind);
+    count_kind = kind;
+    ring_read(0, 8'h2A, total);
+    ring_read(0, 8'h2C, orbit);
+  endtask
+
+  task automatic expect_count(int l, int kind, int total, int orbit);
+    int seen_total;
+    int seen_orbit;
+    read_count(l, kind, seen_total, seen_orbit);
+    if (seen_total != total || seen_orbit != orbit)
+      fail($sformatf("link %0d kind %0d reads total %0d and orbit count %0d, expected %0d and %0d", l, kind,
+                     seen_total, seen_orbit, total, orbit));
+  endtask
+
+  task automatic expect_phase(int l, int latency);
+    int value;
+    int expected;
+    expected = wrap(hyps[0].phase_cycle[l] + latency, CYCLES);
+    ring_read(1 + l / 8, 8'h10 + l % 8, value);
+    if (value != expected)
+      fail($sformatf("ARRIVAL_PHASE of link %0d read %0d, expected %0d", l, value, expected));
+  endtask
+
+  // frames that fail their CRC or bunch-count check, from a core reset on
+  task automatic failing_frames();
+    int unaligned = 5;
+    int crc = 10;
+    int bunch = 19;
+    int turn = 27;
+    int phase = 34;
+    int across = 43;
+    int late[$];
+    int offsets[$];
+    int serial;
+    int turn_serial;
+    int value;
+    int latency;
+    int failing;
+    int last_phase;
+    int total;
+    int orbit;
+
+    note("failing frames: core reset");
+    core_reset(160);
+    count_kind = -1;
+    wait_bx(2);
+    foreach (scenario_link[l]) scenario_link[l] = 0;
+    scenario_link[unaligned] = 1;
+    scenario_link[crc] = 1;
+    scenario_link[bunch] = 1;
+    scenario_link[turn] = 1;
+    scenario_link[phase] = 1;
+    scenario_link[across] = 1;
+
+    // depth 8 and offset -5 on the three links that arrive latest in the BX,
+    // so that their windows at cycle 0 come soonest after their last words
+    for (int round = 0; round < 3; round++) begin
+      int best;
+      best = -1;
+      for (int l = 0; l < link_count; l++)
+        if (!scenario_link[l] && (best < 0 || arrival_cycle[l] > arrival_cycle[best])) best = l;
+      scenario_link[best] = 1;
+      late.push_back(best);
+      offsets.push_back(-5);
+    end
+    offsets_for(late, offsets, MODE_FORK);
+    wait_bx(4);
+
+    // a bunch-count mismatch on the unaligned time base is released after
+    // the aligning orb_reset, which keeps the phase and so the valid bits
+    note("failing frames: bunch count on the unaligned time base");
+    serial = drv_serial[unaligned] + 2;
+    specials.push_back('{unaligned, serial, F_BUNCH, 0, 0});
+    watch(unaligned, serial - 1, 0);
+    watch(unaligned, serial, 1);
+    watch(unaligned, serial + 1, 0);
+    wait_arrival(unaligned, serial + 2);
+    if (hyps[0].aligned) fail("the time base is aligned before the failing frame ends");
+    orb_at_cycle(CYCLES - 1);
+
+    // aligned time base
+    note("failing frames: aligned time base");
+    wait_bx(1);
+    serial = drv_serial[crc] + 2;
+    specials.push_back('{crc, serial, F_CRC, 0, 0});
+    watch(crc, serial - 1, 0);
+    watch(crc, serial, 1);
+    watch(crc, serial + 1, 0);
+    serial = drv_serial[bunch] + 2;
+    specials.push_back('{bunch, serial, F_BUNCH, 0, 0});
+    watch(bunch, serial, 1);
+    watch(bunch, serial + 1, 0);
+    turn_serial = drv_serial[turn] + 2;
+    specials.push_back('{turn, turn_serial + SLOTS, F_CRC, 0, 0});
+    watch(turn, turn_serial, 0);
+    watch(turn, turn_serial + SLOTS, 1);
+    watch(turn, turn_serial + SLOTS + 1, 0);
+    foreach (late[i]) begin
+      serial = drv_serial[late[i]] + 2 + i;
+      specials.push_back('{late[i], serial, i == 1 ? F_BUNCH : F_CRC, 0, 0});
+      watch(late[i], serial - 1, 0);
+      watch(late[i], serial, 1);
+      watch(late[i], serial + 1, 0);
+    end
+
+    // ARRIVAL_PHASE before a pause of 18 edges, which moves the last words of
+    // the failing frames after it, and again in those frames
+    ring_read(1 + phase / 8, 8'h10 + phase % 8, value);
+    latency = wrap(value - hyps[0].phase_cycle[phase], CYCLES);
+    last_phase = hyps[0].phase_cycle[phase];
+    serial = arrived_serial[phase] + 2;
+    failing = 40;
+    for (int k = 0; k < failing; k++) specials.push_back('{phase, serial + k, F_CRC, 0, 0});
+    watch(phase, serial, 1);
+    watch(phase, serial + failing, 0);
+    pause_link(phase, 40, 18);
+    wait_arrival(phase, serial + 2);
+    if (hyps[0].phase_cycle[phase] == last_phase) fail("the pause did not move the last words of the failing frames");
+    expect_phase(phase, latency);
+    expect_read(0, 8'h20 + phase / 8, 0);
+    if (arrived_serial[phase] >= serial + failing) fail("the reads came after the failing frames");
+
+    // error counts, none for the unaligned bunch count
+    expect_count(crc, 1, 0, 1);
+    expect_count(bunch, 2, 0, 1);
+    expect_count(unaligned, 2, 0, 0);
+    expect_count(late[1], 2, 0, 1);
+    wait_arrival(phase, serial + failing + 1);
+    expect_count(phase, 1, 0, failing);
+    wait_arrival(turn, turn_serial + SLOTS + 2);
+    expect_count(turn, 1, 0, 1);
+
+    // core reset in mid-traffic with every second frame failing on one link
+    note("failing frames: core reset in mid-traffic");
+    serial = drv_serial[across] + 2;
+    for (int k = 0; k < 22; k += 2) specials.push_back('{across, serial + k, F_CRC, 0, 0});
+    watch(across, serial, 1);
+    watch(across, serial + 1, 0);
+    wait_bx(11);
+    core_reset(160);
+    count_kind = -1;
+    foreach (late[i]) begin
+      drv_true_off[late[i]] = 0;
+      cfg_offset[late[i]] = 0;
+    end
+    wait_arrival(across, serial + 22);
+    orb_at_cycle(CYCLES - 1);
+    wait_bx(1);
+    serial = drv_serial[across] + 2;
+    specials.push_back('{across, serial, F_CRC, 0, 0});
+    specials.push_back('{across, serial + 2, F_CRC, 0, 0});
+    for (int k = 0; k < 4; k++) watch(across, serial + k, k % 2 == 0);
+    wait_arrival(across, serial + 4);
+    read_count(across, 1, total, orbit);
+    if (orbit != 2) fail($sformatf("link %0d counts %0d CRC errors after the core reset's alignment, expected 2",
+                                   across, orbit));
+    wait_bx(10);
+    watches_done();
+  endtask
+
+  task automatic test_failing();
+    links_default(phase_base, phase_span);
+    power_up(200, 12);
+    failing_frames();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2671,7 +2899,13 @@
       "release": test_release();
       "reset_mid": test_reset_mid();
       "ring": test_ring();
-      "errors": test_errors();
+      // sign-off takes twelve runs at most, so the errors run goes on to the
+      // failing frames, which +test=failing runs alone
+      "errors": begin
+        test_errors();
+        failing_frames();
+      end
+      "failing": test_failing();
       "reset_min": test_reset_min();
       "cut_ring": test_cut_ring();
       "cut_core": test_cut_core();
@@ -2715,6 +2949,7 @@
       cfg_offset[l] = 0;
       frames_sent[l] = 0;
       arrival_cycle[l] = -1;
+      arrived_serial[l] = -1;
       pause_start[l] = -1;
       pause_left[l] = 0;
       pause_count[l] = 0;
--- a/tb/lsync_tb_pkg.sv
+++ b/tb/lsync_tb_pkg.sv
@@ -118,6 +118,8 @@
     int window_depth;
     bit window_flag[LINKS];
     int window_serial[LINKS];
+    int window_written[LINKS];
+    int window_end[LINKS];
     int windows_issued;
     int windows_dropped;
 
@@ -135,6 +137,8 @@
     int since_exit[LINKS];
     bit slot_valid[LINKS][SLOTS];
     int slot_serial[LINKS][SLOTS];
+    int slot_written[LINKS][SLOTS];
+    int slot_end[LINKS][SLOTS];
     bit flight_on[LINKS];
     bit flight_spoiled[LINKS];
     int flight_serial[LINKS];
@@ -261,6 +265,8 @@
         for (int s = 0; s < slot_count; s++) begin
           slot_valid[l][s] = 0;
           slot_serial[l][s] = 0;
+          slot_written[l][s] = -1;
+          slot_end[l][s] = -1;
         end
         for (int k = 0; k < 3; k++) begin
           count[l][k] = 0;
@@ -643,17 +649,26 @@
           flight_crc[l] = e.crc_error[l];
         end
         if (!rx_locked[l]) continue;
-        if (e.first[l] && flight_on[l]) slot_valid[l][flight_slot[l]] = 0;
+        if (e.first[l] && flight_on[l]) begin
+          slot_valid[l][flight_slot[l]] = 0;
+          slot_written[l][flight_slot[l]] = flight_serial[l];
+          slot_end[l][flight_slot[l]] = -1;
+        end
         if (e.code_errors[l] > 0) add_count(l, 0, e.code_errors[l]);
         if (e.last[l] && flight_on[l]) begin
           if (flight_crc[l]) add_count(l, 1, 1);
           if (aligned && flight_field[l] != flight_expected[l]) add_count(l, 2, 1);
+          slot_end[l][flight_slot[l]] = edge_index;
           if (!flight_spoiled[l]) begin
-            slot_valid[l][flight_slot[l]] = 1;
-            slot_serial[l][flight_slot[l]] = flight_serial[l];
             phase_cycle[l] = cycle;
             phase_known[l] = 1;
           end
+          // a frame that fails either check sets no valid bit, and the bunch
+          // count fails it whether or not the time base is aligned
+          if (!flight_spoiled[l] && !flight_crc[l] && flight_field[l] == flight_expected[l]) begin
+            slot_valid[l][flight_slot[l]] = 1;
+            slot_serial[l][flight_slot[l]] = flight_serial[l];
+          end
           flight_on[l] = 0;
         end
       end
@@ -680,6 +695,8 @@
           if (issued) begin
             window_flag[l] = mask(l) || !slot_valid[l][slot];
             window_serial[l] = slot_serial[l][slot];
+            window_written[l] = slot_written[l][slot];
+            window_end[l] = slot_end[l][slot];
           end
           slot_valid[l][slot] = 0;
         end
