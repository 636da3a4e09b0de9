{
  "top": "lre",
  "files": [
    "rtl/lre_pkg.sv",
    "rtl/common/lre_secded_enc.sv",
    "rtl/common/lre_secded_dec.sv",
    "rtl/common/lre_clock_gate.sv",
    "rtl/common/lre_sync.sv",
    "rtl/common/lre_reset_sync.sv",
    "rtl/common/lre_sram_256x128.sv",
    "rtl/common/lre_sram_64x256.sv",
    "rtl/lre_ingress.sv",
    "rtl/lre_group.sv",
    "rtl/lre_walker.sv",
    "rtl/lre_next_header.sv",
    "rtl/lre_lane.sv",
    "rtl/lre_regs_front.sv",
    "rtl/lre_regs_encode.sv",
    "rtl/lre_regs.sv",
    "rtl/lre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lre_tb",
    "files": ["model/lre_model_pkg.sv", "tb/lre_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=access_latency", "+test=errors", "+test=ecc_sweep", "+test=ordering", "+test=fill",
                 "+test=registers", "+test=live_tables", "+test=core_reset", "+test=reg_reset", "+test=both_resets"]
  },
  "spec": "doc/plan.rst",
  "model": "model/lre_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lre_compact.mk",
    "sdc": [
      "constraints/lre.sdc"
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
