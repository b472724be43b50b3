{
  "top": "mmu_walker",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_sram_64x256.sv",
    "rtl/mmu_walker_arbiter.sv",
    "rtl/mmu_walker_cache_row.sv",
    "rtl/mmu_walker_cache.sv",
    "rtl/mmu_walker_start.sv",
    "rtl/mmu_walker_engine.sv",
    "rtl/mmu_walker_step.sv",
    "rtl/mmu_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mmu_tb",
    "files": [
      "rtl/mmu_reset_sync.sv",
      "rtl/mmu_sram_256x128.sv",
      "rtl/mmu_bank_cmdq.sv",
      "rtl/mmu_bank_state.sv",
      "rtl/mmu_bank_way.sv",
      "rtl/mmu_bank.sv",
      "rtl/mmu_axi_slave.sv",
      "rtl/mmu_back.sv",
      "rtl/mmu_front.sv",
      "rtl/mmu_front_in.sv",
      "rtl/mmu_front_out.sv",
      "rtl/mmu_inv_seq.sv",
      "rtl/mmu_miss_queue.sv",
      "rtl/mmu_regs.sv",
      "rtl/mmu.sv",
      "tb/mmu_tb_ref.sv",
      "tb/mmu_tb_l2.sv",
      "tb/mmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_walker",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=4 +verilator+rand+reset+2",
      "+test=random +seed=6",
      "+test=resets,axi_sweep +seed=2",
      "+test=resets +seed=5 +verilator+rand+reset+2",
      "+test=invalidate,review",
      "+test=stress +seed=3",
      "+test=ports,hit_credits",
      "+test=walker,walk_cache_span",
      "+test=walk_tables"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mmu_walker/config.mk",
    "sdc": [
      "constraints/mmu_walker.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
