{
  "top": "efw",
  "files": [
    "rtl/efw_pkg.sv",
    "rtl/efw_sram.sv",
    "rtl/efw_clock_gate.sv",
    "rtl/efw_reset_sync.sv",
    "rtl/efw_input.sv",
    "rtl/efw_linebuf0.sv",
    "rtl/efw_decimate.sv",
    "rtl/efw_linebuf1.sv",
    "rtl/efw_linebuf2.sv",
    "rtl/efw_weight.sv",
    "rtl/efw_normalize.sv",
    "rtl/efw_align.sv",
    "rtl/efw_recombine.sv",
    "rtl/efw_regs.sv",
    "rtl/efw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 19.416,
      "target_ns": 19.416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efw_tb",
    "files": [
      "tb/efw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=regs",
      "+test=framing",
      "+test=config",
      "+test=resets +seed=1",
      "+test=lastbeat",
      "+test=stream"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "model/efw_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
