{
  "top": "oise_mxu_long",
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
    "rtl/oise_mxu_long.sv"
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
    "top": "oise_mxu_long_tb",
    "files": [
      "tb/oise_mxu_long_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tests/cases_long"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long_workload",
      "+test=lengths",
      "+test=backpressure",
      "+test=numbers",
      "+test=chain_bank",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=done",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mxu.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oise_mxu.mk",
    "sdc": [
      "constraints/oise_mxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_long_token_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Qualcomm's Hexagon DSP, and now, NPU (article)",
      "Qualcomm Hexagon NPU (Hot Chips slides)"
    ]
  }
}
