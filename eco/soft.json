{
  "top": "rpr",
  "files": [
    "build/soft/rtl/rpr_clock_gate.sv",
    "build/soft/rtl/rpr_sync.sv",
    "build/soft/rtl/rpr_reset_sync.sv",
    "build/soft/rtl/rpr_sram_512x32.sv",
    "build/soft/rtl/rpr_sram_256x32.sv",
    "build/soft/rtl/rpr_corr.sv",
    "build/soft/rtl/rpr_vote.sv",
    "build/soft/rtl/rpr_select.sv",
    "build/soft/rtl/rpr_line_timing.sv",
    "build/soft/rtl/rpr_regather.sv",
    "build/soft/rtl/rpr_regs.sv",
    "build/soft/rtl/rpr.sv"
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
      "build/soft/tb/rpr_tb_pkg.sv",
      "build/soft/tb/rpr_tb_stream.sv",
      "build/soft/tb/rpr_tb_host.sv",
      "build/soft/tb/rpr_tb.sv"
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
