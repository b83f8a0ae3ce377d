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

  logic [DWS-1:0] marker;
  logic [DWS-1:0] open_before;
  logic [DWS-1:0] begins;
  logic [4:0]     begun [DWS];

  assign marker = start | end_;

  // In a TLP ahead of each DW: the latest marker decides, else the carry
  always_comb begin
    for (int p = 0; p < DWS; p++) begin
      open_before[p] = carry_in;
      for (int q = 0; q < p; q++) begin
        if (marker[q]) begin
          open_before[p] = start[q];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < DWS; p++) begin
      in_tlp[p] = valid & (open_before[p] | start[p]);
    end
  end

  // Segment begins: an STP token, or DW 0 of a beat that opens inside a TLP
  always_comb begin
    begins = start & {DWS{valid}};
    begins[0] = valid & (start[0] | carry_in);
  end

  // Segments begun up to and including each DW
  always_comb begin
    for (int p = 0; p < DWS; p++) begin
      begun[p] = 5'd0;
      for (int q = 0; q <= p; q++) begin
        begun[p] = begun[p] + {4'd0, begins[q]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < DWS; p++) begin
      if (in_tlp[p] && begun[p] <= 5'(CHECKERS)) begin
        seg_index[p*SEG_W +: SEG_W] = SEG_W'(begun[p] - 5'd1);
      end else begin
        seg_index[p*SEG_W +: SEG_W] = SEG_W'(CHECKERS);
      end
    end
  end

  // Bounds of each checked segment
  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      active[c] = 1'b0;
      first_dw[c*4 +: 4] = 4'd0;
      last_dw[c*4 +: 4] = 4'd0;
      starts[c] = 1'b0;
      ends[c] = 1'b0;
      for (int p = DWS - 1; p >= 0; p--) begin
        if (begins[p] && begun[p] == 5'(c + 1)) begin
          active[c] = 1'b1;
          first_dw[c*4 +: 4] = 4'(p);
          starts[c] = start[p];
        end
      end
      for (int p = 0; p < DWS; p++) begin
        if (in_tlp[p] && begun[p] == 5'(c + 1)) begin
          last_dw[c*4 +: 4] = 4'(p);
          ends[c] = end_[p];
        end
      end
    end
  end

  // TLPs beyond the last checker
  always_comb begin
    overflow_ends = 3'd0;
    for (int p = 0; p < DWS; p++) begin
      if (valid && end_[p] && open_before[p] && begun[p] > 5'(CHECKERS)) begin
        overflow_ends = overflow_ends + 3'd1;
      end
    end
  end

  always_comb begin
    carry_out = valid ? ((open_before[DWS-1] | start[DWS-1]) & ~end_[DWS-1]) : carry_in;
    overflow_open = valid & carry_out & (begun[DWS-1] > 5'(CHECKERS));
  end

endmodule
