{
  "top": "edelweiss_mfd",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cov_sat_add.sv",
    "rtl/bank.sv",
    "rtl/bist_port.sv",
    "rtl/axis_out.sv",
    "rtl/fp32_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_divsqrt.sv",
    "rtl/fp32_quantize.sv",
    "rtl/fp32.sv",
    "rtl/argmin.sv",
    "rtl/divider.sv",
    "rtl/score.sv",
    "rtl/lane.sv",
    "rtl/axis_in.sv",
    "rtl/sequencer.sv",
    "rtl/edelweiss_mfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "edelweiss_mfd_tb",
    "files": [
      "tb/edelweiss_mfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors +seed=4",
      "+test=resets +seed=5",
      "+test=resets +verilator+rand+reset+2 +seed=3",
      "+test=bist +seed=6",
      "+test=special +seed=7",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mfd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
