# ==============================================================================
# eco3_tb.patch : interrupt on a completed context write, testbench
# ==============================================================================
# Applied after eco1_tb.patch: reference model of IRQ_STATUS[3] and IRQ_ENABLE[3],
# version 0x03, the ctx_irq run, and csr_rdata among the outputs that must be
# known after reset.
--- a/tb/iommu_ref_pkg.sv
+++ b/tb/iommu_ref_pkg.sv
@@ -14,7 +14,7 @@
   localparam int     SETS         = 256;
   localparam int     WAYS         = 8;
   localparam int     FAULT_DEPTH  = 16;
-  localparam int     VERSION      = 'h02;
+  localparam int     VERSION      = 'h03;
   localparam longint FOREVER      = 64'sh3FFF_FFFF_FFFF_FFFF;
 
   localparam bit [1:0] STATUS_SUCCESS     = 2'd0;
@@ -26,6 +26,11 @@
   localparam bit [1:0] INV_DOMAIN = 2'd2;
   localparam bit [1:0] INV_ALL    = 2'd3;
 
+  localparam int IRQ_FAULT        = 0;
+  localparam int IRQ_OVERFLOW     = 1;
+  localparam int IRQ_INVALIDATION = 2;
+  localparam int IRQ_CONTEXT      = 3;
+
   localparam int ARRAY_TAG         = 0;
   localparam int ARRAY_DATA        = 1;
   localparam int ARRAY_CONTEXT     = 2;
@@ -264,6 +269,49 @@
   endclass
 
   // ===========================================================================
+  // Interrupt status and enables
+  // ===========================================================================
+
+  // Bits 0 and 1 of IRQ_STATUS follow the fault log, bits 2 and 3 are set by
+  // completions and cleared by a write of 1 or a control reset.
+  class irq_model;
+
+    bit [3:0] done;
+    bit [3:0] enable;
+
+    function void control_reset();
+      done   = '0;
+      enable = '0;
+    endfunction
+
+    function void complete(int source);
+      done[source] = 1;
+    endfunction
+
+    // completing names the bits whose completion falls in the cycle of the write
+    function void status_write(bit [31:0] data, bit [3:0] strb, bit [3:0] completing = '0);
+      bit [3:0] cleared;
+      cleared = strb[0] ? (data[3:0] & 4'b1100) : 4'b0000;
+      done = (done & ~cleared) | (completing & 4'b1100);
+    endfunction
+
+    function void enable_write(bit [31:0] data, bit [3:0] strb);
+      if (strb[0])
+        enable = data[3:0];
+    endfunction
+
+    function bit [31:0] status(bit fault_present = 0, bit overflow = 0);
+      return {28'b0, done[3:2], overflow, fault_present};
+    endfunction
+
+    // csr_irq one control cycle after the status
+    function bit level(bit fault_present = 0, bit overflow = 0);
+      return |(status(fault_present, overflow) & enable);
+    endfunction
+
+  endclass
+
+  // ===========================================================================
   // Contexts, invalidations and translation outcomes
   // ===========================================================================
 
@@ -275,9 +323,11 @@
     binding_t         bindings [$];
     poison_t          poisons [$];
     longint           last_core_reset;
+    irq_model         irq;
 
     function new();
       memory = new();
+      irq    = new();
       last_core_reset = 0;
       for (int sid = 0; sid < STREAMS; sid++)
         contexts[sid].push_back('{start: 0, done: 0, ctx: '0});
--- a/tb/iommu_tb.sv
+++ b/tb/iommu_tb.sv
@@ -428,8 +428,8 @@
   always @(posedge clk) begin
     if (known_checks) begin
       if ($isunknown({req_ready, rsp_valid, mem_arvalid, mem_rready, csr_awready, csr_wready,
-                      csr_bvalid, csr_arready, csr_rvalid, csr_irq}))
-        env.fail("a control output is unknown after reset");
+                      csr_bvalid, csr_arready, csr_rvalid, csr_irq, csr_rdata}))
+        env.fail("a control output or csr_rdata is unknown after reset");
       for (int p = 0; p < PORTS; p++)
         if (rsp_valid[p] === 1'b1 && $isunknown({rsp_tag[p*8 +: 8], rsp_ppage[p*40 +: 40], rsp_status[p*2 +: 2]}))
           env.fail($sformatf("response port %0d carries unknown bits", p));
--- a/tb/iommu_tb_csr_master.sv
+++ b/tb/iommu_tb_csr_master.sv
@@ -38,6 +38,8 @@
   bit    aw_done;
   bit    w_done;
   bit    ar_done;
+  bit    read_held;
+  logic [33:0] held_read;
 
   initial begin
     awvalid  = 1'b0;
@@ -51,6 +53,8 @@
     rready   = 1'b0;
     write_op = null;
     read_op  = null;
+    read_held = 0;
+    held_read = '0;
   end
 
   // ===========================================================================
@@ -132,10 +136,20 @@
       end
       arvalid <= 1'b0;
       rready  <= 1'b0;
+      read_held = 0;
     end else begin
       if (rvalid === 1'b1 && (read_op == null || !ar_done))
         env.fail("csr_rvalid without a read address");
 
+      // Read data held by rready low
+      if (read_held && rvalid !== 1'b1)
+        env.fail("csr_rvalid fell before the read data was taken");
+      else if (read_held && {rresp, rdata} !== held_read)
+        env.fail($sformatf("csr_rdata changed from 0x%08h to 0x%08h while csr_rvalid was held by csr_rready low",
+                           held_read[31:0], rdata));
+      read_held = rvalid === 1'b1 && !rready;
+      held_read = {rresp, rdata};
+
       if (read_op != null) begin
         if (arvalid && arready === 1'b1) begin
           ar_done = 1;
--- a/tb/iommu_tb_test_pkg.sv
+++ b/tb/iommu_tb_test_pkg.sv
@@ -98,6 +98,12 @@
       if (op.done && !op.lost && op.resp != expect_resp)
         env.fail($sformatf("write of 0x%08h to 0x%03h answered with response %0d, expected %0d",
                            data, addr, op.resp, expect_resp));
+      if (op.done && !op.lost && op.resp == 0) begin
+        if (addr == REG_IRQ_STATUS)
+          env.model.irq.status_write(data, strb);
+        if (addr == REG_IRQ_ENABLE)
+          env.model.irq.enable_write(data, strb);
+      end
     endtask
 
     task csr_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = 2'd0);
@@ -174,6 +180,7 @@
       end
       wait_status_clear(2);
       env.model.context_done(sid, pins.cycle);
+      env.model.irq.complete(IRQ_CONTEXT);
     endtask
 
     // Requests accepted before the command left the master must have been taken
@@ -221,6 +228,8 @@
         check_taken_before(issued, $sformatf("invalidation kind %0d", kind));
       env.model.invalidation_done(index, pins.cycle);
       env.forget_covered(env.model.invalidations[index]);
+      if (env.model.last_core_reset == reset_before)
+        env.model.irq.complete(IRQ_INVALIDATION);
       csr_read(REG_IRQ_STATUS, data);
       if (!data[2] && env.model.last_core_reset == reset_before)
         env.fail("IRQ_STATUS[2] is not set after an invalidation completed");
@@ -445,6 +454,8 @@
       @(posedge pins.clk);
     endtask
 
+    longint ctl_asserted;
+
     task ctl_reset(int control_cycles = CTL_RESET_MIN, bit mid_cycle = 1);
       if (mid_cycle) begin
         @(posedge pins.clk);
@@ -456,6 +467,8 @@
         @(posedge pins.ctl_clk);
         control_cycles--;
       end
+      env.model.irq.control_reset();
+      ctl_asserted = pins.cycle;
       repeat (control_cycles) @(posedge pins.ctl_clk);
       @(negedge pins.ctl_clk);
       pins.ctl_release_edge = 1;
@@ -2033,7 +2046,7 @@
       bit [11:0] rw_address [8] = '{REG_INV_DOMAIN, REG_INV_PAGE_LO, REG_INV_PAGE_HI, REG_CTX_SID,
                                     REG_CTX_DOMAIN, REG_CTX_BASE_LO, REG_CTX_BASE_HI, REG_IRQ_ENABLE};
       bit [31:0] rw_mask [8]    = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_000F, 32'h0000_00FF,
-                                    32'h8000_FFFF, 32'hFFFF_FFFF, 32'h0000_1F0F, 32'h0000_0007};
+                                    32'h8000_FFFF, 32'hFFFF_FFFF, 32'h0000_1F0F, 32'h0000_000F};
       bit [11:0] unlisted [8]   = '{12'h008, 12'h00C, 12'h034, 12'h03C, 12'h054, 12'h068, 12'h100, 12'hFFC};
       int phases [9][3]         = '{'{0, 0, 0}, '{0, 1, 0}, '{1, 0, 0}, '{0, 3, 1}, '{3, 0, 2},
                                     '{2, 2, 0}, '{1, 2, 3}, '{2, 1, 1}, '{0, 0, 4}};
@@ -2665,6 +2678,459 @@
       drain();
     endtask
 
+    // ===========================================================================
+    // Test: ctx_irq
+    // ===========================================================================
+
+    longint irq_edges [$];
+    longint completion_cycles;
+
+    // Core cycles in which csr_irq was seen to change
+    task watch_irq();
+      logic level;
+      level = pins.csr_irq;
+      forever begin
+        @(posedge pins.clk);
+        if (pins.csr_irq !== level) begin
+          level = pins.csr_irq;
+          irq_edges.push_back(pins.cycle);
+        end
+      end
+    endtask
+
+    function void edges_since(int first, ref longint found[$]);
+      found.delete();
+      for (int i = first; i < irq_edges.size(); i++)
+        found.push_back(irq_edges[i]);
+    endfunction
+
+    task wait_done(csr_op op, string what);
+      longint limit;
+      limit = pins.cycle + 4000;
+      while (!op.done && pins.cycle < limit)
+        @(posedge pins.clk);
+      if (!op.done)
+        env.fail($sformatf("%s: control port %s of 0x%03h not answered", what, op.write ? "write" : "read", op.addr));
+    endtask
+
+    function longint handshake_of(csr_op op);
+      return (op.address_cycle > op.data_cycle) ? op.address_cycle : op.data_cycle;
+    endfunction
+
+    task check_irq_status(string what);
+      bit [31:0] data;
+      csr_read(REG_IRQ_STATUS, data);
+      if (data != env.model.irq.status())
+        env.fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h", what, data, env.model.irq.status()));
+    endtask
+
+    task check_irq_line(string what);
+      expect_irq(env.model.irq.level(), what);
+    endtask
+
+    // Staged fields
+    task stage_context(int sid, context_t ctx);
+      csr_write(REG_CTX_SID, sid);
+      csr_write(REG_CTX_DOMAIN, {ctx.valid, 15'b0, ctx.domain});
+      csr_write(REG_CTX_BASE_LO, ctx.base[31:0]);
+      csr_write(REG_CTX_BASE_HI, {19'b0, ctx.log2_groups, 4'b0, ctx.base[35:32]});
+    endtask
+
+    // Command answered, completion not awaited
+    task start_context(int sid, context_t ctx);
+      stage_context(sid, ctx);
+      env.model.context_issue(sid, ctx, pins.cycle);
+      csr_write(REG_CTX_CMD, 32'h1);
+    endtask
+
+    task finish_context(int sid);
+      wait_status_clear(2);
+      env.model.context_done(sid, pins.cycle);
+      env.model.irq.complete(IRQ_CONTEXT);
+    endtask
+
+    task start_invalidation(bit [1:0] kind, output int index);
+      csr_write(REG_INV_DOMAIN, 32'h0);
+      csr_write(REG_INV_PAGE_LO, 32'h0);
+      csr_write(REG_INV_PAGE_HI, 32'h0);
+      index = env.model.invalidation_issue(kind, 0, 0, pins.cycle);
+      csr_write(REG_INV_CMD, kind);
+    endtask
+
+    task finish_invalidation(int index);
+      wait_status_clear(1);
+      env.model.invalidation_done(index, pins.cycle);
+      env.forget_covered(env.model.invalidations[index]);
+      env.model.irq.complete(IRQ_INVALIDATION);
+    endtask
+
+    // Requests of a stream answered with its context
+    task check_stream(int sid, string what);
+      target_t mapped[$];
+      mapped = {mapped, make_targets(sid, 4, PLACE_PRIMARY)};
+      if (mapped.size() == 0) begin
+        env.fail($sformatf("%s: no page could be mapped for stream %0d", what, sid));
+        return;
+      end
+      foreach (mapped[i])
+        push(i % PORTS, mapped[i]);
+      drain();
+    endtask
+
+    // An invalidation sets bit 2 and a context write bit 3; a write of 1 to either
+    // leaves the other, and a write without wstrb[0] or to another register clears
+    // neither. INV_CMD and FAULT_CMD take 0xC as no command.
+    task separate_clears();
+      bit [11:0] others [12] = '{REG_ID, REG_STATUS, REG_INV_DOMAIN, REG_INV_PAGE_LO, REG_INV_PAGE_HI, REG_INV_CMD,
+                                 REG_CTX_SID, REG_CTX_DOMAIN, REG_CTX_BASE_LO, REG_CTX_BASE_HI, REG_FAULT_CMD,
+                                 REG_IRQ_ENABLE};
+      int index;
+      csr_write(REG_IRQ_STATUS, 32'hC);
+      check_irq_status("after bits 2 and 3 were cleared");
+      start_invalidation(INV_ALL, index);
+      finish_invalidation(index);
+      write_context(20, table_a);
+      check_irq_status("after an invalidation and a context write completed");
+      csr_write(REG_IRQ_STATUS, 32'hC, 4'b1110);
+      check_irq_status("after a write of 1 to bits 2 and 3 with wstrb[0] clear");
+      foreach (others[i]) begin
+        csr_write(others[i], 32'hC);
+        check_irq_status($sformatf("after a write of 0x0000000c to 0x%03h", others[i]));
+        csr_write(others[i], 32'h0);
+      end
+      csr_write(REG_IRQ_STATUS, 32'h4);
+      check_irq_status("after a write of 1 to bit 2 alone");
+      start_invalidation(INV_ALL, index);
+      finish_invalidation(index);
+      check_irq_status("after a second invalidation completed");
+      csr_write(REG_IRQ_STATUS, 32'h8);
+      check_irq_status("after a write of 1 to bit 3 alone");
+      csr_write(REG_IRQ_STATUS, 32'h3);
+      check_irq_status("after a write of 1 to bits 0 and 1");
+      csr_write(REG_IRQ_STATUS, 32'h4);
+      check_irq_status("after bit 2 was cleared");
+    endtask
+
+    // csr_irq follows IRQ_STATUS[3] only while IRQ_ENABLE[3] is set
+    task context_interrupt();
+      int first;
+      longint found[$];
+      csr_write(REG_IRQ_ENABLE, 32'h7);
+      csr_expect(REG_IRQ_ENABLE, 32'h7);
+      first = irq_edges.size();
+      write_context(21, table_b);
+      check_irq_status("after a context write with IRQ_ENABLE[3] clear");
+      wait_cycles(16);
+      edges_since(first, found);
+      if (found.size() != 0 || pins.csr_irq !== 1'b0)
+        env.fail($sformatf("csr_irq changed %0d times and is %b after a context write with IRQ_ENABLE = 0x7",
+                           found.size(), pins.csr_irq));
+      csr_write(REG_IRQ_ENABLE, 32'hF);
+      csr_expect(REG_IRQ_ENABLE, 32'hF);
+      check_irq_line("once IRQ_ENABLE[3] was set with IRQ_STATUS[3] set");
+      csr_write(REG_IRQ_ENABLE, 32'h0, 4'b1110);
+      csr_expect(REG_IRQ_ENABLE, 32'hF);
+      csr_write(REG_IRQ_STATUS, 32'h8);
+      check_irq_status("after IRQ_STATUS[3] was cleared");
+      check_irq_line("after IRQ_STATUS[3] was cleared");
+
+      csr_write(REG_IRQ_ENABLE, 32'h8);
+      first = irq_edges.size();
+      write_context(21, table_a);
+      check_irq_status("after a context write with IRQ_ENABLE[3] set");
+      check_irq_line("after a context write with IRQ_ENABLE[3] set");
+      edges_since(first, found);
+      if (found.size() != 1)
+        env.fail($sformatf("csr_irq changed %0d times for one context write with IRQ_ENABLE[3] set, expected one rise",
+                           found.size()));
+      csr_write(REG_IRQ_ENABLE, 32'h0);
+      check_irq_line("after IRQ_ENABLE[3] was cleared");
+      csr_write(REG_IRQ_ENABLE, 32'h8);
+      check_irq_line("after IRQ_ENABLE[3] was set again");
+    endtask
+
+    // A clear followed, with no write between, by a completion: the bit must be set
+    // again and hold. The invalidation keeps the context write from completing
+    // before the clear.
+    task clear_then_completion();
+      bit [31:0] data;
+      int index;
+      int first;
+      longint found[$];
+      check_irq_status("before a clear followed by a completion");
+      start_invalidation(INV_ALL, index);
+      start_context(22, table_b);
+      csr_write(REG_IRQ_STATUS, 32'h8);
+      csr_read(REG_STATUS, data);
+      if (!data[2])
+        env.fail("the context write completed before the clear of IRQ_STATUS[3] was answered, so the clear is not followed by a completion");
+      first = irq_edges.size();
+      finish_context(22);
+      finish_invalidation(index);
+      check_irq_status("after a completion that followed a clear of IRQ_STATUS[3]");
+      check_irq_line("after a completion that followed a clear of IRQ_STATUS[3]");
+      wait_cycles(80);
+      check_irq_status("80 cycles after a completion that followed a clear of IRQ_STATUS[3]");
+      edges_since(first, found);
+      if (found.size() != 1)
+        env.fail($sformatf("csr_irq changed %0d times after a completion that followed a clear of IRQ_STATUS[3], expected one rise",
+                           found.size()));
+      csr_write(REG_IRQ_STATUS, 32'hC);
+      check_irq_status("after bits 2 and 3 were cleared");
+      check_irq_line("after bits 2 and 3 were cleared");
+    endtask
+
+    // The clear is moved a control cycle at a time across the completion of a context
+    // write, csr_irq giving the cycle in which bit 3 rises. The last clear that the bit
+    // survives is the one in the completion's own cycle, as the next one leaves the
+    // interrupt high for exactly one control cycle.
+    task clear_at_completion();
+      csr_op command;
+      csr_op clear;
+      context_t ctx;
+      longint found[$];
+      longint base;
+      longint rise;
+      longint first_rise;
+      longint clear_at;
+      longint last_clear_at;
+      bit [31:0] data;
+      longint same_at;
+      bit kept;
+      bit cleared_once;
+      int first;
+      ctx = table_of(23).valid ? table_of(23) : table_a;
+      stage_context(23, ctx);
+      csr_write(REG_IRQ_ENABLE, 32'h8);
+      same_at = -1;
+      cleared_once = 0;
+      for (int delay = 0; delay < 6; delay++) begin
+        csr_write(REG_IRQ_STATUS, 32'h8);
+        check_irq_line("after IRQ_STATUS[3] was cleared");
+        command = new(1, REG_CTX_CMD, 32'h1);
+        clear   = new(1, REG_IRQ_STATUS, 32'h8);
+        clear.aw_delay = delay;
+        clear.w_delay  = delay;
+        first = irq_edges.size();
+        env.model.context_issue(23, ctx, pins.cycle);
+        env.csr_writes.push_back(command);
+        env.csr_writes.push_back(clear);
+        wait_done(clear, "clear behind a context command");
+        wait_status_clear(2);
+        env.model.context_done(23, pins.cycle);
+        wait_cycles(8);
+        csr_read(REG_IRQ_STATUS, data);
+        edges_since(first, found);
+        base     = handshake_of(command);
+        clear_at = handshake_of(clear) - base;
+        if (command.resp != 0 || clear.resp != 0)
+          env.fail($sformatf("context command or clear %0d control cycles late answered with an error", delay));
+        if (found.size() == 0 || found.size() > 2) begin
+          env.fail($sformatf("clear %0d cycles after CTX_CMD: csr_irq changed %0d times, expected a rise and at most one fall (IRQ_STATUS reads 0x%08h)",
+                             clear_at, found.size(), data));
+          break;
+        end
+        rise = found[0] - base;
+        kept = found.size() == 1;
+        env.model.irq.complete(IRQ_CONTEXT);
+        if (!kept)
+          env.model.irq.status_write(32'h8, 4'hF);
+        if (data[3] != kept)
+          env.fail($sformatf("clear %0d cycles after CTX_CMD: IRQ_STATUS reads 0x%08h with csr_irq %s",
+                             clear_at, data, kept ? "high" : "low"));
+        if (delay == 0) begin
+          first_rise = rise;
+        end else begin
+          if (rise != first_rise)
+            env.fail($sformatf("csr_irq rose %0d cycles after CTX_CMD, %0d in the first trial", rise, first_rise));
+          if (clear_at != last_clear_at + 2)
+            env.fail($sformatf("clear moved from %0d to %0d cycles after CTX_CMD, expected one control cycle",
+                               last_clear_at, clear_at));
+        end
+        if (kept && cleared_once)
+          env.fail($sformatf("clear %0d cycles after CTX_CMD left IRQ_STATUS[3] set, an earlier one cleared it",
+                             clear_at));
+        if (!kept && !cleared_once) begin
+          cleared_once = 1;
+          if (delay == 0)
+            env.fail($sformatf("the first clear, %0d cycles after CTX_CMD, came after the completion", clear_at));
+          else if (found[1] - found[0] != 2)
+            env.fail($sformatf("clear one control cycle after the completion left csr_irq high for %0d cycles, expected 2",
+                               found[1] - found[0]));
+          else
+            same_at = last_clear_at;
+        end
+        last_clear_at = clear_at;
+      end
+      completion_cycles = first_rise;
+      if (same_at < 0)
+        env.fail("no clear of IRQ_STATUS[3] was placed in the cycle of a completion");
+      else
+        $display("ctx_irq: a clear %0d cycles after CTX_CMD meets the completion, csr_irq rises %0d cycles after CTX_CMD",
+                 same_at, first_rise);
+      csr_write(REG_IRQ_STATUS, 32'h8);
+      check_irq_status("after the clears at the completion");
+    endtask
+
+    // A read of IRQ_STATUS taken before a completion and held by csr_rready low returns
+    // the value of the cycle it was taken in
+    task held_read();
+      csr_op command;
+      csr_op reader;
+      longint found[$];
+      bit [31:0] data;
+      int first;
+      csr_write(REG_IRQ_ENABLE, 32'h8);
+      stage_context(24, table_b);
+      check_irq_status("before a held read");
+      command = new(1, REG_CTX_CMD, 32'h1);
+      reader  = new(0, REG_IRQ_STATUS);
+      reader.resp_delay = 40;
+      first = irq_edges.size();
+      env.model.context_issue(24, table_b, pins.cycle);
+      env.csr_reads.push_back(reader);
+      env.csr_writes.push_back(command);
+      wait_done(command, "context command beside a held read");
+      wait_done(reader, "held read of IRQ_STATUS");
+      finish_context(24);
+      edges_since(first, found);
+      if (found.size() != 1) begin
+        env.fail($sformatf("csr_irq changed %0d times around a held read, expected one rise", found.size()));
+        return;
+      end
+      if (reader.address_cycle + 4 > found[0] || reader.response_cycle <= found[0])
+        env.fail($sformatf("held read taken in cycle %0d and answered in %0d does not span csr_irq rising in %0d",
+                           reader.address_cycle, reader.response_cycle, found[0]));
+      if (reader.rdata != 32'h0)
+        env.fail($sformatf("read of IRQ_STATUS taken before a completion and held by csr_rready low returned 0x%08h, expected 0x00000000",
+                           reader.rdata));
+      reader = new(0, REG_IRQ_STATUS);
+      reader.resp_delay = 20;
+      csr_do(reader);
+      if (reader.rdata != env.model.irq.status())
+        env.fail($sformatf("held read of IRQ_STATUS after a completion returned 0x%08h, expected 0x%08h",
+                           reader.rdata, env.model.irq.status()));
+    endtask
+
+    // A control reset held while a context write completes, then one that ends before
+    // the write completes: the command is carried out either way, the reset clears bit 3
+    // and the enables, and only a completion after the reset sets the bit again
+    task control_reset_mid_write();
+      csr_op command;
+      bit [31:0] data;
+      longint released;
+      longint done_at;
+      int index;
+      csr_write(REG_IRQ_ENABLE, 32'h8);
+      write_context(25, table_b);
+      check_irq_line("before a control reset");
+      stage_context(25, table_a);
+      command = new(1, REG_CTX_CMD, 32'h1);
+      env.model.context_issue(25, table_a, pins.cycle);
+      csr_do(command);
+
+      // The completion comes at a fixed distance from the command, measured by the
+      // clears above, and must fall at or after the reset's first control edge
+      ctl_reset(16, 1);
+      released = pins.cycle;
+      done_at  = handshake_of(command) + completion_cycles;
+      $display("ctx_irq: control reset from cycle %0d to %0d, csr_irq due to rise for the context write in %0d",
+               ctl_asserted, released, done_at);
+      if (done_at < ctl_asserted + 4 || done_at > released)
+        env.fail($sformatf("the completion of the context write, due in cycle %0d, is not inside the control reset (%0d to %0d)",
+                           done_at, ctl_asserted, released));
+      wait_status_clear(2);
+      env.model.context_done(25, pins.cycle);
+      check_irq_status("after a control reset held across a context write");
+      csr_expect(REG_IRQ_ENABLE, 32'h0);
+      check_irq_line("after a control reset held across a context write");
+      check_stream(25, "after a control reset held across a context write");
+
+      csr_write(REG_IRQ_ENABLE, 32'h8);
+      write_context(26, table_a);
+      start_invalidation(INV_ALL, index);
+      start_context(26, table_b);
+      ctl_reset(CTL_RESET_MIN, 1);
+      csr_read(REG_STATUS, data);
+      if (!data[2])
+        env.fail("the context write completed during a control reset of minimum length, behind an invalidation");
+      check_irq_status("after a control reset, with a context write still in progress");
+      csr_expect(REG_IRQ_ENABLE, 32'h0);
+      csr_write(REG_IRQ_ENABLE, 32'h8);
+      finish_context(26);
+      finish_invalidation(index);
+      check_irq_status("after a context write and an invalidation that completed after a control reset");
+      check_irq_line("after a context write that completed after a control reset");
+      check_stream(26, "after a context write across a control reset");
+      csr_write(REG_IRQ_STATUS, 32'hC);
+    endtask
+
+    // A core reset drops the context write and the invalidation in flight, sets neither
+    // bit for them, and keeps IRQ_STATUS[2], IRQ_STATUS[3] and the enables. The first
+    // round starts with both bits clear, the second with both set.
+    task core_reset_mid_write();
+      bit [31:0] data;
+      longint found[$];
+      int index;
+      int first;
+      for (int round = 0; round < 2; round++) begin
+        csr_write(REG_IRQ_ENABLE, 32'hC);
+        if (round == 1) begin
+          start_invalidation(INV_ALL, index);
+          finish_invalidation(index);
+          write_context(27, table_a);
+        end
+        check_irq_status($sformatf("before core reset %0d", round));
+        check_irq_line($sformatf("before core reset %0d", round));
+        first = irq_edges.size();
+        start_invalidation(INV_ALL, index);
+        start_context(27, table_b);
+        csr_read(REG_STATUS, data);
+        if (data[2:1] != 2'b11)
+          env.fail($sformatf("STATUS reads 0x%08h before core reset %0d, expected an invalidation and a context write in flight",
+                             data, round));
+        core_reset(CORE_RESET_MIN, 1);
+        wait_core_ready();
+        csr_expect(REG_STATUS, 32'h1, 32'h7);
+        check_irq_status($sformatf("after core reset %0d with a context write in flight", round));
+        csr_expect(REG_IRQ_ENABLE, 32'hC);
+        wait_cycles(300);
+        check_irq_status($sformatf("300 cycles after core reset %0d with a context write in flight", round));
+        edges_since(first, found);
+        if (found.size() != 0)
+          env.fail($sformatf("csr_irq changed %0d times across core reset %0d, expected none", found.size(), round));
+        standard_contexts();
+        csr_write(REG_IRQ_STATUS, 32'hC);
+      end
+    endtask
+
+    task test_ctx_irq();
+      bit [31:0] data;
+      env.watchdog_cycles = 40000;
+      bring_up();
+      env.mem_latency_min = 10;
+      env.mem_latency_max = 10;
+      fork
+        watch_irq();
+      join_none
+
+      // Version
+      csr_read(REG_ID, data);
+      if (data[15:8] != VERSION)
+        env.fail($sformatf("ID[15:8] reads 0x%02h, expected version 0x%02h", data[15:8], VERSION));
+      check_irq_status("after bring-up");
+      csr_expect(REG_IRQ_ENABLE, 32'h0);
+
+      separate_clears();
+      context_interrupt();
+      clear_then_completion();
+      clear_at_completion();
+      held_read();
+      control_reset_mid_write();
+      core_reset_mid_write();
+      csr_write(REG_IRQ_ENABLE, 32'h0);
+    endtask
+
     // =========================================================================
     // Run
     // =========================================================================
@@ -2679,6 +3145,7 @@
         "control":    test_control();
         "errors":     test_errors();
         "resets":     test_resets();
+        "ctx_irq":    test_ctx_irq();
         default:      env.fail($sformatf("unknown test %s", name));
       endcase
       close_fault_log(name);
