// =============================================================================
// iommu_tb_test_pkg.sv : test sequences of the IOMMU testbench
// =============================================================================

`timescale 1ns/1ps

package iommu_tb_test_pkg;

  import iommu_ref_pkg::*;
  import iommu_tb_env_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_STATUS        = 12'h004;
  localparam bit [11:0] REG_INV_DOMAIN    = 12'h010;
  localparam bit [11:0] REG_INV_PAGE_LO   = 12'h014;
  localparam bit [11:0] REG_INV_PAGE_HI   = 12'h018;
  localparam bit [11:0] REG_INV_CMD       = 12'h01C;
  localparam bit [11:0] REG_CTX_SID       = 12'h020;
  localparam bit [11:0] REG_CTX_DOMAIN    = 12'h024;
  localparam bit [11:0] REG_CTX_BASE_LO   = 12'h028;
  localparam bit [11:0] REG_CTX_BASE_HI   = 12'h02C;
  localparam bit [11:0] REG_CTX_CMD       = 12'h030;
  localparam bit [11:0] REG_FAULT_STATUS  = 12'h040;
  localparam bit [11:0] REG_FAULT_INFO    = 12'h044;
  localparam bit [11:0] REG_FAULT_PAGE_LO = 12'h048;
  localparam bit [11:0] REG_FAULT_PAGE_HI = 12'h04C;
  localparam bit [11:0] REG_FAULT_CMD     = 12'h050;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h060;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h064;
  localparam int CORE_RESET_MIN = 4;
  localparam int CTL_RESET_MIN  = 4;
  localparam int SWEEP_CYCLES   = 256;
  localparam int SWEEP_LATEST   = 300;

  // ===========================================================================
  // Page tables and targets
  // ===========================================================================

  localparam bit [15:0] DOMAIN_A = 16'h0011;
  localparam bit [15:0] DOMAIN_B = 16'h0022;
  localparam bit [15:0] DOMAIN_C = 16'h0033;
  localparam bit [15:0] DOMAIN_D = 16'hBEEF;
  localparam int PLACE_PRIMARY   = 0;
  localparam int PLACE_SECONDARY = 1;
  localparam int PLACE_ABSENT    = 2;
  localparam int PLACE_DECOYS    = 3;
  typedef struct {
    bit [7:0]  sid;
    bit [35:0] page;
  } target_t;
  typedef target_t target_list_t [$];

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Class methods are compiled once, where tasks of a module would be expanded
  // at every call.
  class bench_tests;

    virtual iommu_tb_pins pins;

    function new(virtual iommu_tb_pins pins);
      this.pins = pins;
    endfunction
    // ===========================================================================
    // Control port access
    // ===========================================================================

    // A transfer lost to a control reset is repeated
    task csr_do(csr_op op, int attempts = 3);
      longint limit;
      for (int attempt = 0; attempt < attempts; attempt++) begin
        op.done = 0;
        op.lost = 0;
        if (op.write)
          env.csr_writes.push_back(op);
        else
          env.csr_reads.push_back(op);
        limit = pins.cycle + 4000;
        while (!op.done && pins.cycle < limit)
          @(posedge pins.clk);
        if (!op.done)
          env.fail($sformatf("control port %s of 0x%03h not answered", op.write ? "write" : "read", op.addr));
        if (!op.lost)
          break;
      end
    endtask

    task csr_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF, bit [1:0] expect_resp = 2'd0);
      csr_op op;
      op = new(1, addr, data, strb);
      csr_do(op);
      if (op.done && !op.lost && op.resp != expect_resp)
        env.fail($sformatf("write of 0x%08h to 0x%03h answered with response %0d, expected %0d",
                           data, addr, op.resp, expect_resp));
    endtask

    task csr_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = 2'd0);
      csr_op op;
      op = new(0, addr);
      csr_do(op);
      data = op.rdata;
      if (op.done && !op.lost && op.resp != expect_resp)
        env.fail($sformatf("read of 0x%03h answered with response %0d, expected %0d", addr, op.resp, expect_resp));
    endtask

    task csr_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      csr_read(addr, data);
      if ((data & mask) != (expected & mask))
        env.fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, mask));
    endtask

    // ===========================================================================
    // Contexts and invalidations
    // ===========================================================================

    task wait_status_clear(int bit_index, int limit = 20000);
      bit [31:0] data;
      longint stop;
      stop = pins.cycle + limit;
      do begin
        csr_read(REG_STATUS, data);
      end while (data[bit_index] && pins.cycle < stop);
      if (data[bit_index])
        env.fail($sformatf("STATUS[%0d] did not clear", bit_index));
    endtask

    // A command accepted after rst_n fell and before the sweep ended is dropped;
    // one accepted after the sweep is carried out
    function bit dropped_by_reset(longint handshake);
      return env.sweep_end < env.model.last_core_reset || handshake <= env.sweep_end;
    endfunction

    task expect_not_busy(int bit_index, string what);
      bit [31:0] data;
      while (env.sweep_end < env.model.last_core_reset)
        @(posedge pins.clk);
      csr_read(REG_STATUS, data);
      if (data[bit_index])
        env.fail($sformatf("%s was carried out (STATUS[%0d] set after the sweep)", what, bit_index));
    endtask

    task write_context(int sid, context_t ctx, int aw_delay = 0, int w_delay = 0);
      csr_op op;
      longint issued;
      longint handshake;
      csr_write(REG_CTX_SID, sid);
      csr_write(REG_CTX_DOMAIN, {ctx.valid, 15'b0, ctx.domain});
      csr_write(REG_CTX_BASE_LO, ctx.base[31:0]);
      csr_write(REG_CTX_BASE_HI, {19'b0, ctx.log2_groups, 4'b0, ctx.base[35:32]});
      op = new(1, REG_CTX_CMD, 32'h1);
      op.aw_delay = aw_delay;
      op.w_delay  = w_delay;
      issued = pins.cycle;
      env.model.context_issue(sid, ctx, issued);
      csr_do(op);
      if (op.lost)
        return;
      if (op.resp != 0)
        env.fail($sformatf("CTX_CMD for stream %0d answered with response %0d", sid, op.resp));
      handshake = (op.address_cycle > op.data_cycle) ? op.address_cycle : op.data_cycle;
      if (env.model.last_core_reset > issued && handshake >= env.model.last_core_reset) begin
        if (dropped_by_reset(handshake)) begin
          expect_not_busy(2, "a context command accepted during a core reset");
          return;
        end
        env.model.context_issue(sid, ctx, handshake);
      end
      wait_status_clear(2);
      env.model.context_done(sid, pins.cycle);
    endtask

    // Requests accepted before the command left the master must have been taken
    function void check_taken_before(longint issued, string what);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < env.pending[p].size(); i++)
          if (env.pending[p][i].accept < issued)
            env.fail($sformatf("%s completed while port %0d tag 0x%02h (accepted cycle %0d) was not taken",
                               what, p, env.pending[p][i].tag, env.pending[p][i].accept));
    endfunction

    task invalidate(bit [1:0] kind, bit [15:0] domain = 0, bit [35:0] page = 0,
                              int aw_delay = 0, int w_delay = 0);
      csr_op op;
      int index;
      longint issued;
      longint handshake;
      longint reset_before;
      bit [31:0] data;
      csr_write(REG_INV_DOMAIN, domain);
      csr_write(REG_INV_PAGE_LO, page[31:0]);
      csr_write(REG_INV_PAGE_HI, page[35:32]);
      op = new(1, REG_INV_CMD, kind);
      op.aw_delay = aw_delay;
      op.w_delay  = w_delay;
      issued = pins.cycle;
      reset_before = env.model.last_core_reset;
      index = env.model.invalidation_issue(kind, domain, page, issued);
      csr_do(op);
      if (op.lost || kind == 0)
        return;
      if (op.resp != 0)
        env.fail($sformatf("INV_CMD kind %0d answered with response %0d", kind, op.resp));
      handshake = (op.address_cycle > op.data_cycle) ? op.address_cycle : op.data_cycle;
      if (env.model.last_core_reset > reset_before && handshake >= env.model.last_core_reset) begin
        if (dropped_by_reset(handshake)) begin
          expect_not_busy(1, "an invalidation command accepted during a core reset");
          env.model.invalidation_done(index, pins.cycle);
          return;
        end
        index = env.model.invalidation_issue(kind, domain, page, handshake);
      end
      wait_status_clear(1);
      if (env.model.last_core_reset == reset_before)
        check_taken_before(issued, $sformatf("invalidation kind %0d", kind));
      env.model.invalidation_done(index, pins.cycle);
      env.forget_covered(env.model.invalidations[index]);
      csr_read(REG_IRQ_STATUS, data);
      if (!data[2] && env.model.last_core_reset == reset_before)
        env.fail("IRQ_STATUS[2] is not set after an invalidation completed");
      csr_write(REG_IRQ_STATUS, 32'h4);
    endtask

    // ===========================================================================
    // Page tables
    // ===========================================================================

    context_t table_a;
    context_t table_b;
    context_t table_c;
    context_t table_d;
    context_t table_e;





    function context_t make_context(bit [15:0] domain, bit [35:0] base, bit [4:0] log2_groups);
      context_t ctx;
      ctx.valid       = 1;
      ctx.domain      = domain;
      ctx.base        = base;
      ctx.log2_groups = log2_groups;
      return ctx;
    endfunction

    function bit [127:0] noise();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function int free_slot(bit [47:0] address);
      int order[8];
      for (int i = 0; i < 8; i++)
        order[i] = i;
      order.shuffle();
      for (int i = 0; i < 8; i++)
        if (!env.model.memory.entry_now(address, order[i])[0])
          return order[i];
      return -1;
    endfunction

    function bit [39:0] random_ppage();
      return {$urandom, $urandom} & 40'hFF_FFFF_FFFF;
    endfunction

    // Writes the translation of one page into a table; returns 0 when its group is full
    function bit map_page(context_t ctx, bit [35:0] page, bit [39:0] ppage, bit read, bit write,
                                    int place);
      bit [47:0] primary;
      bit [47:0] secondary;
      bit [47:0] address;
      int slot;
      int decoy;
      primary   = primary_address(ctx, page);
      secondary = secondary_address(ctx, page);
      if (find_entry(env.model.memory.current(primary).data, ctx.domain, page) >= 0 ||
          find_entry(env.model.memory.current(secondary).data, ctx.domain, page) >= 0)
        return 0;
      if (place == PLACE_ABSENT)
        return 1;
      address = (place == PLACE_SECONDARY) ? secondary : primary;
      slot = free_slot(address);
      if (slot < 0)
        return 0;
      env.model.memory.write_entry(address, slot,
                                   make_entry(1, read, write, ctx.domain, page, ppage, noise()), pins.cycle);
      if (place == PLACE_DECOYS) begin
        decoy = free_slot(address);
        if (decoy >= 0)
          env.model.memory.write_entry(address, decoy,
                                       make_entry(decoy > slot, 1, 1, decoy > slot ? ctx.domain : ctx.domain ^ 16'h0100,
                                                  page, random_ppage(), noise()), pins.cycle);
        decoy = free_slot(address);
        if (decoy >= 0)
          env.model.memory.write_entry(address, decoy,
                                       make_entry(1, 1, 1, ctx.domain, page ^ 36'h200, random_ppage(), noise()), pins.cycle);
      end
      return 1;
    endfunction

    // Changes the physical page of a mapped translation in place
    function void remap_page(context_t ctx, bit [35:0] page, bit [39:0] ppage, bit read, bit write);
      bit [47:0] groups[2];
      int slot;
      groups[0] = primary_address(ctx, page);
      groups[1] = secondary_address(ctx, page);
      foreach (groups[g]) begin
        slot = find_entry(env.model.memory.current(groups[g]).data, ctx.domain, page);
        if (slot >= 0) begin
          env.model.memory.write_entry(groups[g], slot,
                                       make_entry(1, read, write, ctx.domain, page, ppage, noise()), pins.cycle);
          return;
        end
      end
      void'(map_page(ctx, page, ppage, read, write, PLACE_PRIMARY));
    endfunction

    function bit [35:0] make_page(int bank, int set, bit [26:0] upper);
      return {upper, set[7:0], bank[0]};
    endfunction

    function bit [26:0] random_upper();
      return 27'($urandom);
    endfunction

    function context_t table_of(int sid);
      return env.model.current_context(sid);
    endfunction

    // A group that holds an entry or has been fetched already belongs to another page
    function bit group_used(bit [47:0] address);
      return env.model.memory.fetch_count(address) > 0 || env.model.memory.current(address).data != '0;
    endfunction

    // Builds n mapped targets for a stream; place < 0 draws the placement. In a table of
    // 4,096 groups or more, each target gets groups that no other page has used, so that
    // the fetch count of a group counts the walks of its own page.
    function target_list_t make_targets(int sid, int count, int place, int bank = -1, int set = -1,
                                                  bit read = 1, bit write = 1);
      target_list_t list;
      context_t ctx;
      target_t target;
      int made;
      int chosen;
      ctx  = table_of(sid);
      made = 0;
      for (int attempt = 0; attempt < count * 20 && made < count; attempt++) begin
        target.sid  = sid;
        target.page = make_page(bank < 0 ? int'($urandom_range(1)) : bank,
                                set < 0 ? int'($urandom_range(255)) : set, random_upper());
        if (ctx.log2_groups >= 12 &&
            (group_used(primary_address(ctx, target.page)) || group_used(secondary_address(ctx, target.page))))
          continue;
        chosen = place;
        if (place < 0)
          chosen = int'($urandom_range(3)) == 0 ? PLACE_SECONDARY : PLACE_PRIMARY;
        if (map_page(ctx, target.page, random_ppage(), read, write, chosen)) begin
          list.push_back(target);
          made++;
        end
      end
      return list;
    endfunction

    // ===========================================================================
    // Traffic helpers
    // ===========================================================================

    task wait_cycles(int count);
      repeat (count) @(posedge pins.clk);
    endtask

    function request_item push_item(int port, target_t target, bit write = 0, int gap = 0);
      request_item item;
      item = new(target.sid, target.page, write, gap);
      env.stimulus[port].push_back(item);
      return item;
    endfunction

    function void push(int port, target_t target, bit write = 0, int gap = 0);
      void'(push_item(port, target, write, gap));
    endfunction

    task drain(int limit = 20000);
      longint stop;
      stop = pins.cycle + limit;
      while ((env.queued() > 0 || env.outstanding() > 0) && pins.cycle < stop)
        @(posedge pins.clk);
      if (env.queued() > 0 || env.outstanding() > 0) begin
        env.fail($sformatf("traffic did not drain: %0d queued, %0d outstanding", env.queued(), env.outstanding()));
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < env.pending[p].size() && i < 4; i++)
            $display("  port %0d tag 0x%02h sid %0d page 0x%09h accepted cycle %0d responded %0d",
                     p, env.pending[p][i].tag, env.pending[p][i].sid, env.pending[p][i].page,
                     env.pending[p][i].accept, env.pending[p][i].responded);
        for (int p = 0; p < PORTS; p++)
          env.stimulus[p].delete();
      end
    endtask

    task warm(target_t list[$]);
      foreach (list[i])
        push(i % PORTS, list[i]);
      drain();
      wait_cycles(FILL_MARGIN + 8);
    endtask

    function void set_ready_all(int percent);
      for (int p = 0; p < PORTS; p++)
        env.ready_percent[p] = percent;
    endfunction

    function int fetches_of(context_t ctx, bit [35:0] page, bit secondary);
      return env.model.memory.fetch_count(secondary ? secondary_address(ctx, page) : primary_address(ctx, page));
    endfunction

    // ===========================================================================
    // Resets
    // ===========================================================================

    task core_reset(int cycles = CORE_RESET_MIN, bit mid_cycle = 1);
      @(posedge pins.clk);
      if (mid_cycle) begin
        #(pins.period_ns * ($urandom_range(80, 10) / 100.0));
        pins.rst_n = 1'b0;
      end else begin
        @(negedge pins.clk);
        pins.core_assert_edge = 1;
        @(posedge pins.clk);
        #0.001;
        cycles--;
      end
      env.core_reset(pins.cycle);
      for (int p = 0; p < PORTS; p++)
        env.stimulus[p].delete();
      repeat (cycles) @(posedge pins.clk);
      @(negedge pins.clk);
      pins.core_release_edge = 1;
      @(posedge pins.clk);
    endtask

    task ctl_reset(int control_cycles = CTL_RESET_MIN, bit mid_cycle = 1);
      if (mid_cycle) begin
        @(posedge pins.clk);
        #(pins.period_ns * ($urandom_range(80, 10) / 100.0));
        pins.ctl_rst_n = 1'b0;
      end else begin
        @(negedge pins.ctl_clk);
        pins.ctl_assert_edge = 1;
        @(posedge pins.ctl_clk);
        control_cycles--;
      end
      repeat (control_cycles) @(posedge pins.ctl_clk);
      @(negedge pins.ctl_clk);
      pins.ctl_release_edge = 1;
      @(posedge pins.ctl_clk);
    endtask

    task wait_core_ready();
      bit [31:0] data;
      longint stop;
      stop = pins.cycle + 2000;
      do begin
        csr_read(REG_STATUS, data);
      end while (!data[0] && pins.cycle < stop);
      if (!data[0])
        env.fail("STATUS[0] never reported the core ready");
    endtask

    // ===========================================================================
    // Bring-up
    // ===========================================================================

    task standard_contexts();
      table_a = make_context(DOMAIN_A, 36'h0_0010_0000, 5'd14);
      table_b = make_context(DOMAIN_B, 36'h0_0200_0000, 5'd8);
      table_c = make_context(DOMAIN_C, 36'h0_0300_0000, 5'd0);
      table_d = make_context(DOMAIN_D, 36'hF_FFFF_FF00, 5'd16);
      table_e = make_context(16'h0044, 36'h1_2345_6000, 5'd20);
      for (int sid = 0; sid < 4; sid++)
        write_context(sid, table_a);
      for (int sid = 4; sid < 8; sid++)
        write_context(sid, table_b);
      write_context(8, table_c);
      write_context(9, table_d);
      write_context(16, table_a);
      write_context(17, table_e);
    endtask

    task bring_up(int core_cycles = 12, int control_cycles = 6, bit with_contexts = 1);
      bit [31:0] data;
      pins.rst_n     = 1'b0;
      pins.ctl_rst_n = 1'b0;
      wait_cycles(2);
      fork
        ctl_reset(control_cycles, 0);
        core_reset(core_cycles, 0);
      join
      wait_core_ready();
      csr_read(REG_ID, data);
      if (data[15:8] != 8'h01 || data[7:0] < 3 || data[7:0] > 10)
        env.fail($sformatf("ID reads 0x%08h", data));
      if (data[7:0] >= 1 && data[7:0] <= MAX_WALKERS)
        env.walkers = data[7:0];
      if (with_contexts)
        standard_contexts();
    endtask

    // ===========================================================================
    // Fault log access
    // ===========================================================================

    // Reads the head record into the scoreboard; returns 0 when the log is empty
    task read_fault_head(output bit present);
      bit [31:0] info;
      bit [31:0] page_lo;
      bit [31:0] page_hi;
      fault_read seen;
      csr_read(REG_FAULT_INFO, info);
      present = info[31];
      if (!present)
        return;
      csr_read(REG_FAULT_PAGE_LO, page_lo);
      csr_read(REG_FAULT_PAGE_HI, page_hi);
      seen = new();
      seen.status = info[1:0];
      seen.port   = info[3:2];
      seen.tag    = info[15:8];
      seen.sid    = info[23:16];
      seen.domain = page_hi[31:16];
      seen.page   = {page_hi[3:0], page_lo};
      seen.cycle  = pins.cycle;
      env.fault_seen(seen);
    endtask

    task pop_fault(int aw_delay = 0, int w_delay = 0, int resp_delay = 0);
      csr_op op;
      op = new(1, REG_FAULT_CMD, 32'h1);
      op.aw_delay   = aw_delay;
      op.w_delay    = w_delay;
      op.resp_delay = resp_delay;
      csr_do(op);
      if (op.resp != 0 && !op.lost)
        env.fail("FAULT_CMD answered with an error");
    endtask

    task drain_fault_log(int limit = 64);
      bit present;
      for (int i = 0; i < limit; i++) begin
        read_fault_head(present);
        if (!present)
          break;
        pop_fault(i % 3, (i + 1) % 3, i % 2);
      end
    endtask

    task fault_balance(string where);
      bit [31:0] data;
      csr_read(REG_FAULT_STATUS, data);
      if (data[4:0] != 0)
        env.fail($sformatf("%s: fault log not empty (%0d records)", where, data[4:0]));
      if (env.unmatched.size() > 0)
        env.fail($sformatf("%s: %0d fault records read that match no faulting response (first: port %0d tag 0x%02h status %0d)",
                           where, env.unmatched.size(), env.unmatched[0].port, env.unmatched[0].tag,
                           env.unmatched[0].status));
      if (env.faults_not_read() != data[15:8])
        env.fail($sformatf("%s: %0d faulting responses have no record read, overflow count %0d",
                           where, env.faults_not_read(), data[15:8]));
    endtask

    // ===========================================================================
    // Run end
    // ===========================================================================

    task finish_run();
      if (env.hits > 0)
        $display("FIGURE hit_latency_cycles %0d", env.max_hit_latency);
      if (env.max_rehash > 0)
        $display("FIGURE rehash_turnaround_cycles %0d", env.max_rehash);
      $display("FIGURE cycles %0d", pins.cycle);
      $display("%s: %0d responses, %0d on the hit path, %0d rehashes, %0d reads from memory",
               env.test_name, env.responses, env.hits, env.rehashes, env.fetches_completed);
      if (env.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s (%0d errors)", env.first_error, env.errors);
        $error("BENCH FAIL %s", env.first_error);
      end
      $finish;
    endtask

    // ===========================================================================
    // Shared pools
    // ===========================================================================

    target_t pool [PORTS][$];
    target_t resident [$];
    target_t maintenance_pool [$];
    bit      maintenance_on;
    bit      maintenance_done;
    bit      side_done;

    // 16 pages a port on sid p, alternating banks, each in a set of its own
    task build_port_pools(int first_set);
      resident.delete();
      for (int p = 0; p < PORTS; p++) begin
        pool[p].delete();
        for (int i = 0; i < 16; i++)
          pool[p] = {pool[p], make_targets(p, 1, -1, i % 2, first_set + p * 16 + i)};
        foreach (pool[p][i])
          resident.push_back(pool[p][i]);
      end
    endtask

    function target_t random_target(target_list_t list);
      return list[$urandom_range(list.size() - 1)];
    endfunction

    function target_t invalid_target();
      target_t target;
      target.sid  = 8'(10 + $urandom_range(5));
      target.page = {random_upper(), 9'($urandom)};
      return target;
    endfunction

    // Random maintenance while traffic runs: table changes with the invalidation that covers them,
    // and stream moves between domains
    task maintenance();
      target_t target;
      context_t ctx;
      int choice;
      maintenance_done = 0;
      while (maintenance_on) begin
        wait_cycles($urandom_range(300, 100));
        if (!maintenance_on)
          break;
        choice = $urandom_range(5);
        target = random_target(maintenance_pool);
        ctx = table_of(target.sid);
        case (choice)
          0, 1: begin
            if (ctx.valid) begin
              remap_page(ctx, target.page, random_ppage(), 1, $urandom_range(1));
              invalidate(INV_PAGE, ctx.domain, target.page);
            end
          end
          2: begin
            for (int i = 0; i < 4; i++) begin
              target = random_target(maintenance_pool);
              ctx = table_of(target.sid);
              if (ctx.valid && ctx.domain == DOMAIN_B)
                remap_page(ctx, target.page, random_ppage(), 1, 1);
            end
            invalidate(INV_DOMAIN, DOMAIN_B);
          end
          3: begin
            for (int i = 0; i < 6; i++) begin
              target = random_target(maintenance_pool);
              ctx = table_of(target.sid);
              if (ctx.valid)
                remap_page(ctx, target.page, random_ppage(), $urandom_range(1), 1);
            end
            invalidate(INV_ALL);
          end
          4: begin
            write_context(16, table_of(16).domain == DOMAIN_A ? table_b : table_a);
            invalidate(INV_DOMAIN, table_of(16).domain == DOMAIN_A ? DOMAIN_B : DOMAIN_A);
          end
          default: begin
            invalidate(INV_PAGE, DOMAIN_D, {random_upper(), 9'($urandom)});
          end
        endcase
      end
      maintenance_done = 1;
    endtask

    task start_maintenance(target_list_t list);
      maintenance_pool = list;
      maintenance_on   = 1;
      maintenance_done = 0;
      fork
        maintenance();
      join_none
    endtask

    task stop_maintenance();
      maintenance_on = 0;
      while (!maintenance_done)
        @(posedge pins.clk);
    endtask

    // Mixed targets: mapped in either group, absent, read-only, and invalid streams
    function target_list_t build_mixed(int count);
      target_list_t list;
      int sids[6] = '{0, 4, 8, 9, 16, 17};
      target_t made[$];
      for (int i = 0; i < count; i++) begin
        int sid;
        int kind;
        sid  = sids[$urandom_range(5)];
        kind = $urandom_range(9);
        made.delete();
        case (kind)
          0:       made = {made, make_targets(sid, 1, PLACE_ABSENT)};
          1:       made = {made, make_targets(sid, 1, PLACE_DECOYS)};
          2:       made = {made, make_targets(sid, 1, -1, -1, -1, 1, 0)};
          3:       made.push_back(invalid_target());
          default: made = {made, make_targets(sid, 1, -1)};
        endcase
        foreach (made[m])
          list.push_back(made[m]);
      end
      return list;
    endfunction

    function void push_random(target_list_t list, int per_port, int max_gap,
                                        input int write_percent = 30);
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < per_port; n++)
          push(p, random_target(list), $urandom_range(99) < write_percent, $urandom_range(max_gap));
    endfunction

    // Traffic drawn from +seed alone. The simulator's $urandom is shared with the
    // memory model and the response checkers and is reseeded in gate-level runs,
    // so a rate measured on it moves with them.
    int          seed;
    int unsigned draw_state;

    function void draw_start();
      draw_state = 32'h9E37_79B9 ^ seed;
      if (draw_state == 0)
        draw_state = 1;
    endfunction

    // xorshift32
    function int draw(int range);
      draw_state ^= draw_state << 13;
      draw_state ^= draw_state >> 17;
      draw_state ^= draw_state << 5;
      return int'(draw_state % range);
    endfunction

    function void push_drawn(target_list_t list, int per_port, int write_percent);
      draw_start();
      for (int n = 0; n < per_port; n++)
        for (int p = 0; p < PORTS; p++)
          push(p, list[draw(list.size())], draw(100) < write_percent);
    endfunction

    // ===========================================================================
    // Test: workload
    // ===========================================================================

    task test_workload();
      target_t misses[$];
      longint earlier;
      int rate;
      env.watchdog_cycles = 40000;
      bring_up();
      env.mem_latency_min = 20;
      env.mem_latency_max = 40;

      // Warm the resident pool
      build_port_pools(0);
      for (int p = 0; p < PORTS; p++)
        foreach (pool[p][i])
          push(p, pool[p][i]);
      drain();
      wait_cycles(FILL_MARGIN + 8);

      // Steady window, each port alternating page bit 0
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < 2400; n++)
          push(p, pool[p][(n + p) % 16], n % 4 == 0);
      wait_cycles(400);
      earlier = env.hits_taken;
      wait_cycles(1000);
      rate = int'(env.hits_taken - earlier);
      $display("FIGURE hit_translations_per_kcycle %0d", rate);
      if (rate < 2000)
        env.fail($sformatf("%0d hit translations in 1,000 cycles with each bank offered a request every cycle", rate));
      drain();

      // Misses, fills and maintenance
      misses = {misses, build_mixed(300)};
      push_random(misses, 120, 2);
      push_random(resident, 60, 1, 10);
      start_maintenance(resident);
      drain();
      stop_maintenance();
      drain();
    endtask

    // ===========================================================================
    // Test: random
    // ===========================================================================

    // Steady window of the random-bank rate, and the requests queued on each port for it
    localparam int RATE_WINDOW   = 4000;
    localparam int RATE_REQUESTS = 2600;

    task test_random();
      target_t mixed[$];
      target_t crowded[$];
      longint earlier;
      int taken;
      int rate;
      env.watchdog_cycles = 70000;
      bring_up();
      env.mem_latency_min = 10;
      env.mem_latency_max = 30;

      // Hit rate with random bank choice
      build_port_pools(64);
      warm(resident);
      push_drawn(resident, RATE_REQUESTS, 20);
      wait_cycles(300);
      earlier = env.hits_taken;
      wait_cycles(RATE_WINDOW);
      taken = int'(env.hits_taken - earlier);
      rate = taken * 1000 / RATE_WINDOW;
      $display("FIGURE random_hit_translations_per_kcycle %0d", rate);
      if (taken < RATE_WINDOW * 1700 / 1000 || taken > RATE_WINDOW * 1800 / 1000)
        env.fail($sformatf("%0d hit translations in %0d cycles with random page bit 0, specified 1,700 to 1,800 per 1,000",
                           taken, RATE_WINDOW));
      drain();

      // Everything random, with back-pressure and maintenance
      mixed = {mixed, build_mixed(250)};
      crowded = {crowded, make_targets(17, 20, PLACE_PRIMARY, 1, 5)};
      crowded = {crowded, make_targets(4, 6, PLACE_PRIMARY, 1, 5)};
      foreach (crowded[i])
        mixed.push_back(crowded[i]);
      foreach (resident[i])
        mixed.push_back(resident[i]);
      env.mem_latency_min = 4;
      env.mem_latency_max = 40;
      env.arready_percent = 60 + $urandom_range(40);
      env.rvalid_percent  = 70 + $urandom_range(30);
      for (int p = 0; p < PORTS; p++)
        env.ready_percent[p] = 60 + $urandom_range(40);
      push_random(mixed, 1000, 3);
      start_maintenance(mixed);
      drain(60000);
      stop_maintenance();
      drain();
      set_ready_all(100);
      env.arready_percent = 100;
      env.rvalid_percent  = 100;
    endtask

    // ===========================================================================
    // Test: contention
    // ===========================================================================

    // One walk response held back by hits to the other bank on port p. Delay runs from
    // the walk's last beat to its presentation on an idle port, and lead from
    // acceptance to that beat.
    task starvation_trial(int p, int phase, target_t miss, target_list_t hits, int delay, int lead);
      request_item item;
      longint ready_from;
      longint last_beat;
      bit granted [longint];
      bit waited [longint];
      invalidate(INV_PAGE, table_of(miss.sid).domain, miss.page);
      env.record_waits = 1;
      env.waits[p].delete();
      env.grants[p].delete();
      if (phase == 1)
        for (int n = 0; n < 10; n++)
          push(p, hits[n % hits.size()]);
      item = push_item(p, miss);
      for (int n = 0; n < 150; n++)
        push(p, hits[n % hits.size()]);
      if (phase == 3)
        fork
          begin
            while (item.accept <= env.model.last_core_reset)
              @(posedge pins.clk);
            while (pins.cycle < item.accept + lead + delay + 4)
              @(posedge pins.clk);
            env.ready_hold_low[p] = 1;
            wait_cycles(3);
            env.ready_hold_low[p] = 0;
          end
        join_none
      drain();
      env.record_waits = 0;
      last_beat  = env.last_beat_of[primary_address(table_of(miss.sid), miss.page)];
      ready_from = last_beat + delay;
      foreach (env.grants[p][i])
        granted[env.grants[p][i]] = 1;
      foreach (env.waits[p][i])
        waited[env.waits[p][i]] = 1;

      // Accepting until 16 cycles of waiting, apart from credit waits after rsp_ready low
      if (phase != 3)
        for (longint c = ready_from; c < ready_from + 15; c++)
          if (!granted.exists(c))
            env.fail($sformatf("port %0d (phase %0d) took no request in cycle %0d, %0d cycles after its walk response could leave",
                               p, phase, c, c - ready_from));

      // Stopped from then until the response is presented
      for (longint c = ready_from + 15; c < item.presented; c++)
        if (!waited.exists(c))
          env.fail($sformatf("port %0d (phase %0d) %s in cycle %0d, %0d cycles after its walk response could leave and before it left in cycle %0d",
                             p, phase, granted.exists(c) ? "accepted a request" : "had no request", c,
                             c - ready_from, item.presented));
      if (item.presented < ready_from + 15)
        env.fail($sformatf("port %0d (phase %0d) walk response left in cycle %0d, before it had waited 16 cycles (could leave in cycle %0d)",
                           p, phase, item.presented, ready_from));

      // It leaves its queue at the edge before it is presented, so the port takes a request again in that cycle
      if (!granted.exists(item.presented))
        env.fail($sformatf("port %0d (phase %0d) took no request in cycle %0d, when its walk response was presented",
                           p, phase, item.presented));
    endtask

    task test_contention();
      target_t bank0 [PORTS][$];
      target_t far[$];
      target_t both[$];
      target_t high[$];
      target_t merged[$];
      target_t lone[$];
      target_t ones [PORTS][$];
      longint accepted_before [PORTS];
      longint hits_before;
      longint compares;
      longint last_beat;
      request_item item;
      int delay;
      int lead;
      int bank;
      int fetches;
      env.watchdog_cycles = 40000;
      bring_up();
      env.mem_latency_min = 24;
      env.mem_latency_max = 24;

      // All four ports on bank 0, with fills and invalidations in flight
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 8; i++)
          bank0[p] = {bank0[p], make_targets(p, 1, PLACE_PRIMARY, 0, p * 8 + i)};
        warm(bank0[p]);
      end
      for (int i = 0; i < 40; i++)
        far = {far, make_targets(4 + i % 4, 1, -1, 0, 100 + i)};
      for (int p = 0; p < PORTS; p++) begin
        accepted_before[p] = env.accepted[p];
        for (int n = 0; n < 300; n++)
          if (n % 25 == 24)
            push(p, random_target(far));
          else
            push(p, bank0[p][n % 8], n % 3 == 0);
      end
      hits_before = env.hits;
      side_done = 0;
      fork
        begin
          invalidate(INV_PAGE, DOMAIN_B, far[0].page);
          invalidate(INV_DOMAIN, DOMAIN_C);
          write_context(12, table_c);
          invalidate(INV_PAGE, DOMAIN_B, far[1].page);
          invalidate(INV_DOMAIN, DOMAIN_B);
          side_done = 1;
        end
      join_none
      drain();
      while (!side_done)
        @(posedge pins.clk);
      drain();
      if (env.hits - hits_before < 1000)
        env.fail($sformatf("only %0d hit-path responses in the one-bank phase", env.hits - hits_before));

      // Merged misses and hits on one port
      for (int i = 0; i < 16; i++)
        both = {both, make_targets(0, 1, PLACE_PRIMARY, i % 2, 200 + i)};
      warm(both);
      for (int trial = 0; trial < 4; trial++) begin
        merged.delete();
        merged = {merged, make_targets(0, 1, trial % 2 ? PLACE_SECONDARY : PLACE_PRIMARY, trial % 2, 150 + trial)};
        fetches = fetches_of(table_a, merged[0].page, 0);
        for (int n = 0; n < 160; n++) begin
          if (n == 0 || n == 3 + trial || n == 9 + 2 * trial)
            push(0, merged[0], n % 2);
          push(0, both[n % 16]);
        end
        drain();
        if (fetches_of(table_a, merged[0].page, 0) - fetches != 1)
          env.fail($sformatf("page 0x%09h merged on one port was fetched %0d times", merged[0].page,
                             fetches_of(table_a, merged[0].page, 0) - fetches));
      end

      // A walk response must leave while its port sends a hit to the other bank every cycle
      foreach (both[i])
        if (both[i].page[0])
          high.push_back(both[i]);
      env.miss_bound = 400;
      for (int trial = 0; trial < 3; trial++) begin
        lone.delete();
        lone = {lone, make_targets(0, 1, trial == 1 ? PLACE_ABSENT : PLACE_PRIMARY, 0, 230 + trial)};
        if (trial == 2)
          env.model.memory.set_response(primary_address(table_a, lone[0].page), 1, 2'd2, pins.cycle);
        push(0, lone[0]);
        for (int n = 0; n < 500; n++)
          push(0, high[n % high.size()]);
        drain();
      end
      env.miss_bound = 0;

      // Round-robin grants: every port on bank 0, then on bank 1, then two on each
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 4; i++)
          ones[p] = {ones[p], make_targets(p, 1, PLACE_PRIMARY, 1, 236 + p * 4 + i)};
        warm(ones[p]);
        warm(bank0[p]);
      end
      compares = env.round_robin_compares;
      env.round_robin_check = 1;
      for (int phase = 0; phase < 4; phase++) begin
        for (int p = 0; p < PORTS; p++)
          for (int n = 0; n < 100; n++)
            case (phase)
              0:       push(p, bank0[p][n % 8]);
              1:       push(p, ones[p][n % 4]);
              2:       push(p, p < 2 ? bank0[p][n % 8] : ones[p][n % 4]);
              default: push(p, (n + p) % 3 == 0 ? bank0[p][n % 8] : ones[p][n % 4]);
            endcase
        drain();
      end
      env.round_robin_check = 0;
      if (env.round_robin_compares - compares < 300)
        env.fail($sformatf("only %0d grants judged for round-robin order", env.round_robin_compares - compares));

      // Eight hit responses not yet taken stop a port, and each one taken lets one more in
      for (int p = 0; p < PORTS; p++) begin
        env.ready_hold_low[p] = 1;
        wait_cycles(2);
        accepted_before[p] = env.accepted[p];
        for (int n = 0; n < 14; n++)
          push(p, ones[p][n % 4]);
        wait_cycles(60);
        if (env.accepted[p] - accepted_before[p] != HIT_CREDITS)
          env.fail($sformatf("port %0d accepted %0d hits while no response was taken, specified %0d",
                             p, env.accepted[p] - accepted_before[p], HIT_CREDITS));
        for (int pulse = 1; pulse <= 2; pulse++) begin
          env.ready_hold_low[p] = 0;
          @(posedge pins.clk);
          env.ready_hold_low[p] = 1;
          wait_cycles(40);
          if (env.accepted[p] - accepted_before[p] != HIT_CREDITS + pulse)
            env.fail($sformatf("port %0d accepted %0d hits after %0d responses were taken, specified %0d",
                               p, env.accepted[p] - accepted_before[p], pulse, HIT_CREDITS + pulse));
        end
        env.ready_hold_low[p] = 0;
        drain();
      end

      // A walk response that has waited 16 cycles behind hits stops its port until it leaves.
      // It would be presented in cycle c0 on an idle port, so it waits in its queue from
      // cycle c0 - 1, and the port takes no request from cycle c0 + 15 until the cycle in
      // which the response is presented. The walk arrives at the head of a stream of hits
      // to the other bank, in the middle of one, from either bank, and while a short
      // rsp_ready low holds the output.
      env.mem_latency_min = 24;
      env.mem_latency_max = 24;
      for (int p = 0; p < PORTS; p++)
        for (int phase = 0; phase < 4; phase++) begin
          bank = phase == 2;
          lone.delete();
          lone = {lone, make_targets(p, 1, PLACE_PRIMARY, bank, 244 + p)};
          item = push_item(p, lone[0]);
          drain();
          last_beat = env.last_beat_of[primary_address(table_a, lone[0].page)];
          delay = int'(item.presented - last_beat);
          lead  = int'(last_beat - item.accept);
          starvation_trial(p, phase, lone[0], bank ? bank0[p] : ones[p], delay, lead);
        end
    endtask

    // ===========================================================================
    // Test: walks
    // ===========================================================================

    // Fetches expected for one walk of a page placed as given
    task check_walk_fetches(context_t ctx, bit [35:0] page, int place, int primary_before,
                                      int secondary_before, string what);
      bit [47:0] primary;
      bit [47:0] secondary;
      int expect_primary;
      int expect_secondary;
      int seen_primary;
      int seen_secondary;
      primary   = primary_address(ctx, page);
      secondary = secondary_address(ctx, page);
      expect_primary   = 1;
      expect_secondary = (place == PLACE_PRIMARY || place == PLACE_DECOYS ||
                          (place == PLACE_SECONDARY && primary == secondary)) ? 0 : 1;
      seen_primary   = env.model.memory.fetch_count(primary) - primary_before;
      seen_secondary = env.model.memory.fetch_count(secondary) - secondary_before;
      if (primary == secondary) begin
        if (seen_primary != expect_primary + expect_secondary)
          env.fail($sformatf("%s: page 0x%09h in a one-group table fetched %0d times, expected %0d",
                             what, page, seen_primary, expect_primary + expect_secondary));
      end else if (seen_primary != expect_primary || seen_secondary != expect_secondary) begin
        env.fail($sformatf("%s: page 0x%09h fetched primary %0d and secondary %0d times, expected %0d and %0d",
                           what, page, seen_primary, seen_secondary, expect_primary, expect_secondary));
      end
    endtask

    // Tree pseudo-LRU never evicts one of the three ways touched last. Each round
    // hits a kept page, fills a new page and then hits the page filled before, so
    // the kept page and the page filled before are always among those three.
    // The set may hold older pages, so the eight warming fills can evict the kept
    // page, and its fetches are counted from its first hit.
    task recent_ways_survive(int bank, int set, int rounds);
      target_t filled[$];
      target_t fresh[$];
      int kept_fetches;
      filled = {filled, make_targets(17, 8, PLACE_PRIMARY, bank, set)};
      fresh = {fresh, make_targets(17, rounds, PLACE_PRIMARY, bank, set)};
      warm(filled);
      foreach (fresh[k]) begin
        push(k % PORTS, filled[0]);
        drain();
        if (k == 0)
          kept_fetches = fetches_of(table_e, filled[0].page, 0);
        wait_cycles(20);
        push((k + 1) % PORTS, fresh[k]);
        drain();
        wait_cycles(FILL_MARGIN);
        if (k > 0) begin
          push((k + 2) % PORTS, fresh[k - 1]);
          drain();
          wait_cycles(20);
          if (fetches_of(table_e, fresh[k - 1].page, 0) != 1)
            env.fail($sformatf("page 0x%09h filled into full set %0d of bank %0d was evicted by the next fill",
                               fresh[k - 1].page, set, bank));
        end
      end
      if (fetches_of(table_e, filled[0].page, 0) != kept_fetches)
        env.fail($sformatf("page 0x%09h, hit before every fill into its set, was evicted (%0d fetches after its first hit)",
                           filled[0].page, fetches_of(table_e, filled[0].page, 0) - kept_fetches));
    endtask

    // One lookup at a time into one set, seen as a hit or as a miss by the memory
    // model's fetch count. A miss is followed by a pause, so that the next lookup
    // of the set finds the fill written and its fill record gone.
    task replacement_access(replacement_model model, target_t target, int port, string what, ref bit ok);
      request_item item;
      int fetched;
      bit missed;
      if (!ok)
        return;
      fetched = fetches_of(table_of(target.sid), target.page, 0);
      item = push_item(port, target);
      while (!item.responded)
        @(posedge pins.clk);
      wait_cycles(2);
      missed = fetches_of(table_of(target.sid), target.page, 0) != fetched;
      if (!model.access(target.page, missed)) begin
        env.fail($sformatf("%s: %s", what, model.last_error));
        ok = 0;
      end
      wait_cycles(missed ? FILL_MARGIN : 4);
    endtask

    // Eight fills into an empty set, then random lookups of twelve pages. Every miss
    // after the eighth fill evicts the way that tree pseudo-LRU names, so the hits
    // and misses seen must fit one arrangement of the ways in the tree.
    task replacement_lookups(replacement_model model, target_list_t pool, int port, int lookups, string what,
                             ref bit ok);
      for (int i = 0; i < lookups; i++)
        replacement_access(model, i < 8 ? pool[i] : random_target(pool), port, what, ok);
    endtask

    // The four sets of one row of the replacement array in each bank, side by side
    task replacement_order(int row, int lookups, int repeats);
      replacement_model models [8];
      target_list_t pools [8];
      string names [8];
      bit ok [8];
      for (int i = 0; i < 8; i++) begin
        models[i] = new();
        ok[i]     = 1;
        names[i]  = $sformatf("set %0d of bank %0d", row * 4 + i % 4, i / 4);
        pools[i]  = make_targets(17, 12, PLACE_PRIMARY, i / 4, row * 4 + i % 4);
      end
      fork
        begin
          for (int i = 0; i < 8; i++)
            fork
              automatic int k = i;
              replacement_lookups(models[k], pools[k], k % PORTS, lookups, names[k], ok[k]);
            join_none
          wait fork;
        end
      join
      for (int i = 0; i < 8; i++) begin
        for (int n = 0; n < repeats && ok[i]; n++)
          repeated_touches(models[i], pools[i], names[i], ok[i]);
        $display("%s: %0d lookups leave %0d arrangements of the ways", names[i], lookups, models[i].states.size());
      end
    endtask

    // Hit, fill, hit on the same page, fill. A fill between the two hits touches the
    // set, so the second hit is no longer a repeat and must be recorded again. Each
    // round picks the page so that dropping that hit (or losing the hit altogether,
    // when the first fill goes to another set) would evict another page. It then
    // looks up the page that must survive and the page that the last fill evicted.
    localparam int FILL_HERE = 0;
    localparam int FILL_ROW  = 1;
    localparam int FILL_FAR  = 2;

    function bit plan_repeat(replacement_model model, bit [35:0] fresh, bit fill_here,
                             output bit [35:0] hit, output bit [35:0] kept, output bit [35:0] evicted);
      replacement_model twin;
      int order[$];
      int lost;
      int recorded;
      for (int i = 0; i < model.pages.size(); i++)
        order.push_back(i);
      order.shuffle();
      foreach (order[k]) begin
        hit = model.pages[order[k]];
        if (!model.resident_in_all(hit))
          continue;
        twin = model.copy();
        if (fill_here) begin
          void'(twin.access(hit, 0));
          void'(twin.access(fresh, 1));
        end
        lost = twin.next_victim();
        void'(twin.access(hit, 0));
        recorded = twin.next_victim();
        if (lost >= 0 && recorded >= 0 && lost != recorded) begin
          kept    = twin.pages[lost];
          evicted = twin.pages[recorded];
          return 1;
        end
      end
      return 0;
    endfunction

    function target_t stream_target(bit [35:0] page);
      target_t target;
      target.sid  = 17;
      target.page = page;
      return target;
    endfunction

    // A new page into the hit's set or into one of the two other sets
    task fill_new(replacement_model sets [3], int numbers [3], int bank, int where, int port, string what,
                  ref bit ok);
      target_t fresh[$];
      fresh = {fresh, make_targets(17, 1, PLACE_PRIMARY, bank, numbers[where])};
      replacement_access(sets[where], fresh[0], port, what, ok);
    endtask

    task repeat_round(replacement_model sets [3], int numbers [3], int bank, int first, int second, int hits,
                      ref int rounds, ref bit ok);
      string names [3] = '{"its set", "a set of its row", "a set of another row"};
      target_t fresh[$];
      bit [35:0] hit;
      bit [35:0] kept;
      bit [35:0] evicted;
      string what;
      int port;
      port = bank;
      if (first == FILL_HERE)
        fresh = {fresh, make_targets(17, 1, PLACE_PRIMARY, bank, numbers[0])};
      else
        fresh.push_back(stream_target('0));
      if (!plan_repeat(sets[0], fresh[0].page, first == FILL_HERE, hit, kept, evicted)) begin
        replacement_access(sets[0], stream_target(sets[0].pages[$urandom_range(sets[0].pages.size() - 1)]),
                           port, $sformatf("set %0d of bank %0d", numbers[0], bank), ok);
        return;
      end
      what = $sformatf("set %0d of bank %0d, hit, fill into %s, %0d hits, fill into %s",
                       numbers[0], bank, names[first], hits, names[second]);

      // Hit, fill, the same hit again, fill
      replacement_access(sets[0], stream_target(hit), port, what, ok);
      if (first == FILL_HERE)
        replacement_access(sets[0], fresh[0], port + 2, what, ok);
      else
        fill_new(sets, numbers, bank, first, port + 2, what, ok);
      for (int n = 0; n < hits; n++)
        replacement_access(sets[0], stream_target(hit), port, what, ok);
      if (second != FILL_HERE)
        fill_new(sets, numbers, bank, second, port + 2, what, ok);
      fill_new(sets, numbers, bank, FILL_HERE, port + 2, what, ok);

      // The page that the hit kept, then the page evicted in its place
      replacement_access(sets[0], stream_target(kept), port, {what, ", page kept by the hit"}, ok);
      replacement_access(sets[0], stream_target(evicted), port, {what, ", page evicted"}, ok);
      if (ok)
        rounds++;
    endtask

    // Each order of the two fills, in the hit's set, in another set of its row of the
    // replacement array and in a set of another row, on both banks at once
    task repeat_after_fill(int row, int far_row, int passes);
      int firsts [8]  = '{FILL_HERE, FILL_HERE, FILL_ROW, FILL_FAR, FILL_HERE, FILL_HERE, FILL_ROW, FILL_FAR};
      int seconds [8] = '{FILL_HERE, FILL_HERE, FILL_HERE, FILL_HERE, FILL_ROW, FILL_FAR, FILL_ROW, FILL_FAR};
      int hits [8]    = '{1, 3, 1, 1, 1, 1, 1, 1};
      fork
        begin
          for (int b = 0; b < BANKS; b++)
            fork
              automatic int bank = b;
              begin
                replacement_model sets [3];
                int numbers [3];
                target_list_t pool;
                int rounds;
                int expected;
                bit ok;
                numbers = '{row * 4, row * 4 + 2, far_row * 4 + 1};
                foreach (sets[i])
                  sets[i] = new();
                ok = 1;
                rounds = 0;
                expected = 0;
                pool = make_targets(17, 12, PLACE_PRIMARY, bank, numbers[0]);
                replacement_lookups(sets[0], pool, bank, 32, $sformatf("set %0d of bank %0d", numbers[0], bank), ok);
                for (int pass = 0; pass < passes; pass++)
                  foreach (firsts[v]) begin
                    expected++;
                    for (int attempt = 0; attempt < 16 && ok && rounds < expected; attempt++)
                      repeat_round(sets, numbers, bank, firsts[v], seconds[v], hits[v], rounds, ok);
                  end
                if (ok && rounds < expected)
                  env.fail($sformatf("set %0d of bank %0d: only %0d of %0d rounds of hit, fill, hit, fill found a page to decide",
                                     numbers[0], bank, rounds, expected));
                $display("set %0d of bank %0d: %0d rounds of hit, fill, hit, fill", numbers[0], bank, rounds);
              end
            join_none
          wait fork;
        end
      join
    endtask

    // A hit repeated in every cycle, then one hit on the page that the next fill
    // would otherwise evict. That hit is the most recent, so a new page must evict
    // another one, and the saved page still hits.
    task repeated_touches(replacement_model model, target_list_t pool, string what, ref bit ok);
      request_item items[$];
      target_t hammer;
      target_t saved;
      target_t fresh;
      int saved_index;
      int fetched;
      bit found;
      found = 0;
      pool.shuffle();
      foreach (pool[i])
        if (!found && model.resident_in_all(pool[i].page)) begin
          saved_index = model.victim_after(pool[i].page);
          if (saved_index >= 0) begin
            hammer = pool[i];
            found = 1;
          end
        end
      if (!found) begin
        replacement_access(model, random_target(pool), 0, what, ok);
        return;
      end
      found = 0;
      foreach (pool[i]) begin
        if (pool[i].page == model.pages[saved_index])
          saved = pool[i];
        if (!found && model.absent_in_all(pool[i].page)) begin
          fresh = pool[i];
          found = 1;
        end
      end
      fetched = fetches_of(table_of(saved.sid), saved.page, 0) + fetches_of(table_of(hammer.sid), hammer.page, 0);

      // Two ports keep the bank busy with one page, and port 0 ends with the saved page
      for (int n = 0; n < 40; n++)
        items.push_back(push_item(0, hammer));
      for (int n = 0; n < 36; n++)
        items.push_back(push_item(1, hammer));
      items.push_back(push_item(0, saved));
      drain();
      if (fetches_of(table_of(saved.sid), saved.page, 0) + fetches_of(table_of(hammer.sid), hammer.page, 0) != fetched) begin
        env.fail($sformatf("%s: resident pages 0x%09h and 0x%09h were fetched again", what, hammer.page, saved.page));
        ok = 0;
        return;
      end
      items.sort(item) with (item.accept);
      foreach (items[i])
        void'(model.access(items[i].page, 0));
      wait_cycles(4);

      // A new page, a hit elsewhere, and then the saved page
      if (found)
        replacement_access(model, fresh, 2, {what, ", fill after repeated hits"}, ok);
      replacement_access(model, hammer, 1, what, ok);
      replacement_access(model, saved, 3, {what, ", page hit after repeated hits on another"}, ok);
    endtask

    task test_walks();
      int sids[5] = '{0, 8, 9, 17, 18};
      int places[4] = '{PLACE_PRIMARY, PLACE_SECONDARY, PLACE_ABSENT, PLACE_DECOYS};
      target_t made[$];
      target_t list[$];
      target_t busy[$];
      target_t filled[$];
      target_t pair[$];
      target_t background[$];
      context_t ctx;
      longint earlier;
      longint rehashes_before;
      longint trips_before;
      longint trip_cycles;
      longint walks;
      longint trip;
      int primary_before;
      int secondary_before;
      int rate;
      env.watchdog_cycles = 60000;
      bring_up();
      env.mem_latency_min = 16;
      env.mem_latency_max = 16;

      // Replacement order in four sets of each bank, while the TLB holds nothing else
      replacement_order(50, 64, 2);
      repeat_after_fill(41, 43, 2);

      // A table of 2^31 groups uses every bit of the group index
      write_context(18, make_context(16'h0099, 36'h0_4000_0000, 5'd31));

      // Primary, secondary, absent and decoy placements, one walk at a time
      foreach (sids[s])
        foreach (places[k])
          for (int access = 0; access < 3; access++) begin
            made.delete();
            ctx = table_of(sids[s]);
            made = {made, make_targets(sids[s], 1, places[k], -1, -1, access != 1, access != 2)};
            if (made.size() == 0)
              continue;
            primary_before   = fetches_of(ctx, made[0].page, 0);
            secondary_before = fetches_of(ctx, made[0].page, 1);
            push(s % PORTS, made[0], access == 2);
            drain();
            check_walk_fetches(ctx, made[0].page, places[k], primary_before, secondary_before,
                               $sformatf("stream %0d placement %0d", sids[s], places[k]));
            wait_cycles(FILL_MARGIN);
            primary_before   = fetches_of(ctx, made[0].page, 0);
            secondary_before = fetches_of(ctx, made[0].page, 1);
            push((s + 1) % PORTS, made[0], access != 2);
            drain();
            if (places[k] == PLACE_ABSENT)
              check_walk_fetches(ctx, made[0].page, places[k], primary_before, secondary_before,
                                 "fault repeated");
            else if (fetches_of(ctx, made[0].page, 0) != primary_before)
              env.fail($sformatf("page 0x%09h walked again although its translation was filled", made[0].page));
          end

      // Interleaved beats of several walkers, rehashes beside new primary requests
      env.mem_latency_min = 10;
      env.mem_latency_max = 30;
      rehashes_before = env.rehashes;
      list = {list, make_targets(17, 60, PLACE_SECONDARY)};
      list = {list, make_targets(17, 60, PLACE_PRIMARY)};
      list.shuffle();
      foreach (list[i])
        push(i % PORTS, list[i], 0, $urandom_range(1));
      drain();
      if (env.rehashes - rehashes_before < 20)
        env.fail($sformatf("only %0d rehashes seen with 60 secondary placements", env.rehashes - rehashes_before));

      // Bursts of one page with every walker busy, before, during and after its fill
      env.mem_latency_min = 60;
      env.mem_latency_max = 60;
      for (int trial = 0; trial < 6; trial++) begin
        busy.delete();
        made.delete();
        busy = {busy, make_targets(17, env.walkers, PLACE_PRIMARY)};
        made = {made, make_targets(17, 1, trial % 2 ? PLACE_SECONDARY : PLACE_PRIMARY)};
        primary_before   = fetches_of(table_e, made[0].page, 0);
        secondary_before = fetches_of(table_e, made[0].page, 1);
        foreach (busy[i])
          push(i % PORTS, busy[i]);
        for (int p = 0; p < PORTS; p++)
          for (int n = 0; n < 30; n++)
            push(p, made[0], n % 2, n == 0 ? trial + p : $urandom_range(2));
        drain();
        check_walk_fetches(table_e, made[0].page, trial % 2 ? PLACE_SECONDARY : PLACE_PRIMARY,
                           primary_before, secondary_before, "same-page burst");
      end

      // Bursts on four pages of one set at once, so that the fills of all four walkers
      // and their fill records overlap while misses to each page keep arriving. Sixteen
      // fills into the set then evict all four, and each must be walked again: a fill
      // record that outlived its fill would answer the next miss instead.
      env.mem_latency_min = 30;
      env.mem_latency_max = 30;
      env.rotate_beats = 1;
      for (int trial = 0; trial < 4; trial++) begin
        made.delete();
        busy.delete();
        made = {made, make_targets(17, 4, PLACE_PRIMARY, trial % 2, 150 + trial)};
        busy = {busy, make_targets(17, 16, PLACE_PRIMARY, trial % 2, 150 + trial)};
        for (int p = 0; p < PORTS; p++)
          for (int n = 0; n < 48; n++)
            push(p, made[(n + p) % 4], n % 2, $urandom_range(1));
        drain();
        foreach (made[i])
          if (fetches_of(table_e, made[i].page, 0) != 1 || fetches_of(table_e, made[i].page, 1) != 0)
            env.fail($sformatf("page 0x%09h in a burst of four pages was fetched %0d times", made[i].page,
                               fetches_of(table_e, made[i].page, 0) + fetches_of(table_e, made[i].page, 1)));
        wait_cycles(FILL_MARGIN);
        foreach (busy[i]) begin
          push(i % PORTS, busy[i]);
          drain();
          wait_cycles(20);
        end
        foreach (made[i]) begin
          push(i % PORTS, made[i]);
          drain();
          if (fetches_of(table_e, made[i].page, 0) != 2)
            env.fail($sformatf("page 0x%09h, evicted by sixteen fills into its set, was fetched %0d times in all, expected 2",
                               made[i].page, fetches_of(table_e, made[i].page, 0)));
        end
      end
      env.rotate_beats = 0;

      // Two fills into one full set: the second must not evict the first
      env.mem_latency_min = 20;
      env.mem_latency_max = 20;
      env.interleave = 0;
      for (int trial = 0; trial < 6; trial++) begin
        int bank;
        int set;
        bank = trial % 2;
        set  = 120 + trial;
        filled.delete();
        pair.delete();
        background.delete();
        filled = {filled, make_targets(17, 8, PLACE_PRIMARY, bank, set)};
        pair = {pair, make_targets(17, 2, PLACE_PRIMARY, bank, set)};
        background = {background, make_targets(0, 8, PLACE_PRIMARY, bank, 60 + trial * 8)};
        warm(filled);
        warm(background);
        for (int n = 0; n < 120; n++) begin
          push(2, background[n % 8]);
          push(3, background[(n + 4) % 8]);
        end
        push(0, pair[0], 0, 20);
        push(1, pair[1], 0, 20 + trial);
        drain();
        wait_cycles(FILL_MARGIN);
        push(0, pair[0]);
        push(0, pair[1]);
        drain();
        foreach (pair[i])
          if (fetches_of(table_e, pair[i].page, 0) != 1)
            env.fail($sformatf("fill %0d of two into full set %0d of bank %0d was evicted by the other (%0d fetches)",
                               i, set, bank, fetches_of(table_e, pair[i].page, 0)));
      end
      env.interleave = 1;

      // Recently used ways survive fills into their full set
      for (int trial = 0; trial < 2; trial++)
        recent_ways_survive(trial, 130 + trial, 8);

      // Fewer than two free pending entries stop every port: misses held by a slow
      // memory fill 30 to 32 entries
      env.mem_latency_min = 300;
      env.mem_latency_max = 300;
      list.delete();
      list = {list, make_targets(17, 40, PLACE_PRIMARY)};
      foreach (list[i])
        push(i % PORTS, list[i]);
      wait_cycles(200);
      if (env.outstanding() < 30 || env.outstanding() > 32)
        env.fail($sformatf("%0d misses outstanding with every walk waiting on memory, specified 30 to 32",
                           env.outstanding()));
      drain();

      // Walks per walker per round trip with every walker kept busy. The round
      // trip runs from a request's first cycle on mem_arvalid to its last beat.
      // The specification bounds each walk by one round trip plus 4 cycles but
      // leaves open how soon a freed walker starts its next walk, so the figure
      // is printed and not held to a floor.
      env.mem_latency_min = 40;
      env.mem_latency_max = 40;
      list.delete();
      list = {list, make_targets(17, 1000, PLACE_PRIMARY)};
      foreach (list[i])
        push(i % PORTS, list[i]);
      wait_cycles(400);
      earlier      = env.fetches_completed;
      trips_before = env.round_trips;
      trip_cycles  = env.round_trip_cycles;
      wait_cycles(1000);
      walks = env.fetches_completed - earlier;
      trip  = (env.round_trip_cycles - trip_cycles) / (env.round_trips - trips_before);
      rate  = int'(walks * trip * 1000 / (env.walkers * 1000));
      $display("walks per walker per round trip of %0d cycles: %0d.%03d (%0d.%03d per round trip plus 4 cycles)",
               trip, rate / 1000, rate % 1000, int'(walks * (trip + 4) / env.walkers) / 1000,
               int'(walks * (trip + 4) / env.walkers) % 1000);
      $display("FIGURE walks_per_walker_per_round_trip_milli %0d", rate);
      drain();
    endtask

    // ===========================================================================
    // Test: invalidate
    // ===========================================================================

    // Fills racing lookups and invalidations in one bank. Every port asks for a window
    // of pages that slides along a list, so that walks and fills of several pages are
    // in flight together, each with misses and hits racing it, while invalidations
    // start at random. Each page has a set of its own, so a page is walked again only
    // after an invalidation that started during or after its previous walk.
    task fill_races(int bank, int count);
      target_t pages[$];
      target_t target;
      bit [47:0] group;
      longint fetches[$];
      bit legal;
      int index;
      pages = {pages, make_targets(17, 1, PLACE_PRIMARY, bank, 7)};
      for (int i = 1; i < count; i++)
        pages = {pages, make_targets(17, 1, PLACE_PRIMARY, bank, (7 + i * 37) % 256)};
      for (int p = 0; p < PORTS; p++)
        for (int n = 0; n < 4 * pages.size(); n++) begin
          index = (n + 3 * p) / 4 + $urandom_range(3);
          push(p, pages[index < pages.size() ? index : pages.size() - 1], $urandom_range(3) == 0,
               $urandom_range(2));
        end

      side_done = 0;
      fork
        begin
          while (env.queued() > 0) begin
            wait_cycles($urandom_range(80, 10));
            target = random_target(pages);
            case ($urandom_range(4))
              0:       invalidate(INV_PAGE, table_e.domain, target.page);
              1:       invalidate(INV_PAGE, DOMAIN_D, target.page);
              2:       invalidate(INV_DOMAIN, DOMAIN_B);
              3:       invalidate(INV_DOMAIN, table_e.domain);
              default: invalidate(INV_ALL);
            endcase
          end
          side_done = 1;
        end
      join_none
      drain();
      while (!side_done)
        @(posedge pins.clk);

      foreach (pages[i]) begin
        group = primary_address(table_e, pages[i].page);
        fetches = env.model.memory.fetch_cycles[group];
        for (int f = 1; f < fetches.size(); f++) begin
          legal = 0;
          foreach (env.model.invalidations[v])
            if (env.model.invalidations[v].start <= fetches[f] && env.model.invalidations[v].done + 8 >= fetches[f - 1])
              legal = 1;
          if (!legal)
            env.fail($sformatf("page 0x%09h of bank %0d was walked in cycles %0d and %0d with no invalidation between",
                               pages[i].page, bank, fetches[f - 1], fetches[f]));
        end
      end
    endtask

    task test_invalidate();
      target_t domain_a[$];
      target_t domain_b[$];
      target_t mixed[$];
      target_t busy[$];
      target_t made[$];
      target_t queued;
      target_t held;
      context_t table_f;
      context_t table_g;
      bit [31:0] data;
      env.watchdog_cycles = 50000;
      bring_up();
      env.mem_latency_min = 10;
      env.mem_latency_max = 30;

      for (int p = 0; p < 4; p++)
        domain_a = {domain_a, make_targets(p, 8, -1, -1, 16 + p * 8)};
      for (int p = 4; p < 8; p++)
        domain_b = {domain_b, make_targets(p, 8, -1, -1, 80 + p * 8)};
      warm(domain_a);
      warm(domain_b);
      foreach (domain_a[i])
        mixed.push_back(domain_a[i]);
      foreach (domain_b[i])
        mixed.push_back(domain_b[i]);

      // Page, domain and full invalidations, a no-op command and stream moves, all during traffic
      push_random(mixed, 500, 2);
      remap_page(table_a, domain_a[3].page, random_ppage(), 1, 1);
      invalidate(INV_PAGE, DOMAIN_A, domain_a[3].page);
      for (int i = 0; i < 5; i++)
        remap_page(table_b, domain_b[i * 3].page, random_ppage(), 1, i % 2);
      invalidate(INV_DOMAIN, DOMAIN_B);
      for (int i = 0; i < 8; i++)
        remap_page(i % 2 ? table_b : table_a, i % 2 ? domain_b[i].page : domain_a[i].page, random_ppage(), 1, 1);
      invalidate(INV_ALL);
      csr_write(REG_INV_CMD, 32'h0);
      csr_expect(REG_STATUS, 32'h1, 32'h2);
      csr_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
      write_context(3, table_b);
      invalidate(INV_DOMAIN, DOMAIN_A);
      write_context(3, table_a);
      drain();

      // A walk in flight while its entry changes and its page is invalidated
      env.mem_latency_min = 200;
      env.mem_latency_max = 200;
      for (int trial = 0; trial < 3; trial++) begin
        made.delete();
        made = {made, make_targets(1, 1, PLACE_PRIMARY)};
        push(0, made[0]);
        wait_cycles(12 + trial * 40);
        remap_page(table_a, made[0].page, random_ppage(), 1, 1);
        invalidate(INV_PAGE, DOMAIN_A, made[0].page);
        drain();
        push(1, made[0]);
        drain();
      end

      // A miss queued behind busy walkers while its stream moves, its table changes and its
      // domain is invalidated
      table_f = make_context(16'h0055, 36'h0_0600_0000, 5'd12);
      table_g = make_context(16'h0066, 36'h0_0700_0000, 5'd10);
      for (int trial = 0; trial < 3; trial++) begin
        context_t moved;
        moved = trial % 2 ? table_g : table_f;
        busy.delete();
        made.delete();
        busy = {busy, make_targets(17, env.walkers, PLACE_PRIMARY)};
        made = {made, make_targets(16, 1, PLACE_PRIMARY)};
        queued = made[0];
        void'(map_page(moved, queued.page, random_ppage(), 1, 1, PLACE_PRIMARY));
        foreach (busy[i])
          push(1 + i % 3, busy[i]);
        push(0, queued, 0, 4);
        wait_cycles(20 + trial * 30);
        remap_page(table_of(16), queued.page, random_ppage(), 1, 1);
        write_context(16, moved);
        invalidate(INV_DOMAIN, table_of(0).domain);
        push(0, queued);
        queued.sid = 0;
        push(1, queued);
        drain();
        write_context(16, table_of(0));
      end

      // Fills racing lookups and invalidations, in each bank
      env.mem_latency_min = 6;
      env.mem_latency_max = 40;
      fill_races(0, 48);
      fill_races(1, 48);

      // A hit held at its port by rsp_ready keeps the invalidation from completing
      env.mem_latency_min = 10;
      env.mem_latency_max = 30;
      held = domain_b[1];
      env.ready_hold_low[2] = 1;
      push(2, held);
      wait_cycles(30);
      side_done = 0;
      fork
        begin
          invalidate(INV_PAGE, DOMAIN_B, domain_b[2].page);
          side_done = 1;
        end
      join_none
      wait_cycles(250);
      csr_expect(REG_STATUS, 32'h2, 32'h2);
      csr_write(REG_INV_CMD, 32'h3, 4'hF, 2'd2);
      wait_cycles(60);
      env.ready_hold_low[2] = 0;
      while (!side_done)
        @(posedge pins.clk);
      wait_cycles(400);
      csr_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
      csr_expect(REG_STATUS, 32'h0, 32'h2);

      // Invalidation and context write side by side, with traffic
      push_random(mixed, 150, 2);
      side_done = 0;
      fork
        begin
          invalidate(INV_DOMAIN, DOMAIN_B);
          side_done = 1;
        end
      join_none
      write_context(5, table_b);
      while (!side_done)
        @(posedge pins.clk);
      drain();
    endtask

    // ===========================================================================
    // Test: control
    // ===========================================================================

    task make_faults(int count, int max_gap = 0);
      for (int i = 0; i < count; i++)
        push(i % PORTS, invalid_target(), 0, $urandom_range(max_gap));
      drain();
    endtask

    task expect_irq(bit level, string what);
      wait_cycles(8);
      if (pins.csr_irq !== level)
        env.fail($sformatf("csr_irq is %b %s", pins.csr_irq, what));
    endtask

    task test_control();
      bit [11:0] rw_address [8] = '{REG_INV_DOMAIN, REG_INV_PAGE_LO, REG_INV_PAGE_HI, REG_CTX_SID,
                                    REG_CTX_DOMAIN, REG_CTX_BASE_LO, REG_CTX_BASE_HI, REG_IRQ_ENABLE};
      bit [31:0] rw_mask [8]    = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_000F, 32'h0000_00FF,
                                    32'h8000_FFFF, 32'hFFFF_FFFF, 32'h0000_1F0F, 32'h0000_0007};
      bit [11:0] unlisted [8]   = '{12'h008, 12'h00C, 12'h034, 12'h03C, 12'h054, 12'h068, 12'h100, 12'hFFC};
      int phases [9][3]         = '{'{0, 0, 0}, '{0, 1, 0}, '{1, 0, 0}, '{0, 3, 1}, '{3, 0, 2},
                                    '{2, 2, 0}, '{1, 2, 3}, '{2, 1, 1}, '{0, 0, 4}};
      target_t mapped[$];
      target_t absent[$];
      target_t mixed[$];
      csr_op op;
      bit [31:0] data;
      bit [31:0] id;
      bit present;
      int count;
      int limit;
      int index;
      env.watchdog_cycles = 50000;
      bring_up(12, 6, 0);
      env.mem_latency_min = 10;
      env.mem_latency_max = 20;

      // Values after reset
      csr_expect(REG_STATUS, 32'h1, 32'h7);
      csr_expect(REG_FAULT_STATUS, 32'h0);
      csr_expect(REG_FAULT_INFO, 32'h0, 32'h8000_0000);
      csr_expect(REG_IRQ_STATUS, 32'h0);
      foreach (rw_address[i])
        csr_expect(rw_address[i], 32'h0);

      // Read-write registers, byte strobes and reserved bits
      foreach (rw_address[i]) begin
        csr_write(rw_address[i], 32'hFFFF_FFFF);
        csr_expect(rw_address[i], rw_mask[i]);
        csr_write(rw_address[i], 32'h0, 4'b1101);
        csr_expect(rw_address[i], rw_mask[i] & 32'h0000_FF00);
        csr_write(rw_address[i], 32'hA5C3_965A, 4'b0010);
        csr_expect(rw_address[i], rw_mask[i] & 32'h0000_9600);
        csr_write(rw_address[i], 32'h0);
      end

      // Addresses not in the map
      foreach (unlisted[i]) begin
        csr_read(unlisted[i], data, 2'd2);
        csr_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, 2'd2);
      end
      csr_read(REG_ID, id);
      op = new(1, REG_ID, 32'h0);
      csr_do(op);
      csr_expect(REG_ID, id);
      foreach (rw_address[i])
        csr_expect(rw_address[i], 32'h0);

      standard_contexts();
      mapped = {mapped, make_targets(0, 24, -1)};
      absent = {absent, make_targets(1, 12, PLACE_ABSENT)};
      warm(mapped);
      fault_balance("after bring-up");
      env.fault_log_cleared();

      // Fault records read in order while new faults arrive, pops at every phase
      csr_write(REG_IRQ_ENABLE, 32'h1);
      expect_irq(0, "with an empty fault log");
      foreach (mapped[i])
        mixed.push_back(mapped[i]);
      foreach (absent[i])
        mixed.push_back(absent[i]);
      for (int i = 0; i < 30; i++)
        mixed.push_back(invalid_target());
      push_random(mixed, 50, 60, 30);
      index = 0;
      limit = 0;
      while ((env.queued() > 0 || env.outstanding() > 0 || limit < 3) && index < 400) begin
        csr_read(REG_FAULT_STATUS, data);
        if (data[4:0] == 0) begin
          if (env.queued() == 0 && env.outstanding() == 0)
            limit++;
          wait_cycles(12);
          continue;
        end
        limit = 0;
        expect_irq(1, "with fault records held and the interrupt enabled");
        read_fault_head(present);
        if (!present)
          env.fail("FAULT_INFO[31] is clear while FAULT_STATUS counts records");
        pop_fault(phases[index % 9][0], phases[index % 9][1], phases[index % 9][2]);
        index++;
      end
      fault_balance("fault log under traffic");
      expect_irq(0, "after the fault log was emptied");
      csr_write(REG_FAULT_CMD, 32'h2);
      env.fault_log_cleared();

      // Overflow, the interrupt and the overflow count
      csr_write(REG_IRQ_ENABLE, 32'h2);
      make_faults(40);
      wait_cycles(10);
      csr_expect(REG_FAULT_STATUS, 32'h0000_1810, 32'h0000_FF1F);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h7);
      expect_irq(1, "with the overflow count above 0 and its interrupt enabled");
      drain_fault_log();
      foreach (env.faults[i])
        if (env.faults[i].dropped)
          env.fail("the full fault log kept a record other than the first sixteen");
      fault_balance("after overflow");
      csr_write(REG_IRQ_STATUS, 32'h3);
      csr_expect(REG_IRQ_STATUS, 32'h2, 32'h3);
      csr_write(REG_FAULT_CMD, 32'h2);
      csr_expect(REG_FAULT_STATUS, 32'h0, 32'h0000_FF1F);
      csr_expect(REG_IRQ_STATUS, 32'h0, 32'h3);
      expect_irq(0, "after the overflow count was cleared");
      env.fault_log_cleared();

      // Saturation of the overflow count, and both fault commands at once
      make_faults(300);
      csr_expect(REG_FAULT_STATUS, 32'h0000_FF10, 32'h0000_FF1F);
      csr_write(REG_FAULT_CMD, 32'h3);
      csr_expect(REG_FAULT_STATUS, 32'h0000_000F, 32'h0000_FF1F);
      csr_write(REG_FAULT_CMD, 32'h0);
      csr_write(REG_FAULT_CMD, 32'h1, 4'b1110);
      csr_expect(REG_FAULT_STATUS, 32'h0000_000F, 32'h0000_FF1F);
      for (int i = 0; i < 15; i++)
        pop_fault();
      csr_expect(REG_FAULT_STATUS, 32'h0, 32'h0000_FF1F);
      pop_fault();
      csr_expect(REG_FAULT_STATUS, 32'h0, 32'h0000_FF1F);
      env.fault_log_cleared();

      // Command registers are in the map, so a read of one is answered with OKAY, reads
      // 0 and starts nothing
      make_faults(12);
      count = 12;
      csr_expect(REG_FAULT_CMD, 32'h0);
      csr_expect(REG_INV_CMD, 32'h0);
      csr_expect(REG_CTX_CMD, 32'h0);
      csr_expect(REG_STATUS, 32'h1, 32'h7);
      csr_expect(REG_FAULT_STATUS, count, 32'h1F);

      // Each command taken exactly once, whatever the timing of its address and data
      foreach (phases[i]) begin
        csr_expect(REG_FAULT_STATUS, count, 32'h1F);
        pop_fault(phases[i][0], phases[i][1], phases[i][2]);
        count--;
      end
      wait_cycles(40);
      csr_expect(REG_FAULT_STATUS, count, 32'h1F);
      drain_fault_log();
      env.fault_log_cleared();

      csr_write(REG_IRQ_ENABLE, 32'h4);
      for (int i = 0; i < 4; i++) begin
        push_random(mapped, 20, 3, 0);
        invalidate(INV_ALL, 0, 0, phases[i][0], phases[i][1]);
        expect_irq(0, "after IRQ_STATUS[2] was cleared");
        wait_cycles(300);
        csr_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
        csr_expect(REG_STATUS, 32'h0, 32'h2);
        drain();
      end

      // The done interrupt
      csr_write(REG_INV_DOMAIN, DOMAIN_C);
      index = env.model.invalidation_issue(INV_DOMAIN, DOMAIN_C, 0, pins.cycle);
      csr_write(REG_INV_CMD, 32'h2);
      wait_status_clear(1);
      env.model.invalidation_done(index, pins.cycle);
      env.forget_covered(env.model.invalidations[index]);
      expect_irq(1, "after an invalidation completed with its interrupt enabled");
      csr_write(REG_IRQ_STATUS, 32'h4);
      expect_irq(0, "after IRQ_STATUS[2] was cleared");

      // Context commands at every phase, then staged values that must stay staged
      for (int i = 0; i < 5; i++) begin
        write_context(20 + i, i % 2 ? table_b : table_a, phases[i][0], phases[i][1]);
        csr_write(REG_CTX_DOMAIN, 32'h0);
        csr_write(REG_CTX_SID, 20 + i);
      end
      wait_cycles(200);
      for (int i = 0; i < 5; i++)
        for (int n = 0; n < 4; n++) begin
          target_t target;
          target = random_target(mapped);
          target.sid = 20 + i;
          push(n, target);
        end
      drain();
      drain_fault_log();
      fault_balance("after context commands");
      env.fault_log_cleared();

      // In scan shift every register runs from clk and ctl_clk_en is ignored, so the
      // control registers answer a master clocked at the core rate with ctl_clk_en low
      pins.scan_mode = 1;
      wait_cycles(8);
      csr_write(REG_IRQ_ENABLE, 32'h6);
      csr_expect(REG_IRQ_ENABLE, 32'h6);
      csr_write(REG_INV_PAGE_LO, 32'h1234_5678);
      csr_expect(REG_INV_PAGE_LO, 32'h1234_5678);
      csr_expect(REG_ID, id);
    endtask

    // ===========================================================================
    // Test: errors
    // ===========================================================================

    task inject(string path_a, string path_b, int unsigned address, logic [63:0] flip);
      sram_fault_pkg::path_a  = path_a;
      sram_fault_pkg::path_b  = path_b;
      sram_fault_pkg::address = address;
      sram_fault_pkg::flip    = flip;
      pins.fault_arm          = 1;
      @(posedge pins.clk);
      for (int i = 0; i < 8 && sram_fault_pkg::armed; i++)
        @(posedge pins.clk);
      if (sram_fault_pkg::armed) begin
        pins.fault_disarm = 1;
        @(posedge pins.clk);
        env.fail($sformatf("no memory instance took the fault for %s %s", path_a, path_b));
      end
    endtask

    function longint errors_on(target_t target);
      return env.errors_seen.exists({target.sid, target.page}) ? env.errors_seen[{target.sid, target.page}] : 0;
    endfunction

    task expect_error_response(target_t target, int port, string what);
      longint earlier;
      earlier = errors_on(target);
      for (int i = 0; i < 3; i++) begin
        push(port, target, i == 2);
        drain();
      end
      if (errors_on(target) == earlier)
        env.fail($sformatf("%s: no error response for stream %0d page 0x%09h", what, target.sid, target.page));
    endtask

    task test_errors();
      bit [1:0] codes [3] = '{2'd2, 2'd3, 2'd1};
      target_t made[$];
      target_t mixed[$];
      target_t lone;
      context_t ctx;
      bit [47:0] group;
      int primary_before;
      int secondary_before;
      longint errors_before;
      env.watchdog_cycles = 50000;
      bring_up();
      env.mem_latency_min = 12;
      env.mem_latency_max = 12;

      // Read errors on either group, never held in the TLB
      for (int trial = 0; trial < 6; trial++) begin
        int place;
        bit on_secondary;
        place        = trial % 3 == 0 ? PLACE_ABSENT : (trial % 3 == 1 ? PLACE_PRIMARY : PLACE_SECONDARY);
        on_secondary = trial >= 3;
        if (on_secondary && place == PLACE_PRIMARY)
          place = PLACE_ABSENT;
        made.delete();
        made = {made, make_targets(17, 1, place)};
        lone  = made[0];
        group = on_secondary ? secondary_address(table_e, lone.page) : primary_address(table_e, lone.page);
        env.model.memory.set_response(group, trial % 4, codes[trial % 3], pins.cycle);
        for (int again = 0; again < 2; again++) begin
          primary_before   = fetches_of(table_e, lone.page, 0);
          secondary_before = fetches_of(table_e, lone.page, 1);
          errors_before    = errors_on(lone);
          push(trial % PORTS, lone, again);
          drain();
          if (errors_on(lone) != errors_before + 1)
            env.fail($sformatf("read error %0d on the %s group of page 0x%09h gave no error response",
                               codes[trial % 3], on_secondary ? "secondary" : "primary", lone.page));
          if (fetches_of(table_e, lone.page, 0) - primary_before != 1 ||
              fetches_of(table_e, lone.page, 1) - secondary_before != (on_secondary ? 1 : 0))
            env.fail($sformatf("walk of page 0x%09h with a read error fetched %0d primary and %0d secondary groups",
                               lone.page, fetches_of(table_e, lone.page, 0) - primary_before,
                               fetches_of(table_e, lone.page, 1) - secondary_before));
        end
        env.model.memory.set_response(group, trial % 4, 2'd0, pins.cycle);
        push(trial % PORTS, lone);
        drain();
      end

      // Parity errors in tag, data, context and replacement words
      made.delete();
      made = {made, make_targets(0, 1, PLACE_PRIMARY, 0, 40)};
      made = {made, make_targets(0, 1, PLACE_PRIMARY, 1, 41)};
      made = {made, make_targets(2, 1, PLACE_PRIMARY, 0, 42)};
      made = {made, make_targets(2, 1, PLACE_PRIMARY, 1, 43)};
      warm(made);

      for (int way = 0; way < WAYS; way++)
        inject("u_lookup_pipe_0", $sformatf("u_tag_way_%0d", way), 40, 64'h8000_0000_0000_0000);
      env.model.poison(ARRAY_TAG, 0, 40, pins.cycle);
      expect_error_response(made[0], 0, "tag parity");

      for (int way = 0; way < WAYS; way++)
        inject("u_lookup_pipe_1", $sformatf("u_data_way_%0d", way), 41, 64'h8000_0000_0000_0000);
      env.model.poison(ARRAY_DATA, 1, 41, pins.cycle);
      expect_error_response(made[1], 1, "data parity");

      inject("u_lookup_pipe_0", "u_context", 2, 64'h8000_0000_0000_0000);
      env.model.poison(ARRAY_CONTEXT, 0, 2, pins.cycle);
      expect_error_response(made[2], 2, "context parity in bank 0");
      inject("u_lookup_pipe_1", "u_context", 2, 64'h8000_0000_0000_0000);
      env.model.poison(ARRAY_CONTEXT, 1, 2, pins.cycle);
      expect_error_response(made[3], 3, "context parity in bank 1");
      write_context(2, table_a);
      push(0, made[2]);
      push(1, made[3]);
      drain();

      for (int word = 0; word < 64; word++)
        inject("u_replacement_0", "u_state", word, 64'h1);
      env.model.poison(ARRAY_REPLACEMENT, 0, 0, pins.cycle);
      mixed.delete();
      mixed = {mixed, make_targets(17, 40, PLACE_PRIMARY, 0)};
      foreach (mixed[i])
        push(i % PORTS, mixed[i]);
      drain();

      // A core reset clears every array
      core_reset(CORE_RESET_MIN, 1);
      wait_core_ready();
      standard_contexts();
      warm(made);
      foreach (made[i])
        push(i % PORTS, made[i], 1);
      drain();

      // Back-pressure on every port
      mixed.delete();
      mixed = {mixed, build_mixed(200)};
      foreach (made[i])
        mixed.push_back(made[i]);
      env.mem_latency_min = 4;
      env.mem_latency_max = 30;
      env.arready_percent = 50;
      env.rvalid_percent  = 60;
      for (int p = 0; p < PORTS; p++)
        env.ready_percent[p] = 40 + 10 * p;
      push_random(mixed, 300, 2);
      start_maintenance(mixed);
      for (int i = 0; i < 8; i++) begin
        int port;
        port = $urandom_range(PORTS - 1);
        wait_cycles(150);
        env.ready_hold_low[port] = 1;
        wait_cycles(60 + $urandom_range(60));
        env.ready_hold_low[port] = 0;
      end
      drain(40000);
      stop_maintenance();
      drain();
      set_ready_all(100);
      env.arready_percent = 100;
      env.rvalid_percent  = 100;
    endtask

    // ===========================================================================
    // Test: resets
    // ===========================================================================

    request_item first_access [PORTS];

    // Requests waiting at every port while the core comes out of reset
    task offer_first_access(target_list_t list);
      for (int p = 0; p < PORTS; p++) begin
        first_access[p] = new(list[p].sid, list[p].page, 0, 0);
        env.stimulus[p].push_back(first_access[p]);
      end
    endtask

    task check_first_access(string what);
      drain();
      for (int p = 0; p < PORTS; p++)
        if (first_access[p].accept > env.sweep_end + 3)
          env.fail($sformatf("%s: port %0d took its first request in cycle %0d, the ports opened in cycle %0d",
                             what, p, first_access[p].accept, env.sweep_end));
    endtask

    task test_resets();
      target_t mixed[$];
      target_t quiet[$];
      csr_op op;
      csr_op reader;
      bit [31:0] data;
      bit [31:0] earlier;
      bit [31:0] value;
      int primary_before;
      int count;
      env.watchdog_cycles = 60000;

      // Both resets together at their minimum length
      bring_up(CORE_RESET_MIN, CTL_RESET_MIN);
      env.mem_latency_min = 8;
      env.mem_latency_max = 24;
      build_port_pools(0);
      warm(resident);
      mixed = {mixed, build_mixed(120)};
      foreach (resident[i])
        mixed.push_back(resident[i]);

      // Core reset alone in mid-traffic, with a command and a read in flight
      csr_write(REG_IRQ_ENABLE, 32'h5);
      push_random(mixed, 200, 2);
      side_done = 0;
      fork
        begin
          invalidate(INV_ALL);
          write_context(5, table_b);
          side_done = 1;
        end
      join_none
      wait_cycles(150 + $urandom_range(200));
      reader = new(0, REG_STATUS);
      env.csr_reads.push_back(reader);
      core_reset(CORE_RESET_MIN, 1);
      offer_first_access(resident);
      while (!reader.done)
        @(posedge pins.clk);
      if (env.sweep_end >= env.model.last_core_reset && reader.address_cycle > env.sweep_end && !reader.rdata[0])
        env.fail($sformatf("STATUS read after the sweep returned 0x%08h", reader.rdata));
      while (!side_done)
        @(posedge pins.clk);
      check_first_access("core reset in mid-traffic");
      csr_expect(REG_IRQ_ENABLE, 32'h5);
      csr_expect(REG_CTX_SID, 32'h5);
      csr_expect(REG_CTX_BASE_LO, table_b.base[31:0]);
      count = env.faults.size();
      csr_expect(REG_FAULT_STATUS, {16'h0, 8'(count > 16 ? count - 16 : 0), 3'b0, 5'(count > 16 ? 16 : count)});
      drain_fault_log();
      fault_balance("after a core reset");
      env.fault_log_cleared();
      csr_write(REG_IRQ_ENABLE, 32'h0);

      // The TLB is empty after the sweep
      standard_contexts();
      primary_before = fetches_of(table_of(resident[0].sid), resident[0].page, 0) +
                       fetches_of(table_of(resident[0].sid), resident[0].page, 1);
      push(0, resident[0]);
      drain();
      if (fetches_of(table_of(resident[0].sid), resident[0].page, 0) +
          fetches_of(table_of(resident[0].sid), resident[0].page, 1) == primary_before)
        env.fail("a translation survived a core reset");
      warm(resident);

      // Control reset alone in mid-traffic: translation and an invalidation go on
      quiet = {quiet, make_targets(0, 24, PLACE_PRIMARY)};
      foreach (resident[i])
        quiet.push_back(resident[i]);
      csr_write(REG_INV_DOMAIN, 32'h77);
      csr_write(REG_IRQ_ENABLE, 32'h7);
      csr_read(REG_FAULT_STATUS, earlier);
      env.ready_hold_low[3] = 1;
      push(3, resident[5]);
      push_random(quiet, 150, 2, 20);
      side_done = 0;
      fork
        begin
          invalidate(INV_PAGE, DOMAIN_A, quiet[0].page);
          side_done = 1;
        end
      join_none
      wait_cycles(200);
      reader = new(0, REG_ID);
      env.csr_reads.push_back(reader);
      wait_cycles($urandom_range(3));
      op = new(0, REG_INV_DOMAIN);
      fork
        ctl_reset(CTL_RESET_MIN, 1);
      join_none
      wait_cycles(3);
      env.csr_reads.push_front(op);
      while (!op.done)
        @(posedge pins.clk);
      if (op.rdata != 0 || op.resp != 0)
        env.fail($sformatf("first read after a control reset returned 0x%08h response %0d", op.rdata, op.resp));
      if (op.address_cycle < env.ctl_release + 4)
        env.fail("the control port took a read within two control cycles of its reset");
      csr_expect(REG_IRQ_ENABLE, 32'h0);
      csr_expect(REG_STATUS, 32'h3, 32'h3);
      csr_expect(REG_FAULT_STATUS, earlier);
      if (pins.csr_irq !== 1'b0)
        env.fail("csr_irq is high after a control reset");
      env.ready_hold_low[3] = 0;
      while (!side_done)
        @(posedge pins.clk);
      drain();

      // Each reset alone at its minimum length, from a clock edge
      core_reset(CORE_RESET_MIN, 0);
      offer_first_access(resident);
      wait_core_ready();
      check_first_access("core reset at its minimum length");
      standard_contexts();
      recent_ways_survive(1, 140, 5);
      warm(resident);
      push_random(quiet, 40, 1, 20);
      ctl_reset(CTL_RESET_MIN, 0);
      csr_expect(REG_INV_DOMAIN, 32'h0);
      drain();
      fork
        core_reset(CORE_RESET_MIN, 0);
        ctl_reset(CTL_RESET_MIN, 0);
      join
      offer_first_access(resident);
      wait_core_ready();
      check_first_access("both resets at their minimum length");
      standard_contexts();
      warm(resident);
      drain_fault_log();
      fault_balance("after minimum-length resets");
      env.fault_log_cleared();

      // Control reset in each cycle of a transfer, after odd and even numbers of commands
      make_faults(16);
      count = 16;
      for (int k = 0; k < 14; k++) begin
        bit [31:0] after;
        if (count < 4) begin
          make_faults(16 - count);
          count = 16;
        end
        if (k % 2) begin
          pop_fault();
          count--;
        end
        csr_expect(REG_FAULT_STATUS, count, 32'h1F);
        op = new(1, REG_FAULT_CMD, 32'h1);
        op.w_delay = k % 3;
        env.csr_writes.push_back(op);
        wait_cycles(k);
        ctl_reset(CTL_RESET_MIN, k % 4 != 0);
        while (!op.done)
          @(posedge pins.clk);
        wait_cycles(10);
        csr_read(REG_FAULT_STATUS, after);
        if (op.lost && after[4:0] != count && after[4:0] != count - 1)
          env.fail($sformatf("control reset %0d cycles into a pop left %0d records of %0d", k, after[4:0], count));
        if (!op.lost && after[4:0] != count - 1)
          env.fail($sformatf("a pop answered before a control reset was not carried out (%0d records of %0d)",
                             after[4:0], count));
        count = after[4:0];
        wait_cycles(60);
        csr_expect(REG_FAULT_STATUS, count, 32'h1F);
      end
      for (int k = 0; k < 8; k++) begin
        op = new(1, REG_INV_CMD, 32'h1);
        void'(env.model.invalidation_issue(INV_PAGE, 0, 0, pins.cycle));
        env.csr_writes.push_back(op);
        wait_cycles(k * 2);
        ctl_reset(CTL_RESET_MIN, 1);
        while (!op.done)
          @(posedge pins.clk);
        wait_status_clear(1);
        env.model.invalidation_done(env.model.invalidations.size() - 1, pins.cycle);
      end
      push_random(resident, 30, 1, 20);
      drain();

      // Core reset in each cycle of a transfer
      for (int k = 0; k < 12; k++) begin
        value = $urandom;
        op = new(1, REG_INV_PAGE_LO, value);
        env.csr_writes.push_back(op);
        reader = new(0, REG_STATUS);
        env.csr_reads.push_back(reader);
        wait_cycles(k);
        core_reset(CORE_RESET_MIN, k % 3 != 0);
        while (!op.done || !reader.done)
          @(posedge pins.clk);
        if (op.resp != 0 || reader.resp != 0)
          env.fail($sformatf("a control transfer across a core reset %0d cycles in was answered with an error", k));
        csr_expect(REG_INV_PAGE_LO, value);
      end

      // A write and a read presented while the core sweeps wait for the sweep to end. The
      // data goes first and the address a few control cycles later, and each is taken once.
      for (int k = 0; k < 2; k++) begin
        value = $urandom;
        fork
          core_reset(CORE_RESET_MIN, k == 0);
        join_none
        wait_cycles(8 + 40 * k);
        op = new(1, REG_INV_PAGE_LO, value);
        op.aw_delay = 3;
        env.csr_writes.push_back(op);
        reader = new(0, REG_IRQ_ENABLE);
        env.csr_reads.push_back(reader);
        while (!op.done || !reader.done)
          @(posedge pins.clk);
        if (op.resp != 0 || reader.resp != 0)
          env.fail("a control transfer presented during a sweep was answered with an error");
        if (op.data_cycle < env.sweep_end || op.address_cycle < env.sweep_end || reader.address_cycle < env.sweep_end)
          env.fail($sformatf("a control transfer presented during a sweep was taken in cycle %0d, before the sweep ended in cycle %0d",
                             op.data_cycle, env.sweep_end));
        csr_expect(REG_INV_PAGE_LO, value);
      end
      wait_core_ready();
      standard_contexts();
      warm(resident);
      drain_fault_log();
      env.fault_log_cleared();
      push_random(resident, 60, 1, 20);
      drain();
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    task run(string name);
      case (name)
        "workload":   test_workload();
        "random":     test_random();
        "contention": test_contention();
        "walks":      test_walks();
        "invalidate": test_invalidate();
        "control":    test_control();
        "errors":     test_errors();
        "resets":     test_resets();
        default:      env.fail($sformatf("unknown test %s", name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
