{
  "top": "asrc_slice",
  "files": [
    "rtl/asrc_pkg.sv",
    "rtl/asrc_reset_sync.sv",
    "rtl/asrc_clock_gate.sv",
    "rtl/asrc_sram_256x32.sv",
    "rtl/asrc_sram_256x128.sv",
    "rtl/asrc_framer.sv",
    "rtl/asrc_config.sv",
    "rtl/asrc_tracker.sv",
    "rtl/asrc_sequencer.sv",
    "rtl/asrc_coef_gen.sv",
    "rtl/asrc_history_write.sv",
    "rtl/asrc_lane.sv",
    "rtl/asrc_packer.sv",
    "rtl/asrc_pass_through.sv",
    "rtl/asrc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "asrc_slice_tb",
    "files": [
      "tb/asrc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overrun",
      "+test=burst",
      "+test=stall",
      "+test=starve",
      "+test=reset",
      "+test=reload",
      "+test=registers",
      "+test=collision",
      "+test=phase_stall",
      "+test=enables",
      "+test=handling"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asrc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/asrc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instant_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Window functions on FPGAs"
    ]
  }
}
