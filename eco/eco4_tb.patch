# ==============================================================================
# eco4_tb.patch : responses taken after an invalidation, testbench
# ==============================================================================
# Applied after eco3_tb.patch: version 0x04, and every response taken after an
# invalidation that covers its page has completed is checked against the table
# as it stood when the invalidation started. The invalidate runs hold a walk on
# a slow read while its entry changes and each kind of invalidation runs, and
# send late misses of the page, alone or in pairs, on ports with rsp_ready low,
# across the read's last beat.
--- a/tb/iommu_ref_pkg.sv
+++ b/tb/iommu_ref_pkg.sv
@@ -14,7 +14,7 @@
   localparam int     SETS         = 256;
   localparam int     WAYS         = 8;
   localparam int     FAULT_DEPTH  = 16;
-  localparam int     VERSION      = 'h03;
+  localparam int     VERSION      = 'h04;
   localparam longint FOREVER      = 64'sh3FFF_FFFF_FFFF_FFFF;
 
   localparam bit [1:0] STATUS_SUCCESS     = 2'd0;
@@ -450,17 +450,31 @@
       endcase
     endfunction
 
-    // Oldest table state a request accepted at accept may still see
-    function longint table_floor(bit [15:0] domain, bit [35:0] page, longint accept);
+    // Oldest table state a request accepted at accept may still see, or that its
+    // response may still carry when taken at taken
+    function longint table_floor(bit [15:0] domain, bit [35:0] page, longint accept, longint taken = -1);
       longint floor;
+      longint bound;
       floor = last_core_reset;
+      bound = (taken > accept) ? taken : accept;
       foreach (invalidations[i])
-        if (covers(invalidations[i], domain, page) && invalidations[i].done < accept &&
+        if (covers(invalidations[i], domain, page) && invalidations[i].done < bound &&
             invalidations[i].start > floor)
           floor = invalidations[i].start;
       return floor;
     endfunction
 
+    // Latest invalidation covering the page that completed in [low, high)
+    function int completed_covering(bit [15:0] domain, bit [35:0] page, longint low, longint high);
+      int found;
+      found = -1;
+      foreach (invalidations[i])
+        if (covers(invalidations[i], domain, page) && invalidations[i].done >= low && invalidations[i].done < high &&
+            (found < 0 || invalidations[i].done > invalidations[found].done))
+          found = i;
+      return found;
+    endfunction
+
     function bit covering_started(bit [15:0] domain, bit [35:0] page, longint low, longint high);
       foreach (invalidations[i])
         if (covers(invalidations[i], domain, page) && invalidations[i].start >= low && invalidations[i].start <= high)
@@ -582,9 +596,11 @@
       end
     endfunction
 
-    // Every response that the specification allows for one request
+    // Every response that the specification allows for one request. Given taken, the
+    // invalidations completed before that cycle also bound the table state, even for a
+    // response presented earlier.
     function void predict(int sid, bit [35:0] page, bit write, longint accept, longint now,
-                          ref outcome_t found[$]);
+                          ref outcome_t found[$], input longint taken = -1);
       context_t candidates[$];
       context_t ctx;
       outcome_t invalid;
@@ -601,7 +617,7 @@
           add_outcome(found, invalid);
           continue;
         end
-        low = table_floor(ctx.domain, page, accept);
+        low = table_floor(ctx.domain, page, accept, taken);
         uncached_low = accept - UNCACHED_LOOKBACK;
         if (uncached_low < low)
           uncached_low = low;
--- a/tb/iommu_tb_env_pkg.sv
+++ b/tb/iommu_tb_env_pkg.sv
@@ -29,7 +29,9 @@
     bit        ready_high;
     bit        hit_path;
     bit        responded;
+    bit        content_ok;
     longint    presented;
+    longint    taken;
     bit [1:0]  status;
     bit [39:0] ppage;
 
@@ -444,6 +446,7 @@
                        status, ppage, allowed));
         return;
       end
+      item.content_ok = 1;
 
       if (status == STATUS_SUCCESS || status == STATUS_PERMISSION) begin
         if (domains.size() == 1 && !any_domain)
@@ -460,11 +463,42 @@
         expect_fault(item, status, domains, any_domain);
     endfunction
 
+    // A response taken after the completion of an invalidation that covers its page
+    // must not carry a table entry that was changed before the invalidation started
+    function void check_taken(request_item item, longint cycle);
+      context_t candidates[$];
+      outcome_t outcomes[$];
+      string allowed;
+      int index;
+      if (!item.content_ok)
+        return;
+      index = -1;
+      model.candidate_contexts(item.sid, item.accept, candidates);
+      foreach (candidates[c])
+        if (candidates[c].valid && index < 0)
+          index = model.completed_covering(candidates[c].domain, item.page, item.accept, cycle);
+      if (index < 0)
+        return;
+      model.predict(item.sid, item.page, item.write, item.accept, item.presented, outcomes, cycle);
+      foreach (outcomes[i])
+        if (outcomes[i].status == item.status && outcomes[i].ppage == item.ppage)
+          return;
+      allowed = "";
+      foreach (outcomes[i])
+        allowed = {allowed, " {", outcome_text(outcomes[i]), "}"};
+      fail($sformatf("port %0d tag 0x%02h sid %0d page 0x%09h accepted cycle %0d taken cycle %0d after invalidation kind %0d completed in cycle %0d: carries status %0d ppage 0x%010h of the table before cycle %0d, allowed%s",
+                     item.port, item.tag, item.sid, item.page, item.accept, cycle,
+                     model.invalidations[index].kind, model.invalidations[index].done,
+                     item.status, item.ppage, model.invalidations[index].start, allowed));
+    endfunction
+
     function void taken(int port, bit [7:0] tag, longint cycle);
       for (int i = 0; i < pending[port].size(); i++)
         if (pending[port][i].responded && pending[port][i].tag == tag) begin
           if (pending[port][i].hit_path)
             hits_taken++;
+          pending[port][i].taken = cycle;
+          check_taken(pending[port][i], cycle);
           pending[port].delete(i);
           return;
         end
--- a/tb/iommu_tb_test_pkg.sv
+++ b/tb/iommu_tb_test_pkg.sv
@@ -36,6 +36,11 @@
   localparam int SWEEP_CYCLES   = 256;
   localparam int SWEEP_LATEST   = 300;
 
+  // Cycles from a push to its acceptance on a free port, and from the end of a read's
+  // latency to its last beat
+  localparam int LATE_LEAD      = 1;
+  localparam int HELD_TAIL      = 4;
+
   // ===========================================================================
   // Page tables and targets
   // ===========================================================================
@@ -1733,6 +1738,170 @@
       end
     endtask
 
+    // ===========================================================================
+    // Late misses onto a walk that an invalidation overtook
+    // ===========================================================================
+
+    // The read of stream 1's primary group is held for hold cycles while its entry
+    // changes in place and an invalidation of the given kind runs. Port 1, and with pair
+    // port 3 in the same cycle, ask for the page late cycles after the read was granted,
+    // with rsp_ready low. Their responses are released when the invalidation completes,
+    // or 120 cycles after the read's last beat for a design that keeps STATUS[1] set
+    // until they are taken.
+    task overtaken_walk(bit [1:0] kind, int hold, int late, bit pair,
+                        output longint granted, output longint held_beat, output bit [39:0] old_ppage,
+                        output request_item items[$]);
+      target_t made[$];
+      target_t target;
+      bit [47:0] group;
+      int fetches;
+      longint release_cycle;
+
+      made      = make_targets(1, 1, PLACE_PRIMARY);
+      target    = made[0];
+      group     = primary_address(table_a, target.page);
+      fetches   = env.model.memory.fetch_count(group);
+      old_ppage = env.model.memory.entry_now(group, find_entry(env.model.memory.current(group).data,
+                                                               DOMAIN_A, target.page))[111:72];
+      held_beat = -1;
+      items.delete();
+
+      // Slow read of the first miss
+      env.mem_latency_min = hold;
+      env.mem_latency_max = hold;
+      items.push_back(push_item(0, target));
+      while (env.model.memory.fetch_count(group) == fetches)
+        @(posedge pins.clk);
+      granted = env.model.memory.fetch_cycles[group][fetches];
+      env.mem_latency_min = 10;
+      env.mem_latency_max = 30;
+
+      // Entry changed, then invalidated
+      remap_page(table_a, target.page, random_ppage(), 1, 1);
+      side_done = 0;
+      fork
+        begin
+          invalidate(kind, DOMAIN_A, target.page);
+          side_done = 1;
+        end
+      join_none
+
+      // Late misses
+      env.ready_hold_low[1] = 1;
+      env.ready_hold_low[3] = pair;
+      while (pins.cycle < granted + late - LATE_LEAD)
+        watch_held_read(group, target.page, old_ppage, held_beat);
+      items.push_back(push_item(1, target));
+      if (pair)
+        items.push_back(push_item(3, target));
+
+      // Release
+      release_cycle = granted + hold + 120;
+      while (!side_done && pins.cycle < release_cycle)
+        watch_held_read(group, target.page, old_ppage, held_beat);
+      env.ready_hold_low[1] = 0;
+      env.ready_hold_low[3] = 0;
+      while (!side_done)
+        watch_held_read(group, target.page, old_ppage, held_beat);
+      drain();
+      if (env.model.memory.fetch_count(group) > fetches + 2)
+        env.fail($sformatf("group 0x%012h was read %0d times for one held walk and late misses that overlap",
+                           group, env.model.memory.fetch_count(group) - fetches));
+      if (held_beat < 0)
+        env.fail($sformatf("the held read of group 0x%012h granted in cycle %0d was not seen to end", group, granted));
+    endtask
+
+    // Waits a cycle and notes the last beat of a read that carries the old entry
+    task watch_held_read(bit [47:0] group, bit [35:0] page, bit [39:0] old_ppage, inout longint held_beat);
+      int slot;
+      @(posedge pins.clk);
+      for (int w = 0; w < env.walkers && held_beat < 0; w++)
+        if (env.beat_seen[w] && env.beat_address[w] == group) begin
+          slot = find_entry(env.beat_data[w], DOMAIN_A, page);
+          if (slot >= 0 && env.beat_data[w][slot*128 + 72 +: 40] == old_ppage)
+            held_beat = env.beat_cycle[w];
+        end
+    endtask
+
+    // The late miss comes 383 cycles after the grant of a 900-cycle read, once a page or
+    // full sweep has ended. A domain sweep keeps the bank from a miss until about cycle
+    // 550, so its late miss comes at cycle 700.
+    task overtaken_walks();
+      longint granted;
+      longint held_beat;
+      bit [39:0] old_ppage;
+      request_item items[$];
+      for (int kind = INV_PAGE; kind <= INV_ALL; kind++) begin
+        overtaken_walk(kind, 900, kind == INV_DOMAIN ? 700 : 383, 0, granted, held_beat, old_ppage, items);
+        $display("%s: kind %0d, from the grant of the held read: last beat %0d, late miss accepted %0d, presented %0d, taken %0d, STATUS[1] read 0 at %0d, %s entry",
+                 env.test_name, kind, held_beat - granted, items[1].accept - granted, items[1].presented - granted,
+                 items[1].taken - granted, env.model.invalidations[env.model.invalidations.size() - 1].done - granted,
+                 items[1].ppage == old_ppage ? "old" : "new");
+      end
+    endtask
+
+    function string offset_text(int count, longint offset);
+      return count > 0 ? $sformatf("%0d", offset) : "none";
+    endfunction
+
+    // Late misses swept across the held read's last beat. A trial whose number is a
+    // multiple of pair_every sends a pair, which one bank accepts in consecutive cycles.
+    task late_miss_sweep(bit [1:0] kind, int hold, int first, int last, int step, int pair_every);
+      longint granted;
+      longint held_beat;
+      bit [39:0] old_ppage;
+      request_item items[$];
+      longint offset;
+      bit pair;
+      bit [1:0] seen;
+      int old_count;
+      int new_count;
+      int pairs;
+      int split;
+      longint latest_old;
+      longint earliest_new;
+      longint low;
+      longint high;
+      old_count    = 0;
+      new_count    = 0;
+      pairs        = 0;
+      split        = 0;
+      latest_old   = -FOREVER;
+      earliest_new = FOREVER;
+      low          = FOREVER;
+      high         = -FOREVER;
+      for (int planned = first; planned <= last; planned += step) begin
+        pair = pair_every > 0 && ((planned - first) / step) % pair_every == 0;
+        overtaken_walk(kind, hold, hold + HELD_TAIL + planned, pair, granted, held_beat, old_ppage, items);
+        if (pair && (items[2].accept - items[1].accept == 1 || items[1].accept - items[2].accept == 1))
+          pairs++;
+        seen = 0;
+        for (int i = 1; i < items.size(); i++) begin
+          offset = items[i].accept - held_beat;
+          if (offset < low)
+            low = offset;
+          if (offset > high)
+            high = offset;
+          if (items[i].status == STATUS_SUCCESS && items[i].ppage == old_ppage) begin
+            seen[0] = 1;
+            old_count++;
+            if (offset > latest_old)
+              latest_old = offset;
+          end else begin
+            seen[1] = 1;
+            new_count++;
+            if (offset < earliest_new)
+              earliest_new = offset;
+          end
+        end
+        if (seen == 2'b11)
+          split++;
+      end
+      $display("%s: kind %0d, late misses accepted %0d to %0d cycles from the held read's last beat: %0d old entry (latest %s), %0d new entry (earliest %s), %0d pairs in consecutive cycles, %0d split",
+               env.test_name, kind, low, high, old_count, offset_text(old_count, latest_old),
+               new_count, offset_text(new_count, earliest_new), pairs, split);
+    endtask
+
     task test_invalidate();
       target_t domain_a[$];
       target_t domain_b[$];
@@ -1744,7 +1913,7 @@
       context_t table_f;
       context_t table_g;
       bit [31:0] data;
-      env.watchdog_cycles = 50000;
+      env.watchdog_cycles = 90000;
       bring_up();
       env.mem_latency_min = 10;
       env.mem_latency_max = 30;
@@ -1820,6 +1989,13 @@
         write_context(16, table_of(0));
       end
 
+      // Late misses onto a held walk that an invalidation overtook
+      overtaken_walks();
+      late_miss_sweep(INV_PAGE, 200, -24, 24, 1, 0);
+      late_miss_sweep(INV_PAGE, 200, -8, 8, 1, 1);
+      late_miss_sweep(INV_DOMAIN, 700, -24 + seed % 6, 24, 6, 2);
+      late_miss_sweep(INV_ALL, 420, -24 + seed % 6, 24, 6, 2);
+
       // Fills racing lookups and invalidations, in each bank
       env.mem_latency_min = 6;
       env.mem_latency_max = 40;
