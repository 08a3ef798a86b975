{
  "top": "iommu",
  "files": [
    "build/eco4/src/rtl/iommu_pkg.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/clock_divider.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/sram_256x64.sv",
    "build/eco4/src/rtl/sram_64x28.sv",
    "build/eco4/src/rtl/req_port.sv",
    "build/eco4/src/rtl/bank_arbiter.sv",
    "build/eco4/src/rtl/lookup_pipe.sv",
    "build/eco4/src/rtl/replacement.sv",
    "build/eco4/src/rtl/maintenance.sv",
    "build/eco4/src/rtl/miss_handler.sv",
    "build/eco4/src/rtl/walker.sv",
    "build/eco4/src/rtl/mem_read_port.sv",
    "build/eco4/src/rtl/rsp_port.sv",
    "build/eco4/src/rtl/fault_log.sv",
    "build/eco4/src/rtl/csr_slave.sv",
    "build/eco4/src/rtl/iommu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iommu_tb",
    "files": [
      "models/sram_fault_pkg.sv",
      "build/eco4/src/tb/iommu_ref_pkg.sv",
      "build/eco4/src/tb/iommu_tb_env_pkg.sv",
      "build/eco4/src/tb/iommu_tb_pins.sv",
      "build/eco4/src/tb/iommu_tb_test_pkg.sv",
      "build/eco4/src/tb/iommu_tb_memory.sv",
      "build/eco4/src/tb/iommu_tb_requester.sv",
      "build/eco4/src/tb/iommu_tb_checker.sv",
      "build/eco4/src/tb/iommu_tb_csr_master.sv",
      "build/eco4/src/tb/iommu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=contention +seed=3",
      "+test=walks +seed=4",
      "+test=invalidate +seed=2",
      "+test=invalidate +seed=3",
      "+test=invalidate +seed=5",
      "+test=control +seed=6",
      "+test=errors +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=10",
      "+test=ctx_irq +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco4/src/tb/iommu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/iommu_fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_translations_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
