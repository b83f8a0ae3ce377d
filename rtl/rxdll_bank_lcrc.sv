// ============================================================================
// rxdll_bank_lcrc.sv : partial LCRC terms of the bank's two DWs
// ============================================================================

module rxdll_bank_lcrc
  import rxdll_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    valid,
  input  logic [63:0]             column,
  input  logic [DWS-1:0]          whole_start,
  input  logic [DWS-1:0]          whole_end,
  input  logic [DWS-1:0]          lead_start,
  input  logic [DWS-1:0]          lead_end,
  output logic [32*CHECKERS-1:0]  lcrc_term
);

  localparam crc_rows_t ADVANCE_TWO_DWS = crc_matrix(2);
  localparam crc_rows_t ADVANCE_ONE_DW  = crc_matrix(1);

  // --------------------------------------------------------------------------
  // Carry across beats
  // --------------------------------------------------------------------------

  logic carry;
  logic carry_next;

  // Only the carry of the whole beat is needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DWS-1:0]        whole_in_tlp;
  logic [DWS*SEG_W-1:0]  whole_seg_index;
  logic [CHECKERS-1:0]   whole_active;
  logic [CHECKERS*4-1:0] whole_first_dw;
  logic [CHECKERS*4-1:0] whole_last_dw;
  logic [CHECKERS-1:0]   whole_starts;
  logic [CHECKERS-1:0]   whole_ends;
  logic [2:0]            whole_overflow_ends;
  logic                  whole_overflow_open;
  /* verilator lint_on UNUSEDSIGNAL */

  rxdll_segment_decode whole_decode (
    .valid         (valid),
    .start         (whole_start),
    .end_          (whole_end),
    .carry_in      (carry),
    .in_tlp        (whole_in_tlp),
    .seg_index     (whole_seg_index),
    .active        (whole_active),
    .first_dw      (whole_first_dw),
    .last_dw       (whole_last_dw),
    .starts        (whole_starts),
    .ends          (whole_ends),
    .overflow_ends (whole_overflow_ends),
    .overflow_open (whole_overflow_open),
    .carry_out     (carry_next)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carry <= 1'b0;
    end else begin
      carry <= carry_next;
    end
  end

  // --------------------------------------------------------------------------
  // Checker of each own DW
  // --------------------------------------------------------------------------

  // Only the segment indices of view DWs 14 and 15 are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DWS-1:0]        lead_in_tlp;
  logic [DWS*SEG_W-1:0]  lead_seg_index;
  logic [CHECKERS-1:0]   lead_active;
  logic [CHECKERS*4-1:0] lead_first_dw;
  logic [CHECKERS*4-1:0] lead_last_dw;
  logic [CHECKERS-1:0]   lead_starts;
  logic [CHECKERS-1:0]   lead_ends;
  logic [2:0]            lead_overflow_ends;
  logic                  lead_overflow_open;
  logic                  lead_carry_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // The lead view is decoded as if valid, and valid is applied to the two
  // indices afterwards, to keep it off the start of the deepest path.
  rxdll_segment_decode lead_decode (
    .valid         (1'b1),
    .start         (lead_start),
    .end_          (lead_end),
    .carry_in      (carry),
    .in_tlp        (lead_in_tlp),
    .seg_index     (lead_seg_index),
    .active        (lead_active),
    .first_dw      (lead_first_dw),
    .last_dw       (lead_last_dw),
    .starts        (lead_starts),
    .ends          (lead_ends),
    .overflow_ends (lead_overflow_ends),
    .overflow_open (lead_overflow_open),
    .carry_out     (lead_carry_out)
  );

  logic [SEG_W-1:0] index_14;
  logic [SEG_W-1:0] index_15;

  assign index_14 = valid ? lead_seg_index[14*SEG_W +: SEG_W] : SEG_W'(CHECKERS);
  assign index_15 = valid ? lead_seg_index[15*SEG_W +: SEG_W] : SEG_W'(CHECKERS);

  // --------------------------------------------------------------------------
  // Contributions referred to the end of the column
  // --------------------------------------------------------------------------

  logic [31:0] word_14;
  logic [31:0] word_15;
  logic [31:0] product_14;
  logic [31:0] product_15;

  // STP token substitution
  assign word_14 = lead_start[14] ? crc_stp_word(column[31:0])  : column[31:0];
  assign word_15 = lead_start[15] ? crc_stp_word(column[63:32]) : column[63:32];

  assign product_14 = crc_apply(ADVANCE_TWO_DWS, word_14);
  assign product_15 = crc_apply(ADVANCE_ONE_DW, word_15);

  // --------------------------------------------------------------------------
  // Terms per checker (edge 2)
  // --------------------------------------------------------------------------

  logic [32*CHECKERS-1:0] term_next;

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      term_next[c*32 +: 32] = ({32{index_14 == SEG_W'(c)}} & product_14)
                            ^ ({32{index_15 == SEG_W'(c)}} & product_15);
    end
  end

  always_ff @(posedge core_clk) begin
    lcrc_term <= term_next;
  end

endmodule
