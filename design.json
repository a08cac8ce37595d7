{
  "top": "reflection_profiler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/fakeregfile_64x64.sv",
    "rtl/accumulator_ram.sv",
    "rtl/sweep_control.sv",
    "rtl/accumulator_bank.sv",
    "rtl/correlator_slot.sv",
    "rtl/correlator.sv",
    "rtl/snapshot.sv",
    "rtl/peak_picker.sv",
    "rtl/lag_selector.sv",
    "rtl/sign_vote.sv",
    "rtl/canceller_residual.sv",
    "rtl/echo_canceller.sv",
    "rtl/decision_history.sv",
    "rtl/lane_capture.sv",
    "rtl/word_assembler.sv",
    "rtl/ring_node.sv",
    "rtl/control_registers.sv",
    "rtl/reflection_profiler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.204706,
      "target_ns": 1.204706
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.204706,
      "target_ns": 1.204706
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.204706,
      "target_ns": 1.204706
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.204706,
      "target_ns": 1.204706
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "reflection_profiler_tb",
    "files": [
      "tb/profiler_tb_package.sv",
      "tb/reflection_profiler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/exact_words.hex",
      "tests/cases/exact_setup.hex",
      "tests/cases/exact_expect.hex",
      "tests/cases/exact_trajectory.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exact",
      "+test=cases",
      "+test=reflections",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_min",
      "+test=lanes",
      "+test=lanes +seed=2",
      "+test=ring",
      "+test=reset_random",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reflection_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lag_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Binäre Multiplikations- und Divisionswerke (carry-save technique, Wallace tree)"
    ]
  }
}
