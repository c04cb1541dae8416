{
  "top": "useq",
  "files": [
    "rtl/useq_pla_pkg.sv",
    "rtl/useq_clock_gate.sv",
    "rtl/useq_reset_sync.sv",
    "rtl/useq_sync2.sv",
    "rtl/useq_reset_order.sv",
    "rtl/useq_sram_256x256.sv",
    "rtl/useq_sram_64x256.sv",
    "rtl/useq_csr_axi.sv",
    "rtl/useq_csr_core.sv",
    "rtl/useq_csr.sv",
    "rtl/useq_decq.sv",
    "rtl/useq_entry.sv",
    "rtl/useq_patch_check.sv",
    "rtl/useq_nxt.sv",
    "rtl/useq_store.sv",
    "rtl/useq_steer.sv",
    "rtl/useq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.2222,
      "target_ns": 2.2222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "useq_tb",
    "files": [
      "tb/models/asap7_cells.sv",
      "model/useq_model_pkg.sv",
      "tb/useq_tb_pkg.sv",
      "tb/useq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=branches",
      "+test=windows",
      "+test=patches",
      "+test=flush",
      "+test=credits",
      "+test=parity",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/useq_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/useq_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
