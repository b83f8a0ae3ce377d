// ============================================================================
// rxdll_verdict.sv : sequence check, hold and TLP verdicts
// ============================================================================

module rxdll_verdict
  import rxdll_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      reset_n,

  input  logic                      segment_valid,
  input  logic                      segment_carried,
  input  logic [CHECKERS-1:0]       segment_active,
  input  logic [CHECKERS-1:0]       segment_ends,
  input  logic [CHECKERS-1:0]       segment_nullified,
  input  logic [CHECKERS-1:0]       segment_aborted,
  input  logic [CHECKERS-1:0]       segment_continues,
  input  logic [CHECKERS*4-1:0]     segment_first_dw,
  input  logic [CHECKERS*4-1:0]     segment_last_dw,
  input  logic [CHECKERS*12-1:0]    segment_sequence,
  input  logic [3:0]                overflow_ends,
  input  logic [DWS-1:0]            overflow_nullified,
  input  logic [DWS-1:0]            overflow_aborted,
  input  logic                      open_after,
  input  logic                      open_new,
  input  logic                      open_overflow,
  input  logic [3:0]                open_first_dw,
  input  logic [10:0]               open_length,

  output logic                      check_valid,
  output logic                      check_carried,
  output logic [CHECKERS-1:0]       check_continues,
  input  logic [CHECKERS-1:0]       lcrc_ok,

  input  logic [PTR_W-1:0]          wp,
  input  logic [PTR_W-1:0]          rel,

  output logic                      verdict_valid,
  output logic                      verdict_hold,
  output logic                      verdict_rewind,
  output logic                      verdict_carried,
  output logic [CHECKERS-1:0]       verdict_accept,
  output logic [CHECKERS*4-1:0]     verdict_first_dw,
  output logic [CHECKERS*4-1:0]     verdict_last_dw,
  output logic                      verdict_open_after,
  output logic                      verdict_open_new,
  output logic                      verdict_shared,
  output logic [3:0]                verdict_open_first_dw,
  output logic [7:0]                verdict_open_span,

  output logic [11:0]               next_rcv_seq,
  output logic                      nak_scheduled,
  output logic                      nak_request,
  output logic                      ack_now,
  output logic                      ack_arm,
  output logic [2:0]                count_accepted,
  output logic [2:0]                count_lcrc_errors,
  output logic [2:0]                count_sequence_errors,
  output logic [2:0]                count_duplicates,
  output logic [3:0]                count_nullified,
  output logic [3:0]                count_aborted,
  output logic [3:0]                count_checker_overflows,
  output logic [2:0]                count_hold_drops,
  output logic                      set_overflow
);

  // ==========================================================================
  // Edge 3: segment control
  // ==========================================================================

  logic [CHECKERS-1:0]       check_ends;
  logic [CHECKERS-1:0]       check_nullified;
  logic [CHECKERS-1:0]       check_aborted;
  logic [CHECKERS*4-1:0]     check_first_dw;
  logic [CHECKERS*4-1:0]     check_last_dw;
  logic [CHECKERS*12-1:0]    check_sequence;
  logic [3:0]                check_overflow_failed;
  logic [3:0]                check_overflow_nullified;
  logic [3:0]                check_overflow_aborted;
  logic                      check_open_after;
  logic                      check_open_new;
  logic                      check_open_overflow;
  logic [3:0]                check_open_first_dw;
  logic [7:0]                check_open_span;

  // Nullified and cut-off ends beyond the last checker, at most five
  logic [3:0] nullified_count;
  logic [3:0] aborted_count;

  always_comb begin
    nullified_count = 4'd0;
    aborted_count   = 4'd0;
    for (int p = 0; p < DWS; p++) begin
      nullified_count = nullified_count + {3'd0, overflow_nullified[p]};
      aborted_count   = aborted_count + {3'd0, overflow_aborted[p]};
    end
  end

  // Lines from the open TLP's first line to its predicted last line
  logic [7:0] open_span;

  assign open_span = 8'(({1'b0, open_length} + {8'd0, open_first_dw} - 12'd1) >> 4);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= segment_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    check_carried            <= segment_carried;
    check_ends               <= segment_ends & segment_active;
    check_nullified          <= segment_nullified;
    check_aborted            <= segment_aborted;
    check_continues          <= segment_continues;
    check_first_dw           <= segment_first_dw;
    check_last_dw            <= segment_last_dw;
    check_sequence           <= segment_sequence;
    check_overflow_failed    <= overflow_ends - nullified_count;
    check_overflow_nullified <= nullified_count;
    check_overflow_aborted   <= aborted_count;
    check_open_after         <= open_after;
    check_open_new           <= open_new;
    check_open_overflow      <= open_overflow;
    check_open_first_dw      <= open_first_dw;
    check_open_span          <= open_span;
  end

  // ==========================================================================
  // Cycle 3: hold, sequence check in DW order
  // ==========================================================================

  // Hold one beat early: the beat ahead can still write one more line
  logic [PTR_W-1:0] lines_used;
  logic             hold;

  assign lines_used = wp - rel;
  assign hold = check_valid & (lines_used >= PTR_W'(LINES - 1));

  // Distance of each TLP's sequence number behind NEXT_RCV_SEQ
  logic [11:0]               distance [CHECKERS];
  logic [CHECKERS:0]         in_order [CHECKERS];
  logic [CHECKERS:0]         duplicate [CHECKERS];
  logic [11:0]               sequence_ahead [CHECKERS+1];

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      distance[c] = next_rcv_seq - check_sequence[c*12 +: 12];
    end
  end

  // Outcome for each count of TLPs accepted ahead in the beat, by constant windows
  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      for (int ahead = 0; ahead <= CHECKERS; ahead++) begin
        in_order[c][ahead] = (distance[c] == 12'(4096 - ahead));
        if (ahead == 0) begin
          duplicate[c][ahead] = (distance[c] != 12'd0) && (distance[c] <= 12'd2048);
        end else begin
          duplicate[c][ahead] = (distance[c] <= 12'(2048 - ahead)) || (distance[c] > 12'(4096 - ahead));
        end
      end
    end
  end

  always_comb begin
    for (int ahead = 0; ahead <= CHECKERS; ahead++) begin
      sequence_ahead[ahead] = next_rcv_seq + 12'(ahead);
    end
  end

  // Carried TLP's discard causes
  logic carried_overflow;
  logic carried_held;

  // Outcome of a beat that is not held
  logic [CHECKERS-1:0]  flowing_accept;
  logic [SEG_W-1:0]     flowing_accepted;
  logic                 flowing_nak;
  logic                 flowing_request;
  logic [2:0]           flowing_lcrc_errors;
  logic [2:0]           flowing_sequence_errors;
  logic [2:0]           flowing_duplicates;
  logic [2:0]           flowing_hold_drops;
  logic                 failed;

  always_comb begin
    flowing_accept          = '0;
    flowing_accepted        = '0;
    flowing_nak             = nak_scheduled;
    flowing_request         = 1'b0;
    flowing_lcrc_errors     = 3'd0;
    flowing_sequence_errors = 3'd0;
    flowing_duplicates      = 3'd0;
    flowing_hold_drops      = 3'd0;

    for (int c = 0; c < CHECKERS; c++) begin
      failed = 1'b0;
      if (check_valid && check_ends[c] && !check_nullified[c]) begin
        if (check_aborted[c]) begin
          failed = 1'b1;
        end else if (c == 0 && check_carried && carried_overflow) begin
          failed = 1'b1;
        end else if (c == 0 && check_carried && carried_held) begin
          flowing_hold_drops = flowing_hold_drops + 3'd1;
          failed = 1'b1;
        end else if (!lcrc_ok[c]) begin
          flowing_lcrc_errors = flowing_lcrc_errors + 3'd1;
          failed = 1'b1;
        end else if (in_order[c][flowing_accepted]) begin
          flowing_accept[c] = 1'b1;
          flowing_accepted = flowing_accepted + SEG_W'(1);
          flowing_nak = 1'b0;
        end else if (duplicate[c][flowing_accepted]) begin
          flowing_duplicates = flowing_duplicates + 3'd1;
        end else begin
          flowing_sequence_errors = flowing_sequence_errors + 3'd1;
          failed = 1'b1;
        end
      end
      if (failed) begin
        flowing_request = flowing_request | ~flowing_nak;
        flowing_nak = 1'b1;
      end
    end

    // Ends beyond the last checker come after every checked TLP in DW order
    if (check_overflow_failed != 4'd0) begin
      flowing_request = flowing_request | ~flowing_nak;
      flowing_nak = 1'b1;
    end
  end

  // Discards that do not depend on the check. Up to eight TLPs end in a
  // beat, so the nullified and cut-off counts take four bits.
  logic [3:0] nullified;
  logic [3:0] aborted;
  logic [3:0] checker_overflows;
  logic [2:0] discards;

  always_comb begin
    nullified         = check_overflow_nullified;
    aborted           = check_overflow_aborted;
    checker_overflows = check_overflow_failed - check_overflow_aborted;
    discards          = 3'd0;
    for (int c = 0; c < CHECKERS; c++) begin
      if (check_valid && check_ends[c]) begin
        if (check_nullified[c]) begin
          nullified = nullified + 4'd1;
        end else if (check_aborted[c]) begin
          aborted = aborted + 4'd1;
        end else if (c == 0 && check_carried && carried_overflow) begin
          checker_overflows = checker_overflows + 4'd1;
        end else begin
          discards = discards + 3'd1;
        end
      end
    end
  end

  // A held beat fails every TLP that ends in it, so hold only selects at the end of the chain
  logic [CHECKERS-1:0]  accept;
  logic [SEG_W-1:0]     accepted;
  logic                 nak_next;
  logic                 request;
  logic [2:0]           lcrc_errors;
  logic [2:0]           sequence_errors;
  logic [2:0]           duplicates;
  logic [2:0]           hold_drops;

  always_comb begin
    if (hold) begin
      accept          = '0;
      accepted        = '0;
      nak_next        = nak_scheduled | (discards != 3'd0) | (checker_overflows != 4'd0) | (aborted != 4'd0);
      request         = ~nak_scheduled & ((discards != 3'd0) | (checker_overflows != 4'd0) | (aborted != 4'd0));
      lcrc_errors     = 3'd0;
      sequence_errors = 3'd0;
      duplicates      = 3'd0;
      hold_drops      = discards;
    end else begin
      accept          = flowing_accept;
      accepted        = flowing_accepted;
      nak_next        = flowing_nak;
      request         = flowing_request;
      lcrc_errors     = flowing_lcrc_errors;
      sequence_errors = flowing_sequence_errors;
      duplicates      = flowing_duplicates;
      hold_drops      = flowing_hold_drops;
    end
  end

  // ==========================================================================
  // Edge 4: sequence state, events and write decision
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      next_rcv_seq            <= 12'd0;
      nak_scheduled           <= 1'b0;
      nak_request             <= 1'b0;
      ack_now                 <= 1'b0;
      ack_arm                 <= 1'b0;
      count_accepted          <= 3'd0;
      count_lcrc_errors       <= 3'd0;
      count_sequence_errors   <= 3'd0;
      count_duplicates        <= 3'd0;
      count_nullified         <= 4'd0;
      count_aborted           <= 4'd0;
      count_checker_overflows <= 4'd0;
      count_hold_drops        <= 3'd0;
      set_overflow            <= 1'b0;
    end else begin
      next_rcv_seq            <= sequence_ahead[accepted];
      nak_scheduled           <= nak_next;
      nak_request             <= request;
      ack_now                 <= duplicates != 3'd0;
      ack_arm                 <= accepted != '0;
      count_accepted          <= 3'(accepted);
      count_lcrc_errors       <= lcrc_errors;
      count_sequence_errors   <= sequence_errors;
      count_duplicates        <= duplicates;
      count_nullified         <= check_valid ? nullified : 4'd0;
      count_aborted           <= check_valid ? aborted : 4'd0;
      count_checker_overflows <= check_valid ? checker_overflows : 4'd0;
      count_hold_drops        <= hold_drops;
      set_overflow            <= hold;
    end
  end

  // Discard causes of the TLP left open
  always_ff @(posedge core_clk) begin
    if (check_valid && check_open_new) begin
      carried_overflow <= check_open_overflow;
      carried_held     <= hold;
    end else if (check_valid && check_carried && !check_ends[0]) begin
      carried_held     <= carried_held | hold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      verdict_valid  <= 1'b0;
      verdict_rewind <= 1'b0;
      verdict_accept <= '0;
    end else begin
      verdict_valid  <= check_valid;
      verdict_rewind <= check_valid & check_carried & check_ends[0] & ~accept[0];
      verdict_accept <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    verdict_hold          <= hold;
    verdict_carried       <= check_carried;
    verdict_first_dw      <= check_first_dw;
    verdict_last_dw       <= check_last_dw;
    verdict_open_after    <= check_open_after;
    verdict_open_new      <= check_open_new;
    verdict_shared        <= |accept;
    verdict_open_first_dw <= check_open_first_dw;
    verdict_open_span     <= check_open_span;
  end

endmodule
