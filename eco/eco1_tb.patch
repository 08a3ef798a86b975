# ==============================================================================
# eco1_tb.patch : access type in the fault record, testbench
# ==============================================================================
--- a/tb/iommu_ref_pkg.sv
+++ b/tb/iommu_ref_pkg.sv
@@ -14,6 +14,7 @@
   localparam int     SETS         = 256;
   localparam int     WAYS         = 8;
   localparam int     FAULT_DEPTH  = 16;
+  localparam int     VERSION      = 'h02;
   localparam longint FOREVER      = 64'sh3FFF_FFFF_FFFF_FFFF;
 
   localparam bit [1:0] STATUS_SUCCESS     = 2'd0;
@@ -158,6 +159,19 @@
     return result;
   endfunction
 
+  // FAULT_INFO of a head record, with the request's access type in bit 4
+  function automatic bit [31:0] fault_info(bit [1:0] status, int port, bit write, bit [7:0] tag, bit [7:0] sid);
+    bit [31:0] info;
+    info        = '0;
+    info[1:0]   = status;
+    info[3:2]   = port[1:0];
+    info[4]     = write;
+    info[15:8]  = tag;
+    info[23:16] = sid;
+    info[31]    = 1'b1;
+    return info;
+  endfunction
+
   function automatic string outcome_text(outcome_t value);
     return $sformatf("status %0d ppage 0x%010h domain 0x%04h", value.status, value.ppage, value.domain);
   endfunction
--- a/tb/iommu_tb_env_pkg.sv
+++ b/tb/iommu_tb_env_pkg.sv
@@ -72,6 +72,7 @@
   class fault_record;
     bit [1:0]  status;
     int        port;
+    bit        write;
     bit [7:0]  tag;
     bit [7:0]  sid;
     bit [35:0] page;
@@ -85,8 +86,10 @@
   endclass
 
   class fault_read;
+    bit [31:0] info;
     bit [1:0]  status;
     int        port;
+    bit        write;
     bit [7:0]  tag;
     bit [7:0]  sid;
     bit [15:0] domain;
@@ -152,6 +155,7 @@
     fault_record faults [$];
     fault_read   unmatched [$];
     longint      faults_read;
+    longint      records_read [4][2];
 
     // Memory model settings
     int          mem_latency_min;
@@ -471,12 +475,13 @@
     // Fault log
     // -------------------------------------------------------------------------
 
-    function bit fault_matches(fault_record record, fault_read seen);
+    // other_type matches a record that differs from the one read in its access type alone
+    function bit fault_matches(fault_record record, fault_read seen, bit other_type = 0);
       bit domain_ok;
       if (record.read_back || record.dropped)
         return 0;
-      if (record.status != seen.status || record.port != seen.port || record.tag != seen.tag ||
-          record.sid != seen.sid || record.page != seen.page)
+      if (fault_info(record.status, record.port, record.write ^ other_type, record.tag, record.sid) != seen.info ||
+          record.page != seen.page)
         return 0;
       domain_ok = record.any_domain;
       foreach (record.domains[i])
@@ -490,6 +495,7 @@
       record = faults[index];
       record.read_back = 1;
       faults_read++;
+      records_read[record.status][record.write]++;
       if (record.ordered)
         foreach (faults[i])
           if (faults[i].ordered && !faults[i].read_back && !faults[i].dropped &&
@@ -502,6 +508,7 @@
       record = new();
       record.status     = status;
       record.port       = item.port;
+      record.write      = item.write;
       record.tag        = item.tag;
       record.sid        = item.sid;
       record.page       = item.page;
@@ -539,6 +546,14 @@
             faults[i].dropped = 1;
           end
       if (found < 0)
+        foreach (faults[i])
+          if (fault_matches(faults[i], seen, 1)) begin
+            fail($sformatf("fault record of port %0d tag 0x%02h status %0d reads FAULT_INFO 0x%08h, bit 4 should be %0d",
+                           seen.port, seen.tag, seen.status, seen.info, faults[i].write));
+            found = i;
+            break;
+          end
+      if (found < 0)
         unmatched.push_back(seen);
       else
         consume_fault(found);
--- a/tb/iommu_tb_test_pkg.sv
+++ b/tb/iommu_tb_test_pkg.sv
@@ -504,7 +504,7 @@
       join
       wait_core_ready();
       csr_read(REG_ID, data);
-      if (data[15:8] != 8'h01 || data[7:0] < 3 || data[7:0] > 10)
+      if (data[15:8] != VERSION || data[7:0] < 3 || data[7:0] > 10)
         env.fail($sformatf("ID reads 0x%08h", data));
       if (data[7:0] >= 1 && data[7:0] <= MAX_WALKERS)
         env.walkers = data[7:0];
@@ -516,6 +516,8 @@
     // Fault log access
     // ===========================================================================
 
+    bit [31:0] head_info;
+
     // Reads the head record into the scoreboard; returns 0 when the log is empty
     task read_fault_head(output bit present);
       bit [31:0] info;
@@ -523,14 +525,20 @@
       bit [31:0] page_hi;
       fault_read seen;
       csr_read(REG_FAULT_INFO, info);
+      head_info = info;
       present = info[31];
-      if (!present)
+      if (!present) begin
+        if (info != 0)
+          env.fail($sformatf("FAULT_INFO reads 0x%08h with the fault log empty", info));
         return;
+      end
       csr_read(REG_FAULT_PAGE_LO, page_lo);
       csr_read(REG_FAULT_PAGE_HI, page_hi);
       seen = new();
+      seen.info   = info;
       seen.status = info[1:0];
       seen.port   = info[3:2];
+      seen.write  = info[4];
       seen.tag    = info[15:8];
       seen.sid    = info[23:16];
       seen.domain = page_hi[31:16];
@@ -574,6 +582,42 @@
                            where, env.faults_not_read(), data[15:8]));
     endtask
 
+    // Reads the head record, which must be the one of the given request, and removes it
+    task expect_head(request_item item, string what);
+      bit present;
+      bit [31:0] expected;
+      expected = fault_info(item.status, item.port, item.write, item.tag, item.sid);
+      read_fault_head(present);
+      if (head_info != expected)
+        env.fail($sformatf("%s: FAULT_INFO reads 0x%08h, expected 0x%08h for port %0d tag 0x%02h",
+                           what, head_info, expected, item.port, item.tag));
+      if (present)
+        pop_fault();
+    endtask
+
+    // Every record left in the log is read back, and the rest must be counted as overflow
+    task close_fault_log(string where);
+      bit [31:0] data;
+      int missing;
+      drain_fault_log(FAULT_DEPTH + 4);
+      csr_read(REG_FAULT_STATUS, data);
+      missing = env.faults_not_read();
+      if (data[4:0] != 0)
+        env.fail($sformatf("%s: fault log not empty (%0d records)", where, data[4:0]));
+      if (env.unmatched.size() > 0)
+        env.fail($sformatf("%s: %0d fault records read that match no faulting response (first: port %0d tag 0x%02h FAULT_INFO 0x%08h)",
+                           where, env.unmatched.size(), env.unmatched[0].port, env.unmatched[0].tag,
+                           env.unmatched[0].info));
+      if ((missing > 255 ? 255 : missing) != data[15:8])
+        env.fail($sformatf("%s: %0d faulting responses have no record read, overflow count %0d",
+                           where, missing, data[15:8]));
+      env.fault_log_cleared();
+      $display("%s: fault records read (read/write): translation %0d/%0d, permission %0d/%0d, error %0d/%0d",
+               where, env.records_read[STATUS_TRANSLATION][0], env.records_read[STATUS_TRANSLATION][1],
+               env.records_read[STATUS_PERMISSION][0], env.records_read[STATUS_PERMISSION][1],
+               env.records_read[STATUS_ERROR][0], env.records_read[STATUS_ERROR][1]);
+    endtask
+
     // ===========================================================================
     // Run end
     // ===========================================================================
@@ -1008,7 +1052,7 @@
         lone = {lone, make_targets(0, 1, trial == 1 ? PLACE_ABSENT : PLACE_PRIMARY, 0, 230 + trial)};
         if (trial == 2)
           env.model.memory.set_response(primary_address(table_a, lone[0].page), 1, 2'd2, pins.cycle);
-        push(0, lone[0]);
+        push(0, lone[0], trial == 1);
         for (int n = 0; n < 500; n++)
           push(0, high[n % high.size()]);
         drain();
@@ -1810,12 +1854,172 @@
     endtask
 
     // ===========================================================================
+    // Access type in fault records
+    // ===========================================================================
+
+    // Records of one group of requests, read back in the order given or in any order
+    task expect_records(request_item items[$], string what, bit in_order = 1);
+      bit present;
+      int found;
+      while (items.size() > 0) begin
+        if (in_order) begin
+          expect_head(items.pop_front(), what);
+          continue;
+        end
+        read_fault_head(present);
+        found = -1;
+        foreach (items[i])
+          if (head_info == fault_info(items[i].status, items[i].port, items[i].write, items[i].tag, items[i].sid))
+            found = i;
+        if (found < 0) begin
+          env.fail($sformatf("%s: FAULT_INFO reads 0x%08h, which is none of the %0d records expected",
+                             what, head_info, items.size()));
+          found = 0;
+        end
+        items.delete(found);
+        pop_fault();
+      end
+      csr_expect(REG_FAULT_STATUS, 32'h0, 32'h1F);
+    endtask
+
+    task access_type_records();
+      target_t read_only[$];
+      target_t write_only[$];
+      target_t walked[$];
+      target_t lone;
+      request_item items[$];
+      int primary_before;
+      int secondary_before;
+
+      // Permission faults and invalid contexts on the hit path
+      read_only  = {read_only, make_targets(0, 1, PLACE_PRIMARY, 0, -1, 1, 0)};
+      write_only = {write_only, make_targets(1, 1, PLACE_PRIMARY, 1, -1, 0, 1)};
+      push(0, read_only[0]);
+      push(1, write_only[0], 1);
+      drain();
+      wait_cycles(FILL_MARGIN + 8);
+      items.push_back(push_item(0, read_only[0], 1));
+      items.push_back(push_item(1, write_only[0], 0));
+      for (int b = 0; b < BANKS; b++) begin
+        lone = invalid_target();
+        lone.page[0] = b[0];
+        items.push_back(push_item(2 + b, lone, b[0]));
+      end
+      drain();
+      foreach (items[i])
+        if (!items[i].hit_path || items[i].status != (i < 2 ? STATUS_PERMISSION : STATUS_ERROR))
+          env.fail($sformatf("port %0d page 0x%09h write %0d: status %0d after %0d cycles, expected a hit-path fault",
+                             items[i].port, items[i].page, items[i].write, items[i].status,
+                             items[i].presented - items[i].accept));
+      items.sort(item) with (item.accept * 2 + item.page[0]);
+      expect_records(items, "hit-path faults");
+
+      // Misses of both access types merged onto one walk, each with its own record
+      walked = {walked, make_targets(1, 1, PLACE_ABSENT)};
+      walked = {walked, make_targets(1, 1, PLACE_PRIMARY, -1, -1, 0, 0)};
+      foreach (walked[k]) begin
+        primary_before   = fetches_of(table_of(1), walked[k].page, 0);
+        secondary_before = fetches_of(table_of(1), walked[k].page, 1);
+        items.delete();
+        for (int p = 0; p < PORTS; p++)
+          items.push_back(push_item(p, walked[k], (p + k) % 2));
+        drain();
+        check_walk_fetches(table_of(1), walked[k].page, k == 0 ? PLACE_ABSENT : PLACE_PRIMARY, primary_before,
+                           secondary_before, "misses of both access types");
+        expect_records(items, k == 0 ? "merged translation faults" : "merged permission faults", 0);
+      end
+    endtask
+
+    // Hit-path errors on bank 0 and bank 1, accepted offset cycles after a miss that ends
+    // in a translation fault; writes gives the access types of the three, miss last
+    task hits_beside_walk(target_t absent, int offset, bit [2:0] writes, int walk_cycles, ref request_item trio[$]);
+      target_t lone;
+      trio.delete();
+      for (int b = 0; b < BANKS; b++) begin
+        lone = invalid_target();
+        lone.page[0] = b[0];
+        trio.push_back(push_item(b, lone, writes[b], offset));
+      end
+      trio.push_back(push_item(2, absent, writes[2]));
+      drain();
+      if (trio[0].accept != trio[2].accept + offset || trio[1].accept != trio[0].accept ||
+          trio[2].presented - trio[2].accept != walk_cycles)
+        env.fail($sformatf("hits accepted in cycles %0d and %0d beside a walk accepted in cycle %0d and answered %0d cycles later, planned %0d and %0d",
+                           trio[0].accept, trio[1].accept, trio[2].accept, trio[2].presented - trio[2].accept,
+                           offset, walk_cycles));
+    endtask
+
+    // Bank 0, bank 1 and a walk response write their records in one cycle. A hit-path
+    // record is written four cycles after acceptance, and a walk's some cycles before it
+    // is presented. The hits are moved a cycle at a time until the walk's record goes
+    // from first to last: the hits whose records come first are then decided in the
+    // cycle of the walk's record. That placement is repeated with the log one entry
+    // short of full, where only the record of bank 0 is kept.
+    task same_cycle_records();
+      target_t absent[$];
+      request_item trio[$];
+      request_item items[$];
+      bit [31:0] data;
+      bit walk_first;
+      bit first_order;
+      int walk_cycles;
+      int back;
+      int step;
+      int same_back;
+
+      absent = {absent, make_targets(1, 8, PLACE_ABSENT)};
+      if (absent.size() < 8) begin
+        env.fail($sformatf("only %0d unmapped pages for the records in one cycle", absent.size()));
+        return;
+      end
+      items.push_back(push_item(2, absent[0], 1));
+      drain();
+      walk_cycles = int'(items[0].presented - items[0].accept);
+      expect_records(items, "lone walk");
+
+      same_back = -1;
+      back = 1;
+      step = 0;
+      for (int trial = 0; trial < 6 && same_back < 0; trial++) begin
+        hits_beside_walk(absent[trial + 1], walk_cycles - 4 - back, 3'b101, walk_cycles, trio);
+        csr_read(REG_FAULT_INFO, data);
+        walk_first = data[3:2] == 2'd2;
+        items = walk_first ? '{trio[2], trio[0], trio[1]} : '{trio[0], trio[1], trio[2]};
+        expect_records(items, $sformatf("records of hits decided %0d cycles before a walk response", back));
+        if (step == 0) begin
+          step = walk_first ? 1 : -1;
+          first_order = walk_first;
+        end else if (walk_first != first_order) begin
+          same_back = walk_first ? back + 1 : back;
+        end
+        back += step;
+      end
+      if (same_back < 0) begin
+        env.fail("no placement of two hits puts their records in the cycle of a walk response's record");
+        return;
+      end
+
+      make_faults(FAULT_DEPTH - 1);
+      csr_expect(REG_FAULT_STATUS, FAULT_DEPTH - 1, 32'hFF1F);
+      hits_beside_walk(absent[7], walk_cycles - 4 - same_back, 3'b110, walk_cycles, trio);
+      csr_expect(REG_FAULT_STATUS, 32'h0000_0210, 32'hFF1F);
+      drain_fault_log(FAULT_DEPTH - 1);
+      items = '{trio[0]};
+      expect_records(items, "records in one cycle with the log one entry short of full");
+      csr_expect(REG_FAULT_STATUS, 32'h0000_0200, 32'hFF1F);
+      fault_balance("records in one cycle with the log one entry short of full");
+      csr_write(REG_FAULT_CMD, 32'h2);
+      env.fault_log_cleared();
+      $display("records of bank 0, bank 1 and a walk response meet %0d cycles before it is presented", same_back);
+    endtask
+
+    // ===========================================================================
     // Test: control
     // ===========================================================================
 
     task make_faults(int count, int max_gap = 0);
       for (int i = 0; i < count; i++)
-        push(i % PORTS, invalid_target(), 0, $urandom_range(max_gap));
+        push(i % PORTS, invalid_target(), i % 3 == 1, $urandom_range(max_gap));
       drain();
     endtask
 
@@ -1851,7 +2055,7 @@
       // Values after reset
       csr_expect(REG_STATUS, 32'h1, 32'h7);
       csr_expect(REG_FAULT_STATUS, 32'h0);
-      csr_expect(REG_FAULT_INFO, 32'h0, 32'h8000_0000);
+      csr_expect(REG_FAULT_INFO, 32'h0);
       csr_expect(REG_IRQ_STATUS, 32'h0);
       foreach (rw_address[i])
         csr_expect(rw_address[i], 32'h0);
@@ -1886,6 +2090,14 @@
       fault_balance("after bring-up");
       env.fault_log_cleared();
 
+      // Access type of each kind of record, at a fixed memory latency
+      env.mem_latency_min = 12;
+      env.mem_latency_max = 12;
+      access_type_records();
+      same_cycle_records();
+      env.mem_latency_min = 10;
+      env.mem_latency_max = 20;
+
       // Fault records read in order while new faults arrive, pops at every phase
       csr_write(REG_IRQ_ENABLE, 32'h1);
       expect_irq(0, "with an empty fault log");
@@ -2051,6 +2263,13 @@
       return env.errors_seen.exists({target.sid, target.page}) ? env.errors_seen[{target.sid, target.page}] : 0;
     endfunction
 
+    // Records of one status read since the counts given must include both access types
+    function void both_types_read(bit [1:0] status, longint earlier [2], string what);
+      for (int write = 0; write < 2; write++)
+        if (env.records_read[status][write] == earlier[write])
+          env.fail($sformatf("%s: no record with status %0d and FAULT_INFO[4] = %0d was read", what, status, write));
+    endfunction
+
     task expect_error_response(target_t target, int port, string what);
       longint earlier;
       earlier = errors_on(target);
@@ -2072,10 +2291,12 @@
       int primary_before;
       int secondary_before;
       longint errors_before;
+      longint records_before [2];
       env.watchdog_cycles = 50000;
       bring_up();
       env.mem_latency_min = 12;
       env.mem_latency_max = 12;
+      records_before = env.records_read[STATUS_ERROR];
 
       // Read errors on either group, never held in the TLB
       for (int trial = 0; trial < 6; trial++) begin
@@ -2109,6 +2330,11 @@
         push(trial % PORTS, lone);
         drain();
       end
+      drain_fault_log();
+      fault_balance("after read errors");
+      env.fault_log_cleared();
+      both_types_read(STATUS_ERROR, records_before, "read errors");
+      records_before = env.records_read[STATUS_ERROR];
 
       // Parity errors in tag, data, context and replacement words
       made.delete();
@@ -2138,6 +2364,10 @@
       push(0, made[2]);
       push(1, made[3]);
       drain();
+      drain_fault_log();
+      fault_balance("after parity errors");
+      env.fault_log_cleared();
+      both_types_read(STATUS_ERROR, records_before, "parity errors");
 
       for (int word = 0; word < 64; word++)
         inject("u_replacement_0", "u_state", word, 64'h1);
@@ -2451,6 +2681,7 @@
         "resets":     test_resets();
         default:      env.fail($sformatf("unknown test %s", name));
       endcase
+      close_fault_log(name);
       finish_run();
     endtask
 
