{
  "top": "rxdll",
  "files": [
    "build/eco/src/rtl/rxdll_pkg.sv",
    "build/eco/src/rtl/rxdll.sv",
    "build/eco/src/rtl/rxdll_acknak.sv",
    "build/eco/src/rtl/rxdll_bank.sv",
    "build/eco/src/rtl/rxdll_bank_lcrc.sv",
    "build/eco/src/rtl/rxdll_bank_store.sv",
    "build/eco/src/rtl/rxdll_check.sv",
    "build/eco/src/rtl/rxdll_clock_gate.sv",
    "build/eco/src/rtl/rxdll_commit_queue.sv",
    "build/eco/src/rtl/rxdll_core_registers.sv",
    "build/eco/src/rtl/rxdll_credit.sv",
    "build/eco/src/rtl/rxdll_credit_decode.sv",
    "build/eco/src/rtl/rxdll_framing.sv",
    "build/eco/src/rtl/rxdll_lcrc_combine.sv",
    "build/eco/src/rtl/rxdll_port.sv",
    "build/eco/src/rtl/rxdll_read_control.sv",
    "build/eco/src/rtl/rxdll_reader.sv",
    "build/eco/src/rtl/rxdll_registers.sv",
    "build/eco/src/rtl/rxdll_reset_select.sv",
    "build/eco/src/rtl/rxdll_reset.sv",
    "build/eco/src/rtl/rxdll_ring_node.sv",
    "build/eco/src/rtl/rxdll_segment_decode.sv",
    "build/eco/src/rtl/rxdll_sram.sv",
    "build/eco/src/rtl/rxdll_sync.sv",
    "build/eco/src/rtl/rxdll_verdict.sv",
    "build/eco/src/rtl/rxdll_write_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdll_tb",
    "files": [
      "build/eco/src/tb/rxdll_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=lcrc_errors +cases=build/eco/src/tests/cases",
      "+test=sequence +test_mode +cases=build/eco/src/tests/cases",
      "+test=checker_overflow +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=backlog +cases=build/eco/src/tests/cases",
      "+test=presentation +cases=build/eco/src/tests/cases",
      "+test=buffer_full +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=ring_reset +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=gaps_random +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rxdll_model.py",
  "macros": [
    "fakeram_256x64",
    "rxdll_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxdll_func.sdc",
      "constraints/rxdll_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
