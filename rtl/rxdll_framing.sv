// ============================================================================
// rxdll_framing.sv : marker capture and segment decode of each beat
// ============================================================================

module rxdll_framing
  import rxdll_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      reset_n,

  input  logic                      pcs_valid,
  input  logic [DWS*32-1:0]         pcs_data,
  input  logic [DWS-1:0]            pcs_start,
  input  logic [DWS-1:0]            pcs_end,
  input  logic [DWS-1:0]            pcs_nullify,
  input  logic [DWS-1:0]            pcs_abort,

  output logic                      segment_valid,
  output logic                      segment_carried,
  output logic [CHECKERS-1:0]       segment_active,
  output logic [CHECKERS-1:0]       segment_ends,
  output logic [CHECKERS-1:0]       segment_nullified,
  output logic [CHECKERS-1:0]       segment_aborted,
  output logic [CHECKERS-1:0]       segment_continues,
  output logic [CHECKERS*4-1:0]     segment_first_dw,
  output logic [CHECKERS*4-1:0]     segment_last_dw,
  output logic [CHECKERS*12-1:0]    segment_sequence,
  output logic [3:0]                overflow_ends,
  output logic [DWS-1:0]            overflow_nullified,
  output logic [DWS-1:0]            overflow_aborted,
  output logic                      open_after,
  output logic                      open_new,
  output logic                      open_overflow,
  output logic [3:0]                open_first_dw,
  output logic [10:0]               open_length
);

  // ==========================================================================
  // Edge 1: markers and STP fields of every DW
  // ==========================================================================

  logic                   valid_1;
  logic [DWS-1:0]         start_1;
  logic [DWS-1:0]         end_1;
  logic [DWS-1:0]         nullify_1;
  logic [DWS-1:0]         abort_1;
  logic [DWS-1:0][10:0]   length_1;
  logic [DWS-1:0][11:0]   sequence_1;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= pcs_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    start_1   <= pcs_start;
    end_1     <= pcs_end;
    nullify_1 <= pcs_nullify;
    abort_1   <= pcs_abort;
    for (int i = 0; i < DWS; i++) begin
      length_1[i]   <= stp_length(pcs_data[32*i +: 32]);
      sequence_1[i] <= stp_sequence(pcs_data[32*i +: 32]);
    end
  end

  // ==========================================================================
  // Edge 2: segments, checkers and the TLP left open
  // ==========================================================================

  logic                     carry;
  logic [11:0]              carry_sequence;
  logic [CHECKERS-1:0]      active;
  logic [CHECKERS*4-1:0]    first_dw;
  logic [CHECKERS*4-1:0]    last_dw;
  logic [CHECKERS-1:0]      ends;
  logic                     decode_overflow_open;
  logic                     carry_out;

  // The per-DW outputs serve the banks. The top takes its fields by marker count instead.
  /* verilator lint_off PINCONNECTEMPTY */
  rxdll_segment_decode u_decode (
    .valid         (valid_1),
    .start         (start_1),
    .end_          (end_1),
    .carry_in      (carry),
    .in_tlp        (),
    .seg_index     (),
    .active        (active),
    .first_dw      (first_dw),
    .last_dw       (last_dw),
    .starts        (),
    .ends          (ends),
    .overflow_ends (),
    .overflow_open (decode_overflow_open),
    .carry_out     (carry_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Last STP of the beat
  logic [DWS-1:0]  last_start_onehot;
  logic [3:0]      last_start;
  logic [10:0]     last_start_length;
  logic [11:0]     last_start_sequence;

  for (genvar p = 0; p < DWS; p++) begin : g_last
    localparam logic [DWS-1:0] AFTER = ~DWS'((2 << p) - 1);

    assign last_start_onehot[p] = start_1[p] & ~|(start_1 & AFTER);
  end

  always_comb begin
    last_start          = 4'd0;
    last_start_length   = 11'd0;
    last_start_sequence = 12'd0;
    for (int p = 0; p < DWS; p++) begin
      if (last_start_onehot[p]) begin
        last_start          = last_start | 4'(p);
        last_start_length   = last_start_length | length_1[p];
        last_start_sequence = last_start_sequence | sequence_1[p];
      end
    end
  end

  // Markers ahead of each DW as a thermometer: level k is set where at least k markers lie before the DW.
  // Levels up to CHECKERS number the ends that the checkers take.
  localparam int END_LEVELS = CHECKERS + 1;

  for (genvar k = 0; k <= CHECKERS; k++) begin : g_starts_ahead
    logic [DWS-1:0] marks;

    if (k == 0) begin : g_none
      assign marks = '1;
    end else begin : g_some
      for (genvar p = 0; p < DWS; p++) begin : g_dw
        localparam logic [DWS-1:0] BEFORE = DWS'((1 << p) - 1);

        assign marks[p] = |(start_1 & g_starts_ahead[k-1].marks & BEFORE);
      end
    end
  end

  for (genvar k = 0; k < END_LEVELS; k++) begin : g_ends_ahead
    logic [DWS-1:0] marks;

    if (k == 0) begin : g_none
      assign marks = '1;
    end else begin : g_some
      for (genvar p = 0; p < DWS; p++) begin : g_dw
        localparam logic [DWS-1:0] BEFORE = DWS'((1 << p) - 1);

        assign marks[p] = |(end_1 & g_ends_ahead[k-1].marks & BEFORE);
      end
    end
  end

  logic [CHECKERS-1:0][DWS-1:0] start_numbered;
  logic [CHECKERS-1:0][DWS-1:0] end_numbered;
  logic [DWS-1:0]               end_beyond;

  for (genvar n = 0; n < CHECKERS; n++) begin : g_numbered
    assign start_numbered[n] = start_1 & g_starts_ahead[n].marks & ~g_starts_ahead[n+1].marks;
    assign end_numbered[n]   = end_1 & g_ends_ahead[n].marks & ~g_ends_ahead[n+1].marks;
  end

  assign end_beyond = end_1 & g_ends_ahead[CHECKERS].marks & {DWS{valid_1}};

  // Ends beyond the last checker. A TLP cut off by the PCS can be two DWs,
  // its token and the end DW, so up to eight TLPs end in a beat and up to
  // five of them beyond the last checker.
  logic [3:0] overflow_end_count;

  always_comb begin
    overflow_end_count = 4'd0;
    for (int p = 0; p < DWS; p++) begin
      overflow_end_count = overflow_end_count + {3'd0, end_beyond[p]};
    end
  end

  // Segment c ends at the beat's end marker c, and opens at STP c, or c-1 after a carry.
  // Selecting by marker count keeps these fields off the decoder's outputs.
  logic [CHECKERS-1:0][11:0]  start_sequence;
  logic [CHECKERS-1:0]        end_nullify;
  logic [CHECKERS-1:0]        end_abort;
  logic [DWS-1:0]             overflow_nullify_mask;
  logic [DWS-1:0]             overflow_abort_mask;

  always_comb begin
    for (int n = 0; n < CHECKERS; n++) begin
      start_sequence[n] = 12'd0;
      end_nullify[n]    = 1'b0;
      end_abort[n]      = 1'b0;
      for (int p = 0; p < DWS; p++) begin
        if (start_numbered[n][p]) begin
          start_sequence[n] = start_sequence[n] | sequence_1[p];
        end
        if (end_numbered[n][p]) begin
          end_nullify[n] = end_nullify[n] | nullify_1[p];
          end_abort[n]   = end_abort[n] | abort_1[p];
        end
      end
    end
    for (int p = 0; p < DWS; p++) begin
      overflow_nullify_mask[p] = end_beyond[p] & nullify_1[p];
      overflow_abort_mask[p]   = end_beyond[p] & abort_1[p] & ~nullify_1[p];
    end
  end

  logic [CHECKERS-1:0]       nullified;
  logic [CHECKERS-1:0]       aborted;
  logic [CHECKERS-1:0]       continues;
  logic [CHECKERS*12-1:0]    sequence_number;

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      nullified[c] = valid_1 & end_nullify[c];
      aborted[c]   = valid_1 & end_abort[c] & ~end_nullify[c];
      continues[c] = active[c] & ~ends[c];
      if (!carry) begin
        sequence_number[c*12 +: 12] = start_sequence[c];
      end else if (c == 0) begin
        sequence_number[c*12 +: 12] = carry_sequence;
      end else begin
        sequence_number[c*12 +: 12] = start_sequence[(c == 0) ? 0 : c - 1];
      end
    end
  end

  logic opens;

  assign opens = valid_1 & carry_out & (|start_1);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      carry         <= 1'b0;
      segment_valid <= 1'b0;
    end else begin
      carry         <= carry_out;
      segment_valid <= valid_1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (opens) begin
      carry_sequence <= last_start_sequence;
    end
  end

  always_ff @(posedge core_clk) begin
    segment_carried    <= valid_1 & carry;
    segment_active     <= active;
    segment_ends       <= ends;
    segment_nullified  <= nullified;
    segment_aborted    <= aborted;
    segment_continues  <= continues;
    segment_first_dw   <= first_dw;
    segment_last_dw    <= last_dw;
    segment_sequence   <= sequence_number;
    overflow_ends      <= overflow_end_count;
    overflow_nullified <= overflow_nullify_mask;
    overflow_aborted   <= overflow_abort_mask;
    open_after         <= valid_1 & carry_out;
    open_new           <= opens;
    open_overflow      <= decode_overflow_open;
    open_first_dw      <= last_start;
    open_length        <= last_start_length;
  end

endmodule
