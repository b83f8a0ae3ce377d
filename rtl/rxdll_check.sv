// ============================================================================
// rxdll_check.sv : framing, LCRC check, verdict and write pointer
// ============================================================================

module rxdll_check
  import rxdll_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            reset_n,

  input  logic                            pcs_valid,
  input  logic [DWS*32-1:0]               pcs_data,
  input  logic [DWS-1:0]                  pcs_start,
  input  logic [DWS-1:0]                  pcs_end,
  input  logic [DWS-1:0]                  pcs_nullify,
  input  logic [DWS-1:0]                  pcs_abort,
  input  logic [BANKS*CHECKERS*32-1:0]    lcrc_term,
  input  logic [PTR_W-1:0]                rel,

  output logic                            wr_en_even,
  output logic                            wr_en_odd,
  output logic [SRAM_ADDR_W-1:0]          wr_addr,
  output logic [CHECKERS-1:0]             cq_push,
  output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_first,
  output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_last,

  output logic [PTR_W-1:0]                wp,
  output logic                            wrote,
  output logic [LINE_W-1:0]               wrote_line,
  output logic                            rewound,
  output logic                            open_valid,
  output logic [DW_ADDR_W-1:0]            open_first,
  output logic [LINE_W-1:0]               open_last_line,

  output logic [11:0]                     next_rcv_seq,
  output logic                            nak_scheduled,
  output logic                            nak_request,
  output logic                            ack_now,
  output logic                            ack_arm,
  output logic [2:0]                      count_accepted,
  output logic [2:0]                      count_lcrc_errors,
  output logic [2:0]                      count_sequence_errors,
  output logic [2:0]                      count_duplicates,
  output logic [3:0]                      count_nullified,
  output logic [3:0]                      count_aborted,
  output logic [3:0]                      count_checker_overflows,
  output logic [2:0]                      count_hold_drops,
  output logic                            set_overflow
);

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic                     segment_valid;
  logic                     segment_carried;
  logic [CHECKERS-1:0]      segment_active;
  logic [CHECKERS-1:0]      segment_ends;
  logic [CHECKERS-1:0]      segment_nullified;
  logic [CHECKERS-1:0]      segment_aborted;
  logic [CHECKERS-1:0]      segment_continues;
  logic [CHECKERS*4-1:0]    segment_first_dw;
  logic [CHECKERS*4-1:0]    segment_last_dw;
  logic [CHECKERS*12-1:0]   segment_sequence;
  logic [3:0]               overflow_ends;
  logic [DWS-1:0]           overflow_nullified;
  logic [DWS-1:0]           overflow_aborted;
  logic                     open_after;
  logic                     open_new;
  logic                     open_overflow;
  logic [3:0]               open_first_dw;
  logic [10:0]              open_length;

  rxdll_framing u_framing (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .pcs_valid          (pcs_valid),
    .pcs_data           (pcs_data),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .pcs_nullify        (pcs_nullify),
    .pcs_abort          (pcs_abort),
    .segment_valid      (segment_valid),
    .segment_carried    (segment_carried),
    .segment_active     (segment_active),
    .segment_ends       (segment_ends),
    .segment_nullified  (segment_nullified),
    .segment_aborted    (segment_aborted),
    .segment_continues  (segment_continues),
    .segment_first_dw   (segment_first_dw),
    .segment_last_dw    (segment_last_dw),
    .segment_sequence   (segment_sequence),
    .overflow_ends      (overflow_ends),
    .overflow_nullified (overflow_nullified),
    .overflow_aborted   (overflow_aborted),
    .open_after         (open_after),
    .open_new           (open_new),
    .open_overflow      (open_overflow),
    .open_first_dw      (open_first_dw),
    .open_length        (open_length)
  );

  // ==========================================================================
  // LCRC combine
  // ==========================================================================

  logic                  check_valid;
  logic                  check_carried;
  logic [CHECKERS-1:0]   check_continues;
  logic [CHECKERS-1:0]   lcrc_ok;

  rxdll_lcrc_combine u_lcrc_combine (
    .core_clk        (core_clk),
    .lcrc_term       (lcrc_term),
    .segment_ends    (segment_ends),
    .segment_last_dw (segment_last_dw),
    .check_valid     (check_valid),
    .check_carried   (check_carried),
    .check_continues (check_continues),
    .lcrc_ok         (lcrc_ok)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  logic                     verdict_valid;
  logic                     verdict_hold;
  logic                     verdict_rewind;
  logic                     verdict_carried;
  logic [CHECKERS-1:0]      verdict_accept;
  logic [CHECKERS*4-1:0]    verdict_first_dw;
  logic [CHECKERS*4-1:0]    verdict_last_dw;
  logic                     verdict_open_after;
  logic                     verdict_open_new;
  logic                     verdict_shared;
  logic [3:0]               verdict_open_first_dw;
  logic [7:0]               verdict_open_span;

  rxdll_verdict u_verdict (
    .core_clk                (core_clk),
    .reset_n                 (reset_n),
    .segment_valid           (segment_valid),
    .segment_carried         (segment_carried),
    .segment_active          (segment_active),
    .segment_ends            (segment_ends),
    .segment_nullified       (segment_nullified),
    .segment_aborted         (segment_aborted),
    .segment_continues       (segment_continues),
    .segment_first_dw        (segment_first_dw),
    .segment_last_dw         (segment_last_dw),
    .segment_sequence        (segment_sequence),
    .overflow_ends           (overflow_ends),
    .overflow_nullified      (overflow_nullified),
    .overflow_aborted        (overflow_aborted),
    .open_after              (open_after),
    .open_new                (open_new),
    .open_overflow           (open_overflow),
    .open_first_dw           (open_first_dw),
    .open_length             (open_length),
    .check_valid             (check_valid),
    .check_carried           (check_carried),
    .check_continues         (check_continues),
    .lcrc_ok                 (lcrc_ok),
    .wp                      (wp),
    .rel                     (rel),
    .verdict_valid           (verdict_valid),
    .verdict_hold            (verdict_hold),
    .verdict_rewind          (verdict_rewind),
    .verdict_carried         (verdict_carried),
    .verdict_accept          (verdict_accept),
    .verdict_first_dw        (verdict_first_dw),
    .verdict_last_dw         (verdict_last_dw),
    .verdict_open_after      (verdict_open_after),
    .verdict_open_new        (verdict_open_new),
    .verdict_shared          (verdict_shared),
    .verdict_open_first_dw   (verdict_open_first_dw),
    .verdict_open_span       (verdict_open_span),
    .next_rcv_seq            (next_rcv_seq),
    .nak_scheduled           (nak_scheduled),
    .nak_request             (nak_request),
    .ack_now                 (ack_now),
    .ack_arm                 (ack_arm),
    .count_accepted          (count_accepted),
    .count_lcrc_errors       (count_lcrc_errors),
    .count_sequence_errors   (count_sequence_errors),
    .count_duplicates        (count_duplicates),
    .count_nullified         (count_nullified),
    .count_aborted           (count_aborted),
    .count_checker_overflows (count_checker_overflows),
    .count_hold_drops        (count_hold_drops),
    .set_overflow            (set_overflow)
  );

  // ==========================================================================
  // Write pointer loop
  // ==========================================================================

  rxdll_write_control u_write_control (
    .core_clk              (core_clk),
    .reset_n               (reset_n),
    .verdict_valid         (verdict_valid),
    .verdict_hold          (verdict_hold),
    .verdict_rewind        (verdict_rewind),
    .verdict_carried       (verdict_carried),
    .verdict_accept        (verdict_accept),
    .verdict_first_dw      (verdict_first_dw),
    .verdict_last_dw       (verdict_last_dw),
    .verdict_open_after    (verdict_open_after),
    .verdict_open_new      (verdict_open_new),
    .verdict_shared        (verdict_shared),
    .verdict_open_first_dw (verdict_open_first_dw),
    .verdict_open_span     (verdict_open_span),
    .wr_en_even            (wr_en_even),
    .wr_en_odd             (wr_en_odd),
    .wr_addr               (wr_addr),
    .cq_push               (cq_push),
    .cq_push_first         (cq_push_first),
    .cq_push_last          (cq_push_last),
    .wp                    (wp),
    .wrote                 (wrote),
    .wrote_line            (wrote_line),
    .rewound               (rewound),
    .open_valid            (open_valid),
    .open_first            (open_first),
    .open_last_line        (open_last_line)
  );

  // ==========================================================================
  // Write latency bound
  // ==========================================================================

  // Judged at edge 5 from the beat's cycle 0. A beat is exempt when reset reached it at edges 1 to 4,
  // when the full condition held in its cycle 3, or when it keeps nothing: no TLP accepted in it and
  // none left open after it, as its verdict registered at edge 4 says.
  property beat_written_at_edge5;
    @(posedge core_clk)
      ($past(pcs_valid && reset_n, 4)
       && $past(reset_n, 3)
       && $past(reset_n, 2)
       && $past(reset_n && (PTR_W'(wp - rel) < PTR_W'(LINES - 1)), 1)
       && ((|verdict_accept) || verdict_open_after))
      |-> (wr_en_even || wr_en_odd);
  endproperty

  assert property (beat_written_at_edge5);

  // ==========================================================================
  // Held beats
  // ==========================================================================

  // A beat judged full in its cycle 3 is not written, also when it rewinds
  property held_beat_not_written;
    @(posedge core_clk)
      ($past(pcs_valid && reset_n, 4)
       && $past(reset_n, 3)
       && $past(reset_n, 2)
       && $past(reset_n && (PTR_W'(wp - rel) >= PTR_W'(LINES - 1)), 1))
      |-> !(wr_en_even || wr_en_odd);
  endproperty

  assert property (held_beat_not_written);

  // ==========================================================================
  // Beats outside every TLP
  // ==========================================================================

  // A reset never makes such a beat written, so no reset term is needed
  property idle_beat_not_written;
    @(posedge core_clk)
      ($past(pcs_valid && !(|pcs_start) && !(|pcs_end), 4) && !open_valid)
      |-> !(wr_en_even || wr_en_odd);
  endproperty

  assert property (idle_beat_not_written);

endmodule
