diff -ruN a/model/orache_model_pkg.sv b/model/orache_model_pkg.sv
--- a/model/orache_model_pkg.sv	2026-12-22 12:57:33.525271141 +0000
+++ b/model/orache_model_pkg.sv	2026-12-22 12:57:33.534627612 +0000
@@ -27,6 +27,7 @@
   typedef struct {
     int tag;
     bit epoch;
+    int generation;
   } marker_t;
 
   function automatic core_setup_t reset_setup();
@@ -450,12 +451,16 @@
     int             next_tag;
     bit             marker_out[2];            // seen on the stamp port, not yet returned
     int             marker_out_tag[2];
+    int             marker_out_generation[2];
     bit             marker_seen[2];           // a marker has left this port since the reset
     bit             port_epoch[2];            // epoch of that marker
     bit             reset_wait;               // updates dropped until both tag-0 markers return
     bit             reset_returned[2];
+    int             generation;               // core reset generation carried by markers
+    int             previous_generation;
     longint         markers_checked;
     longint         returns_taken;
+    longint         returns_ignored;
 
     longint         reset_cycle;
     triangle_record triangles[int];
@@ -487,12 +492,14 @@
       quad_budget = 40000;
       era_count   = 0;
       reset_cycle = -100;
+      generation  = 0;
       core_reset(-100);
       stamps_seen[0] = 0;
       stamps_seen[1] = 0;
       lone_walks     = 0;
       markers_checked = 0;
       returns_taken   = 0;
+      returns_ignored = 0;
       behind_quads   = 0;
       checked_evaluations = 0;
     endfunction
@@ -503,7 +510,11 @@
       if (errors == error_limit) $display("ERROR further messages suppressed");
     endfunction
 
-    function void core_reset(longint cycle);
+    // The generation rises when the initialization starts and is cleared by both resets together
+    function void core_reset(longint cycle, bit with_cfg = 0);
+      previous_generation = generation;
+      if (with_cfg) generation = 0;
+      generation = (generation + 1) % 16;
       foreach (open_triangles[i]) begin
         open_triangles[i].aborted     = 1;
         open_triangles[i].abort_cycle = cycle;
@@ -526,12 +537,14 @@
       reset_wait          = 1;
       for (int p = 0; p < 2; p++) begin
         marker_t first;
-        first.tag   = 0;
-        first.epoch = 0;
+        first.tag        = 0;
+        first.epoch      = 0;
+        first.generation = generation;
         markers_expected[p].delete();
         markers_expected[p].push_back(first);
         marker_out[p]     = 0;
         marker_out_tag[p] = 0;
+        marker_out_generation[p] = 0;
         marker_seen[p]    = 0;
         port_epoch[p]     = 0;
         reset_returned[p] = 0;
@@ -551,8 +564,9 @@
       if (command_flips > 0) begin
         for (int p = 0; p < 2; p++) begin
           marker_t marker;
-          marker.tag   = next_tag;
-          marker.epoch = !epoch;
+          marker.tag        = next_tag;
+          marker.epoch      = !epoch;
+          marker.generation = generation;
           markers_expected[p].push_back(marker);
         end
         next_tag = (next_tag == 3) ? 1 : next_tag + 1;
@@ -598,18 +612,25 @@
     endfunction
 
     // MARKER RETURNED ON THE UPDATE PORT
+    // Only a return with the port, tag and generation of the marker out on that port matches
     function void marker_returned(bit [63:0] word, longint cycle);
       int port;
       int tag;
-      port = int'(word[37]);
-      tag  = int'(word[36:35]);
+      int returned_generation;
+      port                = int'(word[37]);
+      tag                 = int'(word[36:35]);
+      returned_generation = int'(word[41:38]);
       returns_taken++;
       if (cycle <= reset_cycle + RESET_LATENCY) return;
+      if (!marker_out[port] || marker_out_tag[port] != tag || marker_out_generation[port] != returned_generation) begin
+        returns_ignored++;
+        return;
+      end
+      marker_out[port] = 0;
       if (reset_wait && tag == 0) begin
         reset_returned[port] = 1;
         if (reset_returned[0] && reset_returned[1]) reset_wait = 0;
       end
-      if (marker_out[port] && marker_out_tag[port] == tag) marker_out[port] = 0;
     endfunction
 
     // UPDATE TAKEN
@@ -739,22 +760,30 @@
       marker_t expected;
       string   where;
       where = $sformatf("stamp port %0d cycle %0d marker word 0x%016h", port, cycle, word);
-      if (cycle <= reset_cycle + RESET_LATENCY) return;
+
+      // A marker that leaves as the core reset takes effect was formed before it
+      if (cycle <= reset_cycle + RESET_LATENCY) begin
+        if (word[63:50] != 0 || word[41:0] != 0 || int'(word[49:46]) != previous_generation)
+          error($sformatf("%s: sent as the core reset took effect, expected generation %0d of the reset before and no other bits",
+                          where, previous_generation));
+        return;
+      end
       markers_checked++;
-      if (word[63:46] != 0 || word[41:0] != 0) error($sformatf("%s: bits other than epoch, marker and tag set", where));
+      if (word[63:50] != 0 || word[41:0] != 0) error($sformatf("%s: bits other than epoch, marker, tag and generation set", where));
       if (markers_expected[port].size() == 0) begin
         error($sformatf("%s: no marker due on this port (one per port at each epoch flip and initialization)", where));
       end else begin
         expected = markers_expected[port].pop_front();
-        if (int'(word[45:44]) != expected.tag || word[42] != expected.epoch)
-          error($sformatf("%s: tag %0d epoch %0d, expected tag %0d epoch %0d", where, word[45:44], word[42],
-                          expected.tag, expected.epoch));
+        if (int'(word[45:44]) != expected.tag || word[42] != expected.epoch || int'(word[49:46]) != expected.generation)
+          error($sformatf("%s: tag %0d epoch %0d generation %0d, expected tag %0d epoch %0d generation %0d", where,
+                          word[45:44], word[42], word[49:46], expected.tag, expected.epoch, expected.generation));
       end
       if (marker_out[port]) error($sformatf("%s: the previous marker on this port has not returned", where));
       marker_seen[port]    = 1;
       port_epoch[port]     = word[42];
       marker_out[port]     = 1;
       marker_out_tag[port] = int'(word[45:44]);
+      marker_out_generation[port] = int'(word[49:46]);
     endfunction
 
     // MUST-SEND CHECK
diff -ruN a/tb/orache_bench_pkg.sv b/tb/orache_bench_pkg.sv
--- a/tb/orache_bench_pkg.sv	2026-12-22 12:57:33.522805333 +0000
+++ b/tb/orache_bench_pkg.sv	2026-12-22 12:57:33.535385261 +0000
@@ -116,6 +116,7 @@
     bit              depth_pinned;     // a directed test owns the depth port mode
     bit              returns_withheld; // marker returns go to held_returns
     bit [63:0]       held_returns[$];
+    bit              depth_unit_reset; // the offer on the update port is withdrawn at the next edge
     longint          updates_taken;
     longint          last_status_cycle;
     bit              watch_tri_valid;
@@ -496,15 +497,16 @@
     endtask
 
     // RESETS
-    task reset_both();
+    task reset_both(int cycles = 12);
       vif.core_rst_n      = 1'b0;
       vif.cfg_rst_n       = 1'b0;
+      reset_depth_unit();
       core_port_low     = 1;
       cfg_port_low      = 1;
       core_fall_cycle   = (vif.core_cycle > 0) ? vif.core_cycle - 1 : 0;
       cfg_fall_cycle    = (vif.cfg_cycle > 0) ? vif.cfg_cycle - 1 : 0;
       apply_since_reset = 0;
-      core_cycles(12);
+      core_cycles(cycles);
       step_cfg();
       vif.core_rst_n      = 1'b1;
       vif.cfg_rst_n       = 1'b1;
@@ -512,7 +514,7 @@
       cfg_port_low    = 0;
       core_rise_cycle = vif.core_cycle - 1;
       cfg_rise_cycle  = vif.cfg_cycle - 1;
-      model.core_reset(core_rise_cycle);
+      model.core_reset(core_rise_cycle, 1'b1);
       shadow_reset();
       core_cycles(4);
       checks_armed = 1;
@@ -523,32 +525,50 @@
 
     task pulse_core_reset(int cycles);
       step_core();
-      vif.core_rst_n        = 1'b0;
+      core_reset_fall();
+      repeat (cycles) step_core();
+      core_reset_rise();
+    endtask
+
+    function void core_reset_fall(bit with_cfg = 0);
+      vif.core_rst_n    = 1'b0;
       core_port_low     = 1;
       core_fall_cycle   = vif.core_cycle - 1;
       apply_since_reset = 0;
-      model.core_reset(core_fall_cycle);
-      depth_unit_reset_check();
-      repeat (cycles) step_core();
-      vif.core_rst_n      = 1'b1;
+      model.core_reset(core_fall_cycle, with_cfg);
+    endfunction
+
+    function void core_reset_rise();
+      vif.core_rst_n  = 1'b1;
       core_port_low   = 0;
       core_rise_cycle = vif.core_cycle - 1;
       $display("core reset from cycle %0d to %0d", core_fall_cycle, core_rise_cycle);
+    endfunction
+
+    task pulse_cfg_reset(int cycles);
+      axi_acquire();
+      step_cfg();
+      vif.cfg_rst_n  = 1'b0;
+      cfg_port_low   = 1;
+      cfg_fall_cycle = vif.cfg_cycle - 1;
+      shadow_reset();
+      repeat (cycles) step_cfg();
+      vif.cfg_rst_n  = 1'b1;
+      cfg_port_low   = 0;
+      cfg_rise_cycle = vif.cfg_cycle - 1;
+      repeat (4) step_cfg();
+      axi_lock = 0;
+      $display("cfg reset from cfg cycle %0d to %0d", cfg_fall_cycle, cfg_rise_cycle);
     endtask
 
-    // A tag-0 marker still held when a second core reset ends would end the update wait
-    // early, so the bench's depth unit is reset with the engine in that case only.
-    function void depth_unit_reset_check();
-      bit old_tag0;
-      old_tag0 = 0;
-      foreach (depth_queue[i]) if (depth_queue[i][34] && depth_queue[i][36:35] == 0) old_tag0 = 1;
-      foreach (held_returns[i]) if (held_returns[i][36:35] == 0) old_tag0 = 1;
-      if (old_tag0) begin
-        $display("cycle %0d: depth unit reset with the engine, %0d words dropped", vif.core_cycle, depth_queue.size());
-        depth_queue.delete();
-        depth_era.delete();
-        held_returns.delete();
-      end
+    // The bench's depth unit loses every update and return it holds, and flows again
+    function void reset_depth_unit();
+      depth_unit_reset = 1;
+      depth_queue.delete();
+      depth_era.delete();
+      held_returns.delete();
+      returns_withheld = 0;
+      release_depth();
     endfunction
 
     // TRIANGLE BUILDING
@@ -907,6 +927,7 @@
       word[34]    = 1'b1;
       word[36:35] = marker[45:44];
       word[37]    = port[0];
+      word[41:38] = marker[49:46];
       if (returns_withheld) begin
         held_returns.push_back(word);
       end else begin
@@ -1491,7 +1512,6 @@
           core_fall_cycle   = vif.core_cycle - 1;
           apply_since_reset = 0;
           model.core_reset(core_fall_cycle);
-          depth_unit_reset_check();
           $display("core reset falls after cycle %0d", core_fall_cycle);
         end
         begin
@@ -2486,6 +2506,7 @@
             wrong[34]    = 1'b1;
             wrong[36:35] = 2'(model.marker_out_tag[p] + 1 + (k & 2));
             wrong[37]    = p[0];
+            wrong[41:38] = 4'(model.marker_out_generation[p]);
             depth_queue.push_back(wrong);
             depth_era.push_back(NO_ERA);
           end
@@ -2566,6 +2587,363 @@
       check_counters("engine change behind held markers", 1);
     endtask
 
+    // TEST: MARKERS ACROSS CORE RESETS
+    // Held updates at 0x1000 over one block of engine 0 are formed before a core reset. With the
+    // returns of older markers taken ahead of them, none may reach the block maximum.
+
+    // Held words in the order returns of earlier resets, updates, then the last two returns,
+    // which are the tag-0 pair of the last core reset
+    function void old_returns_first();
+      bit [63:0] words[$];
+      int        eras[$];
+      int        returns_left;
+      returns_left = 0;
+      foreach (depth_queue[i]) if (depth_queue[i][34]) returns_left++;
+      for (int kind = 0; kind < 3; kind++) begin
+        int returns_seen;
+        returns_seen = 0;
+        foreach (depth_queue[i]) begin
+          int word_kind;
+          if (depth_queue[i][34]) returns_seen++;
+          word_kind = !depth_queue[i][34] ? 1 : (returns_seen > returns_left - 2) ? 2 : 0;
+          if (word_kind == kind) begin
+            words.push_back(depth_queue[i]);
+            eras.push_back(depth_era[i]);
+          end
+        end
+      end
+      depth_queue = words;
+      depth_era   = eras;
+    endfunction
+
+    task check_stale_dropped(int lbx, int lby, int dropped, string label);
+      logic [31:0] stale_before;
+      logic [31:0] stale_after;
+      longint      ignored_before;
+      read_register(REG_STALE_COUNT, stale_before);
+      ignored_before = model.returns_ignored;
+      release_depth();
+      wait_updates_taken(4000);
+      core_cycles(30);
+      read_register(REG_STALE_COUNT, stale_after);
+      if (stale_after - stale_before != dropped)
+        fail($sformatf("%s: STALE_COUNT rose by %0d, expected %0d for the updates formed before the core reset", label,
+                       stale_after - stale_before, dropped));
+      expect_status(MARKERS_OUT, 1'b0, label);
+      $display("%s: %0d marker returns ignored, STALE_COUNT rose by %0d", label,
+               model.returns_ignored - ignored_before, stale_after - stale_before);
+      tri_pause = 0;
+      cover_block(0, lbx, lby, 16'h3000);
+      drain(label);
+      check_counters(label, 1);
+    endtask
+
+    task test_marker_resets();
+      for (int resets = 2; resets <= 3; resets++) begin
+        string label;
+        int    lbx;
+        int    lby;
+        label = $sformatf("marker resets, %0d in a row", resets);
+        configure_full(0);
+        lbx = range(0, 59);
+        lby = range(0, last_local_row(0));
+        hold_depth();
+        for (int k = 0; k < resets; k++) begin
+          fill_block(lbx, lby, 16'h1000, model.epoch);
+          core_cycles(range(0, 40));
+          pulse_core_reset(range(4, 30));
+          wait_status(UPDATE_READY, 1'b1, 2000, label);
+          wait_markers_seen(label);
+        end
+        configure_full(0);
+        expect_status(MARKERS_OUT, 1'b1, label);
+        old_returns_first();
+        check_stale_dropped(lbx, lby, 16 * resets, label);
+      end
+    endtask
+
+    // The tag-0 markers of one core reset are held across fifteen more
+    task test_marker_held();
+      bit [63:0] old_returns[$];
+      int        lbx;
+      int        lby;
+      hold_depth();
+      pulse_core_reset(range(4, 30));
+      wait_status(UPDATE_READY, 1'b1, 2000, "marker held");
+      wait_markers_seen("marker held");
+      old_returns = depth_queue;
+      depth_queue.delete();
+      depth_era.delete();
+      release_depth();
+      lbx = range(0, 59);
+      lby = range(0, last_local_row(0));
+      for (int k = 1; k <= 15; k++) begin
+        if (k == 15) begin
+          hold_depth();
+          fill_block(lbx, lby, 16'h1000, model.epoch);
+        end
+        pulse_core_reset(range(4, 12));
+        wait_status(UPDATE_READY, 1'b1, 2000, "marker held");
+        wait_markers_seen("marker held");
+        if (k < 15) wait_updates_taken(2000);
+      end
+      configure_full(0);
+      foreach (old_returns[i]) begin
+        depth_queue.push_front(old_returns[i]);
+        depth_era.push_front(NO_ERA);
+      end
+      check_stale_dropped(lbx, lby, 16, "marker held across 15 core resets");
+    endtask
+
+    // A flip marker of a clear before a core reset comes back after the first clear after it
+    task test_marker_flips();
+      bit [63:0]   old_returns[$];
+      bit [63:0]   held_words[$];
+      int          held_eras[$];
+      int          lbx;
+      int          lby;
+      longint      accept_cycle;
+      logic [31:0] status;
+      logic [31:0] stale_before;
+      logic [31:0] stale_after;
+      configure_full(0);
+      returns_withheld = 1;
+      command(1'b0, 1'b1);
+      wait_markers_seen("marker flips, clear before the reset");
+      old_returns = held_returns;
+      held_returns.delete();
+      returns_withheld = 0;
+      pulse_core_reset(range(4, 30));
+      wait_status(UPDATE_READY, 1'b1, 2000, "marker flips, initialization");
+      wait_markers_seen("marker flips, initialization");
+      wait_updates_taken(2000);
+      configure_full(0);
+
+      // Updates under epoch 0 wait behind the markers of the first clear after the reset
+      lbx = range(0, 59);
+      lby = range(0, last_local_row(0));
+      hold_depth();
+      fill_block(lbx, lby, 16'h1000, model.epoch);
+      command(1'b0, 1'b1);
+      wait_markers_seen("marker flips, first clear after the reset");
+      held_words = depth_queue;
+      held_eras  = depth_era;
+      depth_queue.delete();
+      depth_era.delete();
+      foreach (old_returns[i]) begin
+        depth_queue.push_back(old_returns[i]);
+        depth_era.push_back(NO_ERA);
+      end
+      release_depth();
+      wait_updates_taken(2000);
+      hold_depth();
+
+      // The next flip waits for the markers still held
+      start_command(1'b0, 1'b1, accept_cycle);
+      core_cycles(2000);
+      read_status(status);
+      if (status[COMMAND_BUSY] !== 1'b1 || status[MARKERS_OUT] !== 1'b1) begin
+        fail($sformatf("marker flips: the second CLEAR after the core reset finished (STATUS 0x%08h) with only the returns of the clear before the reset taken",
+                       status));
+        model.command_done();
+      end
+      depth_queue = held_words;
+      depth_era   = held_eras;
+      read_register(REG_STALE_COUNT, stale_before);
+      release_depth();
+      if (model.command_pending) end_command("marker flips, second clear");
+      wait_updates_taken(2000);
+      core_cycles(30);
+      read_register(REG_STALE_COUNT, stale_after);
+      if (stale_after - stale_before != 16)
+        fail($sformatf("marker flips: STALE_COUNT rose by %0d for the 16 updates of the epoch before the first clear",
+                       stale_after - stale_before));
+      tri_pause = 0;
+      cover_block(0, lbx, lby, 16'h3000);
+      drain("marker flips");
+      check_counters("marker flips", 1);
+    endtask
+
+    // A core reset while a flip marker and stamps wait in the queue of a port held not ready
+    task test_marker_queue();
+      int lbx;
+      int lby;
+      configure_full(0);
+      ready_mode[0] = READY_BLOCKED;
+      command(1'b0, 1'b1);
+      tri_pause = 0;
+      for (int n = 0; n < 4; n++) tri_queue.push_back(small_triangle(0, range(0, 59), range(0, last_local_row(0)), 16'h3000));
+      wait_queue_taken(2000);
+      core_cycles(100);
+      if (vif.stamp0_valid !== 1'b1 || vif.stamp0_data[43] !== 1'b1)
+        fail("marker queue: no marker waits on port 0, the test checks nothing");
+      lbx = range(0, 59);
+      lby = range(0, last_local_row(0));
+      hold_depth();
+      fill_block(lbx, lby, 16'h1000, model.epoch);
+      pulse_core_reset(range(4, 30));
+      ready_mode[0] = READY_ALWAYS;
+      wait_status(UPDATE_READY, 1'b1, 2000, "marker queue, initialization");
+      wait_markers_seen("marker queue, initialization");
+      configure_full(0);
+      old_returns_first();
+      check_stale_dropped(lbx, lby, 16, "marker queue");
+
+      // The clear after it does not wait for the marker lost in the queue
+      command(1'b0, 1'b1);
+      tri_pause = 0;
+      traffic(20, 40, 30, 20, 0, 10, 4);
+      drain("marker queue, clear after");
+      check_counters("marker queue, clear after", 1);
+    endtask
+
+    // Port 0's tag-0 marker is offered to leave its port, or its return to be taken, at an edge from
+    // fall + 2 to fall + 4 of a second core reset. The synchronized reset asserts at fall + 2, so the
+    // ports are closed from fall + 3 on.
+    task test_marker_edges();
+      for (int round = 0; round < 6; round++) begin
+        bit    return_side;
+        int    offset;
+        int    lbx;
+        int    lby;
+        string label;
+        return_side = round >= 3;
+        offset      = 2 + round % 3;
+        label       = $sformatf("marker edges, %s at fall + %0d", return_side ? "return" : "transfer", offset);
+        configure_full(0);
+        lbx = range(0, 59);
+        lby = range(0, last_local_row(0));
+        hold_depth();
+        ready_mode[0] = return_side ? READY_ALWAYS : READY_BLOCKED;
+        pulse_core_reset(range(4, 30));
+        wait_status(UPDATE_READY, 1'b1, 2000, label);
+        core_cycles(20);
+        if (return_side ? depth_queue.size() != 2 : vif.stamp0_valid !== 1'b1)
+          fail($sformatf("%s: the first reset's marker is not where the round needs it", label));
+        fill_block(lbx, lby, 16'h1000, model.epoch);
+
+        step_core();
+        core_reset_fall();
+        repeat (offset - 2) step_core();
+        if (return_side) set_depth_mode(DEPTH_FLOWING);
+        else ready_mode[0] = READY_ALWAYS;
+        repeat (4) step_core();
+        if (return_side) set_depth_mode(DEPTH_HELD);
+        repeat (range(0, 20)) step_core();
+        core_reset_rise();
+        if (return_side && (offset < 3) != (last_update_cycle == core_fall_cycle + offset))
+          fail($sformatf("%s: last return taken at cycle %0d, reset port fell after cycle %0d", label, last_update_cycle,
+                         core_fall_cycle));
+        if (!return_side && (offset < 3) != (last_stamp_cycle[0] == core_fall_cycle + offset))
+          fail($sformatf("%s: port 0 last transferred at cycle %0d, reset port fell after cycle %0d", label,
+                         last_stamp_cycle[0], core_fall_cycle));
+
+        wait_status(UPDATE_READY, 1'b1, 2000, label);
+        wait_markers_seen(label);
+        configure_full(0);
+        old_returns_first();
+        check_stale_dropped(lbx, lby, 16, label);
+      end
+    endtask
+
+    // Register file resets alone keep the generation, so the held markers still match
+    task test_marker_cfg();
+      int lbx;
+      int lby;
+      configure_full(0);
+      lbx = range(0, 59);
+      lby = range(0, last_local_row(0));
+      hold_depth();
+      fill_block(lbx, lby, 16'h1000, model.epoch);
+      pulse_core_reset(range(4, 30));
+      wait_status(UPDATE_READY, 1'b1, 2000, "marker cfg, initialization");
+      wait_markers_seen("marker cfg, initialization");
+      pulse_cfg_reset(range(3, 10));
+      configure_full(0);
+      check_stale_dropped(lbx, lby, 16, "marker cfg, tag-0 markers held across a cfg reset");
+
+      returns_withheld = 1;
+      command(1'b0, 1'b1);
+      wait_markers_seen("marker cfg, clear");
+      pulse_cfg_reset(range(3, 10));
+      release_returns();
+      wait_updates_taken(2000);
+      core_cycles(12);
+      expect_status(MARKERS_OUT, 1'b0, "marker cfg, flip markers held across a cfg reset");
+      command(1'b0, 1'b1);
+      tri_pause = 0;
+      traffic(20, 40, 30, 20, 0, 10, 4);
+      drain("marker cfg, clear after");
+      check_counters("marker cfg", 1);
+    endtask
+
+    // The depth unit is reset with the core alone, then with both resets held three cycles
+    task test_marker_depth_reset();
+      int lbx;
+      int lby;
+      configure_full(0);
+      returns_withheld = 1;
+      command(1'b0, 1'b1);
+      wait_markers_seen("marker depth reset, clear");
+      lbx = range(0, 59);
+      lby = range(0, last_local_row(0));
+      hold_depth();
+      fill_block(lbx, lby, 16'h1000, model.epoch);
+      step_core();
+      core_reset_fall();
+      reset_depth_unit();
+      repeat (range(4, 30)) step_core();
+      core_reset_rise();
+      wait_status(UPDATE_READY, 1'b1, 2000, "marker depth reset, initialization");
+      wait_markers_seen("marker depth reset, initialization");
+      configure_full(0);
+      check_stale_dropped(lbx, lby, 0, "marker depth reset with the core");
+      command(1'b0, 1'b1);
+
+      for (int k = 0; k < 3; k++) begin
+        pulse_core_reset(range(4, 12));
+        wait_status(UPDATE_READY, 1'b1, 2000, "marker depth reset, core resets");
+      end
+      wait_markers_seen("marker depth reset, core resets");
+      returns_withheld = 1;
+      configure_full(0);
+      command(1'b0, 1'b1);
+      wait_markers_seen("marker depth reset, clear before both resets");
+      hold_depth();
+      fill_block(lbx, lby, 16'h1000, model.epoch);
+      step_core();
+      reset_both(3);
+      configure_full(0);
+      check_stale_dropped(lbx, lby, 0, "marker depth reset with both resets");
+      command(1'b0, 1'b1);
+
+      // A cfg reset inside a core reset clears the generation too
+      pulse_core_reset(range(4, 12));
+      wait_status(UPDATE_READY, 1'b1, 2000, "marker depth reset, core reset");
+      wait_markers_seen("marker depth reset, core reset");
+      returns_withheld = 1;
+      configure_full(0);
+      command(1'b0, 1'b1);
+      wait_markers_seen("marker depth reset, clear before the overlapping resets");
+      hold_depth();
+      fill_block(lbx, lby, 16'h1000, model.epoch);
+      step_core();
+      core_reset_fall(1'b1);
+      pulse_cfg_reset(range(3, 6));
+      reset_depth_unit();
+      repeat (range(4, 12)) step_core();
+      core_reset_rise();
+      wait_status(UPDATE_READY, 1'b1, 2000, "marker depth reset, overlapping resets");
+      wait_markers_seen("marker depth reset, overlapping resets");
+      configure_full(0);
+      check_stale_dropped(lbx, lby, 0, "marker depth reset with a cfg reset inside a core reset");
+      command(1'b0, 1'b1);
+      tri_pause = 0;
+      traffic(20, 40, 30, 20, 0, 10, 4);
+      drain("marker depth reset, clear after");
+      check_counters("marker depth reset", 1);
+    endtask
+
     // TEST: VIEWPORT EDGES AND SHORT BOXES
     function bit [447:0] edge_triangle();
       int         side;
@@ -3403,7 +3781,6 @@
         core_fall_cycle   = vif.core_cycle - 1;
         apply_since_reset = 0;
         model.core_reset(core_fall_cycle);
-        depth_unit_reset_check();
         repeat (2) step_core();
         ready_at_sync = '{vif.tri_ready, vif.depth_ready, vif.stamp0_valid, vif.stamp1_valid};
         repeat (range(8, 20)) step_core();
@@ -3670,6 +4047,11 @@
           next_depth_data  = '0;
         end
       end
+      if (depth_unit_reset) begin
+        next_depth_valid = 1'b0;
+        next_depth_data  = '0;
+        depth_unit_reset = 0;
+      end
 
       // Stamp ports
       valid[0] = vif.stamp0_valid;
@@ -3834,6 +4216,7 @@
       depth_hold        = 0;
       depth_pinned      = 0;
       returns_withheld  = 0;
+      depth_unit_reset  = 0;
       last_status_cycle = 0;
       watch_tri_valid   = 0;
       feeding           = 0;
@@ -3911,8 +4294,11 @@
     task run();
       string parts[$];
       int    start;
+      int    error_limit;
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
       if (!$value$plusargs("seed=%d", seed)) seed = 1;
+      if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 30;
+      model.error_limit = error_limit;
       random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
       for (int k = 0; k < test_name.len(); k++) random_state = (random_state ^ longint'(test_name[k])) * 64'h0000_0100_0000_01b3;
       if (random_state == 0) random_state = 1;
@@ -3958,6 +4344,13 @@
           "clear_alone":  test_clear_alone();
           "core_reset_edge": test_core_reset_edge();
           "cfg_reset_edge": test_cfg_reset_edge();
+          "marker_resets": test_marker_resets();
+          "marker_held":  test_marker_held();
+          "marker_flips": test_marker_flips();
+          "marker_queue": test_marker_queue();
+          "marker_edges": test_marker_edges();
+          "marker_cfg":   test_marker_cfg();
+          "marker_depth_reset": test_marker_depth_reset();
           default:        fail($sformatf("unknown test %s", part));
         endcase
       end
