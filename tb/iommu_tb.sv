// =============================================================================
// iommu_tb.sv : self-checking top-level testbench of the IOMMU
// =============================================================================

`timescale 1ns/1ps

module iommu_tb;

  import iommu_ref_pkg::*;
  import iommu_tb_env_pkg::*;
  import iommu_tb_test_pkg::*;

  // ===========================================================================
  // Clocks, resets and run control
  // ===========================================================================

  real      high_ns;
  real      low_ns;
  realtime  clk_rise_time;
  logic     clk;
  logic     ctl_clk;
  logic     ctl_clk_en;
  longint   cycle;
  wire      csr_irq;

  iommu_tb_pins pins (
    .clk     (clk),
    .ctl_clk (ctl_clk),
    .cycle   (cycle),
    .csr_irq (csr_irq)
  );

  bench_tests tests;

  // ===========================================================================
  // Design ports
  // ===========================================================================

  wire  [3:0]    req_valid;
  wire  [3:0]    req_ready;
  wire  [31:0]   req_sid;
  wire  [143:0]  req_page;
  wire  [3:0]    req_write;
  wire  [31:0]   req_tag;
  wire  [3:0]    rsp_valid;
  wire  [3:0]    rsp_ready;
  wire  [31:0]   rsp_tag;
  wire  [159:0]  rsp_ppage;
  wire  [7:0]    rsp_status;

  wire           mem_arvalid;
  wire           mem_arready;
  wire  [47:0]   mem_araddr;
  wire  [3:0]    mem_arid;
  wire  [7:0]    mem_arlen;
  wire  [2:0]    mem_arsize;
  wire  [1:0]    mem_arburst;
  wire           mem_rvalid;
  wire           mem_rready;
  wire  [255:0]  mem_rdata;
  wire  [3:0]    mem_rid;
  wire  [1:0]    mem_rresp;
  wire           mem_rlast;

  wire           csr_awvalid;
  wire           csr_awready;
  wire  [11:0]   csr_awaddr;
  wire           csr_wvalid;
  wire           csr_wready;
  wire  [31:0]   csr_wdata;
  wire  [3:0]    csr_wstrb;
  wire           csr_bvalid;
  wire           csr_bready;
  wire  [1:0]    csr_bresp;
  wire           csr_arvalid;
  wire           csr_arready;
  wire  [11:0]   csr_araddr;
  wire           csr_rvalid;
  wire           csr_rready;
  wire  [31:0]   csr_rdata;
  wire  [1:0]    csr_rresp;

  // Test mode alone: scan enable would shift the chains of a netlist, which
  // the RTL does not have.
  wire           test_mode = pins.scan_mode;
  wire           scan_en   = 1'b0;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  iommu dut (
    .clk         (clk),
    .ctl_clk_en  (ctl_clk_en),
    .rst_n       (pins.rst_n),
    .ctl_rst_n   (pins.ctl_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_sid     (req_sid),
    .req_page    (req_page),
    .req_write   (req_write),
    .req_tag     (req_tag),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_tag     (rsp_tag),
    .rsp_ppage   (rsp_ppage),
    .rsp_status  (rsp_status),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_araddr  (mem_araddr),
    .mem_arid    (mem_arid),
    .mem_arlen   (mem_arlen),
    .mem_arsize  (mem_arsize),
    .mem_arburst (mem_arburst),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rdata   (mem_rdata),
    .mem_rid     (mem_rid),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_irq     (csr_irq)
  );

  // ===========================================================================
  // Requesters, response checkers, memory and control master
  // ===========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    iommu_tb_requester #(.PORT(p)) u_requester (
      .clk   (clk),
      .rst_n (pins.rst_n),
      .cycle (cycle),
      .valid (req_valid[p]),
      .ready (req_ready[p]),
      .sid   (req_sid[p*8 +: 8]),
      .page  (req_page[p*36 +: 36]),
      .write (req_write[p]),
      .tag   (req_tag[p*8 +: 8])
    );

    iommu_tb_checker #(.PORT(p)) u_checker (
      .clk    (clk),
      .rst_n  (pins.rst_n),
      .cycle  (cycle),
      .valid  (rsp_valid[p]),
      .ready  (rsp_ready[p]),
      .tag    (rsp_tag[p*8 +: 8]),
      .ppage  (rsp_ppage[p*40 +: 40]),
      .status (rsp_status[p*2 +: 2])
    );
  end

  iommu_tb_memory u_memory (
    .clk     (clk),
    .rst_n   (pins.rst_n),
    .cycle   (cycle),
    .arvalid (mem_arvalid),
    .arready (mem_arready),
    .araddr  (mem_araddr),
    .arid    (mem_arid),
    .arlen   (mem_arlen),
    .arsize  (mem_arsize),
    .arburst (mem_arburst),
    .rvalid  (mem_rvalid),
    .rready  (mem_rready),
    .rdata   (mem_rdata),
    .rid     (mem_rid),
    .rresp   (mem_rresp),
    .rlast   (mem_rlast)
  );

  iommu_tb_csr_master u_csr (
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (pins.ctl_rst_n),
    .cycle     (cycle),
    .awvalid   (csr_awvalid),
    .awready   (csr_awready),
    .awaddr    (csr_awaddr),
    .wvalid    (csr_wvalid),
    .wready    (csr_wready),
    .wdata     (csr_wdata),
    .wstrb     (csr_wstrb),
    .bvalid    (csr_bvalid),
    .bready    (csr_bready),
    .bresp     (csr_bresp),
    .arvalid   (csr_arvalid),
    .arready   (csr_arready),
    .araddr    (csr_araddr),
    .rvalid    (csr_rvalid),
    .rready    (csr_rready),
    .rdata     (csr_rdata),
    .rresp     (csr_rresp)
  );

  // ===========================================================================
  // Clock generation
  // ===========================================================================

  // The control clock rises with every second core edge, and ctl_clk_en is
  // high in the core cycle that begins on each of those edges.
  initial begin
    clk           = 1'b0;
    ctl_clk       = 1'b0;
    clk_rise_time  = 0;
    pins.period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", pins.period_ns));
    high_ns = $floor(pins.period_ns * 500.0 + 0.001) / 1000.0;
    low_ns  = pins.period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_rise_time = $realtime;
      ctl_clk = pins.scan_mode ? 1'b1 : ~ctl_clk;
      clk     = 1'b1;
      #(high_ns);
      clk     = 1'b0;
      if (pins.scan_mode)
        ctl_clk = 1'b0;
    end
  end

  initial begin
    cycle      = 0;
    ctl_clk_en = 1'b0;
  end

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    ctl_clk_en <= pins.scan_mode ? 1'b0 : ctl_clk;
    env.now     = cycle;
  end

  // ===========================================================================
  // Control clock alignment
  // ===========================================================================

  logic en_before;

  initial en_before = 1'b0;

  always @(posedge clk) begin
    if (cycle > 4 && !pins.scan_mode && ctl_clk === 1'b1 && !(en_before === 1'b1 && ctl_clk_en === 1'b0))
      env.fail("ctl_clk_en is not high exactly in the core cycles that begin on control clock edges");
    en_before = ctl_clk_en;
  end

  always @(posedge ctl_clk)
    if (cycle > 0 && ($realtime != clk_rise_time || clk !== 1'b1))
      env.fail("control clock edge not aligned with a core clock edge");

  // ===========================================================================
  // Reset monitors
  // ===========================================================================

  longint core_release;
  int     core_fall_edges;
  bit     core_reset_seen;
  bit     core_open;
  bit     ctl_reset_seen;
  bit     ctl_acting;
  int     ctl_high_edges;
  bit     known_checks;

  initial begin
    core_release    = -1;
    core_fall_edges = 0;
    core_reset_seen = 0;
    core_open       = 0;
    ctl_reset_seen  = 0;
    ctl_acting      = 0;
    ctl_high_edges  = 0;
    known_checks    = 0;
  end

  function automatic bit core_side_quiet();
    return req_ready === 4'b0 && rsp_valid === 4'b0 && mem_arvalid === 1'b0 && mem_rready === 1'b0;
  endfunction

  function automatic bit control_ready_low();
    return csr_awready === 1'b0 && csr_wready === 1'b0 && csr_arready === 1'b0;
  endfunction

  function automatic bit control_transfer();
    return (csr_awvalid === 1'b1 && csr_awready === 1'b1) || (csr_wvalid === 1'b1 && csr_wready === 1'b1) ||
           (csr_arvalid === 1'b1 && csr_arready === 1'b1);
  endfunction

  // The core side falls with rst_n, without waiting for a clock edge
  always @(negedge pins.rst_n) begin
    core_fall_edges = 0;
    core_open       = 0;
    #0.001;
    if (pins.rst_n === 1'b0 && cycle > 2 && !core_side_quiet())
      env.fail("a core-side port is ready or valid just after rst_n fell");
  end

  always @(posedge clk) begin

    // Core domain
    if (pins.rst_n !== 1'b1) begin
      core_reset_seen = 1;
      core_release    = -1;
      env.sweep_end   = -1;
      if (cycle > 2 && !core_side_quiet())
        env.fail("a core-side port is ready or valid while rst_n is low");
    end else if (core_reset_seen) begin
      if (core_release < 0)
        core_release = cycle;
      if (env.sweep_end < 0) begin
        if (req_ready !== 4'b0 || mem_rready === 1'b1) begin
          env.sweep_end = cycle;
          core_open     = 1;
          if (cycle - core_release < SWEEP_CYCLES || cycle - core_release > SWEEP_LATEST)
            env.fail($sformatf("the reset sweep ended %0d cycles after rst_n rose", cycle - core_release));
        end else if (!core_side_quiet()) begin
          env.fail("a core-side port is ready or valid during the reset sweep");
        end else if (cycle - core_release > SWEEP_LATEST) begin
          env.fail("the reset sweep has not ended");
          env.sweep_end = cycle;
          core_open     = 1;
        end
      end else if (mem_rready !== 1'b1) begin
        env.fail("mem_rready is low out of reset and sweep");
      end
    end

    // The control port's ready outputs are registered, so they fall at the
    // second control edge after rst_n and stay low until the sweep has ended
    if (core_reset_seen && !core_open && core_fall_edges >= 2 && cycle > 2 && !control_ready_low())
      env.fail("a control port ready is high from the second control edge after rst_n fell until the sweep ended");
    if (ctl_clk === 1'b1 && core_fall_edges < 2)
      core_fall_edges++;

    // Control domain: the reset acts at the first control edge at which it is
    // low, and holds the port for two control cycles after it rises
    if (ctl_acting && cycle > 2) begin
      if (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0 || csr_irq !== 1'b0)
        env.fail("csr_bvalid, csr_rvalid or csr_irq is high during a control reset or within two control cycles of its end");
      if (ctl_clk === 1'b1 && control_transfer())
        env.fail("the control port accepted a transfer during a control reset or within two control cycles of its end");
    end
    if (ctl_clk === 1'b1) begin
      if (pins.ctl_rst_n !== 1'b1) begin
        ctl_reset_seen  = 1;
        ctl_acting      = 1;
        ctl_high_edges  = 0;
        env.ctl_release = -1;
      end else if (ctl_acting) begin
        ctl_high_edges++;
        if (ctl_high_edges == 2)
          ctl_acting = 0;
      end
    end
    if (pins.ctl_rst_n === 1'b1 && ctl_reset_seen && env.ctl_release < 0)
      env.ctl_release = cycle;

    if (core_release >= 0 && env.ctl_release >= 0)
      known_checks = 1;
  end

  // ===========================================================================
  // Bank grants
  // ===========================================================================

  // Between two grants of port p on a bank, a port q that requested the bank
  // in every one of those cycles, as p did, is granted exactly once
  bit rr_steady [BANKS][PORTS][PORTS];
  int rr_between [BANKS][PORTS][PORTS];
  bit rr_granted [BANKS][PORTS];

  always @(posedge clk) begin
    int winner;
    if (pins.rst_n === 1'b1 && env.sweep_end >= 0) begin
      for (int b = 0; b < BANKS; b++) begin
        winner = -1;
        for (int p = 0; p < PORTS; p++)
          if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1 && req_page[p*36] === b[0]) begin
            if (winner >= 0)
              env.fail($sformatf("bank %0d accepted ports %0d and %0d in one cycle", b, winner, p));
            winner = p;
          end
        for (int p = 0; p < PORTS; p++)
          for (int q = 0; q < PORTS; q++)
            if (req_valid[q] !== 1'b1 || req_page[q*36] !== b[0])
              rr_steady[b][p][q] = 0;
        if (winner >= 0) begin
          if (env.round_robin_check && rr_granted[b][winner] && rr_steady[b][winner][winner]) begin
            env.round_robin_compares++;
            for (int q = 0; q < PORTS; q++)
              if (q != winner && rr_steady[b][winner][q] && rr_between[b][winner][q] != 1)
                env.fail($sformatf("bank %0d granted port %0d twice with %0d grants to port %0d between, which requested throughout",
                                   b, winner, rr_between[b][winner][q], q));
          end
          for (int p = 0; p < PORTS; p++)
            rr_between[b][p][winner]++;
          rr_granted[b][winner] = env.round_robin_check;
          for (int q = 0; q < PORTS; q++) begin
            rr_steady[b][winner][q]  = 1;
            rr_between[b][winner][q] = 0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Known control outputs
  // ===========================================================================

  always @(posedge clk) begin
    if (known_checks) begin
      if ($isunknown({req_ready, rsp_valid, mem_arvalid, mem_rready, csr_awready, csr_wready,
                      csr_bvalid, csr_arready, csr_rvalid, csr_irq}))
        env.fail("a control output is unknown after reset");
      for (int p = 0; p < PORTS; p++)
        if (rsp_valid[p] === 1'b1 && $isunknown({rsp_tag[p*8 +: 8], rsp_ppage[p*40 +: 40], rsp_status[p*2 +: 2]}))
          env.fail($sformatf("response port %0d carries unknown bits", p));
      if (mem_arvalid === 1'b1 && $isunknown({mem_araddr, mem_arid, mem_arlen, mem_arsize, mem_arburst}))
        env.fail("the read address channel carries unknown bits");
      if (csr_bvalid === 1'b1 && $isunknown(csr_bresp))
        env.fail("csr_bresp is unknown");
      if (csr_rvalid === 1'b1 && $isunknown({csr_rdata, csr_rresp}))
        env.fail("csr_rdata or csr_rresp is unknown");
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  always @(posedge clk)
    if (cycle == env.watchdog_cycles) begin
      env.fail($sformatf("watchdog: test %s still running after %0d cycles", env.test_name, cycle));
      tests.finish_run();
    end
  // ===========================================================================
  // Reset drivers
  // ===========================================================================

  // Releases, and edge-aligned assertions, go through these flags so that
  // resets change with a nonblocking update on their own clock edge.
  initial begin
    pins.core_assert_edge  = 0;
    pins.core_release_edge = 0;
    pins.ctl_assert_edge   = 0;
    pins.ctl_release_edge  = 0;
  end

  always @(posedge clk) begin
    if (pins.core_assert_edge) begin
      pins.rst_n <= 1'b0;
      pins.core_assert_edge = 0;
    end else if (pins.core_release_edge) begin
      pins.rst_n <= 1'b1;
      pins.core_release_edge = 0;
    end
  end

  always @(posedge ctl_clk) begin
    if (pins.ctl_assert_edge) begin
      pins.ctl_rst_n <= 1'b0;
      pins.ctl_assert_edge = 0;
    end else if (pins.ctl_release_edge) begin
      pins.ctl_rst_n <= 1'b1;
      pins.ctl_release_edge = 0;
    end
  end

  // The SRAM models clear armed with a nonblocking update, so it is set the same way
  initial begin
    pins.fault_arm    = 0;
    pins.fault_disarm = 0;
  end

  always @(negedge clk) begin
    if (pins.fault_arm)
      sram_fault_pkg::armed <= 1'b1;
    else if (pins.fault_disarm)
      sram_fault_pkg::armed <= 1'b0;
    pins.fault_arm    = 0;
    pins.fault_disarm = 0;
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string test_name;
    int    seed;
    pins.rst_n     = 1'b0;
    pins.ctl_rst_n = 1'b0;
    pins.scan_mode = 0;
    scan_in   = '0;
    env       = new();
    tests     = new(pins);
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tests.seed          = seed;
    env.test_name       = test_name;
    env.watchdog_cycles = 60000;
    $display("%s: seed %0d", test_name, seed);
    tests.run(test_name);
  end

endmodule
