// ============================================================================
// rxdll_segment_decode.sv : TLP segments and checkers of one beat
// ============================================================================

module rxdll_segment_decode
  import rxdll_pkg::*;
(
  input  logic                    valid,
  input  logic [DWS-1:0]          start,
  input  logic [DWS-1:0]          end_,
  input  logic                    carry_in,
  output logic [DWS-1:0]          in_tlp,
  output logic [DWS*SEG_W-1:0]    seg_index,
  output logic [CHECKERS-1:0]     active,
  output logic [CHECKERS*4-1:0]   first_dw,
  output logic [CHECKERS*4-1:0]   last_dw,
  output logic [CHECKERS-1:0]     starts,
  output logic [CHECKERS-1:0]     ends,
  output logic [2:0]              overflow_ends,
  output logic                    overflow_open,
  output logic                    carry_out
);

  localparam int LEVELS = CHECKERS + 1;

  logic [DWS-1:0] marker;
  logic [DWS-1:0] open_before;
  logic [DWS-1:0] begins;

  assign marker = start | end_;

  // In a TLP ahead of each DW: the latest marker decides, else the carry.
  // Written as a flat priority so that no chain runs across the beat.
  for (genvar p = 0; p < DWS; p++) begin : g_open
    localparam logic [DWS-1:0] BEFORE = DWS'((1 << p) - 1);

    logic [DWS-1:0] opened_by;

    for (genvar q = 0; q < DWS; q++) begin : g_from
      localparam logic [DWS-1:0] BETWEEN = DWS'(((1 << p) - 1) & ~((2 << q) - 1));

      if (q < p) begin : g_ahead
        assign opened_by[q] = start[q] & ~|(marker & BETWEEN);
      end else begin : g_behind
        assign opened_by[q] = 1'b0;
      end
    end

    assign open_before[p] = |opened_by | (carry_in & ~|(marker & BEFORE));
  end

  assign in_tlp = {DWS{valid}} & (open_before | start);

  // Segment begins: an STP token, or DW 0 of a beat that opens inside a TLP
  always_comb begin
    begins    = start & {DWS{valid}};
    begins[0] = valid & (start[0] | carry_in);
  end

  // Begins counted as a thermometer, saturating past the last checker:
  // ahead[k][p] is set where at least k segments begin before DW p.
  logic [DWS-1:0] ahead [LEVELS + 1];
  logic [DWS-1:0] upto  [LEVELS + 1];

  assign ahead[0] = '1;
  assign upto[0]  = '1;

  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    for (genvar p = 0; p < DWS; p++) begin : g_dw
      localparam logic [DWS-1:0] BEFORE = DWS'((1 << p) - 1);

      assign ahead[k][p] = |(begins & ahead[k-1] & BEFORE);
    end

    assign upto[k] = ahead[k] | (begins & ahead[k-1]);
  end

  // Segment of every DW
  logic [DWS-1:0] in_segment [CHECKERS];

  for (genvar c = 0; c < CHECKERS; c++) begin : g_member
    assign in_segment[c] = in_tlp & upto[c+1] & ~upto[c+2];
  end

  always_comb begin
    for (int p = 0; p < DWS; p++) begin
      seg_index[p*SEG_W +: SEG_W] = SEG_W'(CHECKERS);
      for (int c = 0; c < CHECKERS; c++) begin
        if (in_segment[c][p]) begin
          seg_index[p*SEG_W +: SEG_W] = SEG_W'(c);
        end
      end
    end
  end

  // Bounds of each checked segment
  for (genvar c = 0; c < CHECKERS; c++) begin : g_bounds
    logic [DWS-1:0] first_onehot;
    logic [DWS-1:0] last_onehot;

    assign first_onehot = begins & ahead[c] & ~ahead[c+1];
    assign last_onehot  = in_segment[c] & ~{1'b0, in_segment[c][DWS-1:1]};

    assign active[c] = |first_onehot;
    assign starts[c] = |(first_onehot & start);
    assign ends[c]   = |(last_onehot & end_);

    always_comb begin
      first_dw[c*4 +: 4] = 4'd0;
      last_dw[c*4 +: 4]  = 4'd0;
      for (int p = 0; p < DWS; p++) begin
        if (first_onehot[p]) begin
          first_dw[c*4 +: 4] = first_dw[c*4 +: 4] | 4'(p);
        end
        if (last_onehot[p]) begin
          last_dw[c*4 +: 4] = last_dw[c*4 +: 4] | 4'(p);
        end
      end
    end
  end

  // TLPs beyond the last checker
  logic [DWS-1:0] end_beyond;

  assign end_beyond = {DWS{valid}} & end_ & open_before & upto[LEVELS];

  always_comb begin
    overflow_ends = 3'd0;
    for (int p = 0; p < DWS; p++) begin
      overflow_ends = overflow_ends + {2'd0, end_beyond[p]};
    end
  end

  assign carry_out     = valid ? ((open_before[DWS-1] | start[DWS-1]) & ~end_[DWS-1]) : carry_in;
  assign overflow_open = valid & carry_out & upto[LEVELS][DWS-1];

endmodule
