rtl/rxdll_pkg.sv
rtl/rxdll.sv
rtl/rxdll_acknak.sv
rtl/rxdll_bank.sv
rtl/rxdll_bank_lcrc.sv
rtl/rxdll_bank_store.sv
rtl/rxdll_check.sv
rtl/rxdll_clock_gate.sv
rtl/rxdll_commit_queue.sv
rtl/rxdll_core_registers.sv
rtl/rxdll_credit.sv
rtl/rxdll_credit_decode.sv
rtl/rxdll_framing.sv
rtl/rxdll_lcrc_combine.sv
rtl/rxdll_port.sv
rtl/rxdll_read_control.sv
rtl/rxdll_reader.sv
rtl/rxdll_registers.sv
rtl/rxdll_reset_select.sv
rtl/rxdll_reset.sv
rtl/rxdll_ring_node.sv
rtl/rxdll_segment_decode.sv
rtl/rxdll_sram.sv
rtl/rxdll_sync.sv
rtl/rxdll_verdict.sv
rtl/rxdll_write_control.sv
tb/fakeram_256x64.sv
tb/ICGx1_ASAP7_75t_R.sv
tb/INVx1_ASAP7_75t_R.sv
tb/AO22x1_ASAP7_75t_R.sv
tb/rxdll_bank_unit.sv
tb/rxdll_tb.sv
