{
  "top": "rpr",
  "files": [
    "rtl/rpr_clock_gate.sv",
    "rtl/rpr_sync.sv",
    "rtl/rpr_reset_sync.sv",
    "rtl/rpr_sram_512x32.sv",
    "rtl/rpr_sram_256x32.sv",
    "rtl/rpr_corr.sv",
    "rtl/rpr_vote.sv",
    "rtl/rpr_select.sv",
    "rtl/rpr_line_timing.sv",
    "rtl/rpr_regather.sv",
    "rtl/rpr_regs.sv",
    "rtl/rpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "reg_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rpr_tb",
    "files": [
      "tb/rpr_tb_pkg.sv",
      "tb/rpr_tb_stream.sv",
      "tb/rpr_tb_host.sv",
      "tb/rpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=short_line",
      "+test=reference",
      "+test=phase",
      "+test=saturate",
      "+test=line_timing",
      "+test=frame_edge",
      "+test=boundary",
      "+test=core_reset",
      "+test=port_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/rpr_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
