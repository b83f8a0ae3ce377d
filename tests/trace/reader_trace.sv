// ============================================================================
// reader_trace.sv : cycle trace of the reader's head line
// ============================================================================

module reader_trace;

  rxdll_tb tb ();

  int first_cycle = 0;
  int last_cycle = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", first_cycle));
    void'($value$plusargs("trace_to=%d", last_cycle));
  end

  // Sampled at the falling edge, where the bench's monitors sample
  always @(negedge tb.core_clk) begin
    if (tb.loaded && tb.cycle >= first_cycle && tb.cycle <= last_cycle) begin
      $display("TRACE %0d head %0d wp %0d written %0b pending %0b open %0b:%0d committed %0b first %0b issued %0b presented %0b retired %0b popped %0d port %0d transfer %0b start %04h end %04h wrote %0b:%0d rewound %0b",
               tb.cycle,
               tb.dut.u_reader.u_read_control.rel,
               tb.dut.u_reader.u_read_control.wp,
               tb.dut.u_reader.u_read_control.head_written,
               tb.dut.u_reader.u_read_control.pending_head,
               tb.dut.u_reader.u_read_control.open_valid,
               tb.dut.u_reader.u_read_control.open_first_line,
               tb.dut.u_reader.u_read_control.committed_head,
               tb.dut.u_reader.u_read_control.first_in_head,
               tb.dut.u_reader.u_read_control.issue_q,
               tb.dut.u_reader.u_read_control.confirm,
               tb.dut.u_reader.u_read_control.retire,
               tb.dut.u_reader.u_read_control.pop,
               tb.dut.u_reader.u_read_control.occupancy,
               tb.rd_valid & tb.rd_ready,
               tb.rd_start,
               tb.rd_end,
               tb.dut.u_check.u_write_control.wrote,
               tb.dut.u_check.u_write_control.wrote_line,
               tb.dut.u_check.u_write_control.rewound);
    end
  end

endmodule
