{
  "top": "rxdll_bank_e",
  "files": [
    "build/rev_e/src/rtl/rxdll_pkg.sv",
    "build/rev_e/src/rtl/rxdll_segment_decode.sv",
    "build/rev_e/src/rtl/rxdll_sram.sv",
    "build/rev_e/src/rtl/rxdll_clock_gate.sv",
    "build/rev_e/src/rtl/rxdll_bank_lcrc.sv",
    "build/rev_e/src/rtl/rxdll_bank_store.sv",
    "build/rev_e/src/rtl/rxdll_bank_e.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxdll_tb",
    "files": [
      "build/rev_e/src/rtl/rxdll.sv",
      "build/rev_e/src/rtl/rxdll_acknak.sv",
      "build/rev_e/src/rtl/rxdll_check.sv",
      "build/rev_e/src/rtl/rxdll_commit_queue.sv",
      "build/rev_e/src/rtl/rxdll_core_registers.sv",
      "build/rev_e/src/rtl/rxdll_credit.sv",
      "build/rev_e/src/rtl/rxdll_credit_decode.sv",
      "build/rev_e/src/rtl/rxdll_framing.sv",
      "build/rev_e/src/rtl/rxdll_lcrc_combine.sv",
      "build/rev_e/src/rtl/rxdll_port.sv",
      "build/rev_e/src/rtl/rxdll_read_control.sv",
      "build/rev_e/src/rtl/rxdll_reader.sv",
      "build/rev_e/src/rtl/rxdll_registers.sv",
      "build/rev_e/src/rtl/rxdll_reset_select.sv",
      "build/rev_e/src/rtl/rxdll_reset.sv",
      "build/rev_e/src/rtl/rxdll_ring_node.sv",
      "build/rev_e/src/rtl/rxdll_sync.sv",
      "build/rev_e/src/rtl/rxdll_verdict.sv",
      "build/rev_e/src/rtl/rxdll_write_control.sv",
      "build/rev_e/src/tb/rxdll_bank_unit.sv",
      "build/rev_e/src/tb/rxdll_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev_e/src/tests/cases"
    ],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/rev_e/src/tests/cases",
      "+test=signoff_e_lcrc_errors +bank_unit=random +cases=build/rev_e/src/tests/cases",
      "+test=signoff_e_sequence +test_mode +cases=build/rev_e/src/tests/cases",
      "+test=checker_overflow +cases=build/rev_e/src/tests/cases",
      "+test=backpressure +cases=build/rev_e/src/tests/cases",
      "+test=signoff_e_backlog +cases=build/rev_e/src/tests/cases",
      "+test=presentation +cases=build/rev_e/src/tests/cases",
      "+test=buffer_full +cases=build/rev_e/src/tests/cases",
      "+test=signoff_e_core_reset +bank_unit=reset +bank_seed=3 +cases=build/rev_e/src/tests/cases",
      "+test=signoff_e_ring_reset +cases=build/rev_e/src/tests/cases",
      "+test=registers +bank_unit=dense +bank_seed=2 +cases=build/rev_e/src/tests/cases",
      "+test=gaps_random +cases=build/rev_e/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev_e/src/model/rxdll_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxdll_bank_e_func.sdc",
      "constraints/rxdll_bank_e_shift.sdc"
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
