{
  "top": "mctf",
  "files": [
    "rtl/mctf_sync.sv",
    "rtl/mctf_reset_sync.sv",
    "rtl/mctf_clock_gate.sv",
    "rtl/mctf_sram_256x128.sv",
    "rtl/mctf_sram_256x64.sv",
    "rtl/mctf_regfile.sv",
    "rtl/mctf_sad_engine.sv",
    "rtl/mctf_noise_est.sv",
    "rtl/mctf_divider.sv",
    "rtl/mctf_weight_unit.sv",
    "rtl/mctf_filter_lane.sv",
    "rtl/mctf_filter.sv",
    "rtl/mctf_axis_in.sv",
    "rtl/mctf_sequencer.sv",
    "rtl/mctf_axis_out.sv",
    "rtl/mctf_mv_out.sv",
    "rtl/mctf_apb.sv",
    "rtl/mctf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mctf_tb",
    "files": [
      "model/mctf_model_pkg.sv",
      "tb/mctf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=row_stall",
      "+test=long_stall",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commit_rules",
      "+test=input_errors",
      "+test=content",
      "+test=random +seed=2",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mctf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}