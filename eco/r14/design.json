{
  "top": "ptpm",
  "files": [
    "build/r14/src/rtl/ptpm_clock_gate.sv",
    "build/r14/src/rtl/ptpm_sync.sv",
    "build/r14/src/rtl/ptpm_reset_sync.sv",
    "build/r14/src/rtl/ptpm_ram_64x64.sv",
    "build/r14/src/rtl/ptpm_ram_256x256.sv",
    "build/r14/src/rtl/ptpm_ram_256x64.sv",
    "build/r14/src/rtl/ptpm_async_fifo.sv",
    "build/r14/src/rtl/ptpm_dms_table.sv",
    "build/r14/src/rtl/ptpm_frontend.sv",
    "build/r14/src/rtl/ptpm_host.sv",
    "build/r14/src/rtl/ptpm_host_parser.sv",
    "build/r14/src/rtl/ptpm_host_receiver.sv",
    "build/r14/src/rtl/ptpm_host_registers.sv",
    "build/r14/src/rtl/ptpm_host_sender.sv",
    "build/r14/src/rtl/ptpm_lane.sv",
    "build/r14/src/rtl/ptpm_lane_arith.sv",
    "build/r14/src/rtl/ptpm_lane_fifo.sv",
    "build/r14/src/rtl/ptpm_queue.sv",
    "build/r14/src/rtl/ptpm_stats.sv",
    "build/r14/src/rtl/ptpm_stats_accumulator.sv",
    "build/r14/src/rtl/ptpm_stats_bank.sv",
    "build/r14/src/rtl/ptpm_stats_binner.sv",
    "build/r14/src/rtl/ptpm_stats_intake.sv",
    "build/r14/src/rtl/ptpm_stats_merge.sv",
    "build/r14/src/rtl/ptpm_stats_percentile.sv",
    "build/r14/src/rtl/ptpm_stats_squarer.sv",
    "build/r14/src/rtl/ptpm_xbar.sv",
    "build/r14/src/rtl/ptpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "clk_host",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptpm_tb",
    "files": [
      "build/r14/src/tb/ptpm_tb_frames.sv",
      "build/r14/src/tb/ptpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r14/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/r14/src/tests/cases",
      "+test=idle +cases=build/r14/src/tests/cases",
      "+test=partial_load +cases=build/r14/src/tests/cases",
      "+test=config +seed=2 +cases=build/r14/src/tests/cases",
      "+test=percentile +cases=build/r14/src/tests/cases",
      "+test=parse +cases=build/r14/src/tests/cases",
      "+test=pairing +cases=build/r14/src/tests/cases",
      "+test=drops +seed=3 +cases=build/r14/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/r14/src/tests/cases",
      "+test=reset_host +seed=5 +cases=build/r14/src/tests/cases",
      "+test=reset_both +seed=6 +cases=build/r14/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/r14/src/model/ptpm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ptpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
