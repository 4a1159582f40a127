{
  "top": "cma_lane",
  "files": [
    "rtl/cma_defs.vh",
    "rtl/cma_clock_gate.v",
    "rtl/cma_sram_256x64.v",
    "rtl/cma_lane_mac.v",
    "rtl/cma_lane_error.v",
    "rtl/cma_lane_stats.v",
    "rtl/cma_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cma_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/cma_reset_sync.v",
      "rtl/cma_sram_64x28.v",
      "rtl/cma_update_multiplier.v",
      "rtl/cma_update_candidate.v",
      "rtl/cma_update_correlation.v",
      "rtl/cma_update_init.v",
      "rtl/cma_update_stream.v",
      "rtl/cma_update.v",
      "rtl/cma_top_reset.v",
      "rtl/cma_top_cap_stage.v",
      "rtl/cma_top_capture.v",
      "rtl/cma_top_norm.v",
      "rtl/cma_top_sequencer.v",
      "rtl/cma_top_tap_pair.v",
      "rtl/cma_top_tap_bridge.v",
      "rtl/cma_top_eq_port.v",
      "rtl/cma_top_regs.v",
      "rtl/cma_top.v",
      "sim/fakeram7_64x28.v",
      "tb/cma_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=7",
      "+test=axi +seed=3",
      "+test=reset_load",
      "+test=reset_pass",
      "+test=reset_axi",
      "+test=readback",
      "+test=blocks",
      "+test=singular",
      "+test=warmstart",
      "+test=amplitude",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cma_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cma_lane/setup.tcl",
    "sdc": [
      "flow/cma_lane/func.sdc",
      "flow/cma_lane/shift.sdc"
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
