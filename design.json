{
  "top": "rxe_engine",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/rxe_sync_cell.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sram_program.sv",
    "rtl/rxe_sram_list.sv",
    "rtl/rxe_sram_capture.sv",
    "rtl/rxe_payload_fifo.sv",
    "rtl/rxe_window_reader.sv",
    "rtl/rxe_desc_decoder.sv",
    "rtl/rxe_sequencer.sv",
    "rtl/rxe_step_lane.sv",
    "rtl/rxe_thread_list.sv",
    "rtl/rxe_ordered_merge.sv",
    "rtl/rxe_capture_unit.sv",
    "rtl/rxe_replay_unit.sv",
    "rtl/rxe_result_formatter.sv",
    "rtl/rxe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_pb",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_engine_tb",
    "files": [
      "tb/rxe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed +vec=tests/cases/directed.vec,tests/cases/errors.vec,tests/cases/list_limit.vec,tests/cases/list_limit_last.vec,tests/cases/wide_lanes.vec,tests/cases/wide_cut.vec,tests/cases/short_step.vec,tests/cases/passed_backref.vec,tests/cases/killed_step.vec,tests/cases/list_full.vec,tests/cases/live_restart.vec",
      "+test=backref",
      "+test=config",
      "+test=banks +vec=tests/cases/banks.vec,tests/cases/full_banks.vec",
      "+test=fork",
      "+test=fanout +vec=tests/cases/fanout_timed.vec",
      "+test=backpressure +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_pb +seed=5",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/machine.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cost_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
