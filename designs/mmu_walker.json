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
  "bench": null,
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
