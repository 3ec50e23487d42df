{
  "top": "mxu_pair_long",
  "files": [
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sram_256x256.sv",
    "rtl/mxu_recip.sv",
    "rtl/mxu_quant.sv",
    "rtl/mxu_mac_column.sv",
    "rtl/mxu_rescale.sv",
    "rtl/mxu_act_in.sv",
    "rtl/mxu_act_buf.sv",
    "rtl/mxu_weight_buf.sv",
    "rtl/mxu_chain.sv",
    "rtl/mxu_passthru.sv",
    "rtl/mxu_result_out.sv",
    "rtl/mxu_axi_regs.sv",
    "rtl/mxu_ctrl.sv",
    "rtl/oise_mxu.sv",
    "rtl/oise_mxu_long.sv",
    "rtl/mxu_pair_long.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "axi_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mxu_pair_long_tb",
    "files": [
      "tb/mxu_pair_long_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tests/cases_long"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=pair",
      "+test=registers",
      "+test=numbers",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mxu.py",
  "macros": [
    "fakeram7_256x256",
    "oise_mxu_long"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_pair.mk",
    "sdc": [
      "constraints/mxu_pair_func.sdc",
      "constraints/mxu_pair_shift.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Qualcomm's Hexagon DSP, and now, NPU (article)",
      "Qualcomm Hexagon NPU (Hot Chips slides)"
    ]
  }
}
