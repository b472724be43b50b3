{
  "top": "mmu_bank",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_sram_256x128.sv",
    "rtl/mmu_bank_way.sv",
    "rtl/mmu_bank_state.sv",
    "rtl/mmu_bank_cmdq.sv",
    "rtl/mmu_bank.sv"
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mmu_bank/config.mk",
    "sdc": [
      "constraints/mmu_bank.sdc"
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
