{
  "top": "sct",
  "files": [
    "rtl/sct_pkg.sv",
    "rtl/sct_coeff_pkg.sv",
    "rtl/sct_sync.sv",
    "rtl/sct_reset_sync.sv",
    "rtl/sct_clock_gate.sv",
    "rtl/sct_sram.sv",
    "rtl/sct_capture.sv",
    "rtl/sct_buffer.sv",
    "rtl/sct_window.sv",
    "rtl/sct_farrow_lane.sv",
    "rtl/sct_output.sv",
    "rtl/sct_nco.sv",
    "rtl/sct_decision_in.sv",
    "rtl/sct_estimator.sv",
    "rtl/sct_loop_filter.sv",
    "rtl/sct_replay_ctrl.sv",
    "rtl/sct_cfg_port.sv",
    "rtl/sct_regs.sv",
    "rtl/sct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sct_tb",
    "files": [
      "tb/fakeram7_256x256.sv",
      "build/bench/tb/sct_ref_pkg.sv",
      "build/bench/tb/sct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=stress +seed=1",
      "+test=stress +seed=2 +cfg_period_ns=5.03",
      "+test=stress +seed=3",
      "+test=overrun",
      "+test=latency",
      "+test=framing",
      "+test=closes",
      "+test=reset",
      "+test=reset +seed=2 +verilator+rand+reset+2",
      "+test=read_clear,replay_point,replay_overtaken,middle_last"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sct_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sct_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
