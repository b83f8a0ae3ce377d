{
  "top": "rxdll",
  "files": [
    "rtl/rxdll_pkg.sv",
    "rtl/rxdll.sv",
    "rtl/rxdll_acknak.sv",
    "rtl/rxdll_bank.sv",
    "rtl/rxdll_bank_lcrc.sv",
    "rtl/rxdll_bank_store.sv",
    "rtl/rxdll_check.sv",
    "rtl/rxdll_clock_gate.sv",
    "rtl/rxdll_commit_queue.sv",
    "rtl/rxdll_core_registers.sv",
    "rtl/rxdll_credit.sv",
    "rtl/rxdll_credit_decode.sv",
    "rtl/rxdll_framing.sv",
    "rtl/rxdll_lcrc_combine.sv",
    "rtl/rxdll_port.sv",
    "rtl/rxdll_read_control.sv",
    "rtl/rxdll_reader.sv",
    "rtl/rxdll_registers.sv",
    "rtl/rxdll_reset_select.sv",
    "rtl/rxdll_reset.sv",
    "rtl/rxdll_ring_node.sv",
    "rtl/rxdll_segment_decode.sv",
    "rtl/rxdll_sram.sv",
    "rtl/rxdll_sync.sv",
    "rtl/rxdll_verdict.sv",
    "rtl/rxdll_write_control.sv"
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
      "tb/rxdll_bank_unit.sv",
      "tb/rxdll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lcrc_errors +bank_unit=random",
      "+test=sequence +test_mode",
      "+test=checker_overflow",
      "+test=backpressure",
      "+test=backlog",
      "+test=presentation",
      "+test=buffer_full",
      "+test=core_reset +bank_unit=reset +bank_seed=3",
      "+test=ring_reset",
      "+test=registers +bank_unit=dense +bank_seed=2",
      "+test=gaps_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxdll_model.py",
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
