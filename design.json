{
  "top": "gingham_eq",
  "files": [
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_256x32.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_reset_pipe.sv",
    "rtl/eq_input_stage.sv",
    "rtl/eq_phase_loop.sv",
    "rtl/eq_sincos.sv",
    "rtl/eq_rotator.sv",
    "rtl/eq_filter.sv",
    "rtl/eq_slicer.sv",
    "rtl/eq_phase_detector.sv",
    "rtl/eq_output_stage.sv",
    "rtl/eq_capture.sv",
    "rtl/eq_updater.sv",
    "rtl/eq_config.sv",
    "rtl/gingham_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gingham_eq_bench",
    "files": [
      "tb/gingham_eq_tb.sv",
      "tb/gingham_eq_decisions.sv",
      "tb/gingham_eq_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase_step",
      "+test=bubbles",
      "+test=offset_ramp",
      "+test=low_bandwidth",
      "+test=mixed_polarization",
      "+test=preload_commit",
      "+test=readback_stall",
      "+test=freeze_gains",
      "+test=malformed_packets",
      "+test=reset_traffic",
      "+test=reset_start +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gingham_eq.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_clock",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
