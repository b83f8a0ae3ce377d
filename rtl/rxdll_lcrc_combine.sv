// ============================================================================
// rxdll_lcrc_combine.sv : bank LCRC terms summed and checked
// ============================================================================

module rxdll_lcrc_combine
  import rxdll_pkg::*;
(
  input  logic                            core_clk,

  input  logic [BANKS*CHECKERS*32-1:0]    lcrc_term,
  input  logic [CHECKERS-1:0]             segment_ends,
  input  logic [CHECKERS*4-1:0]           segment_last_dw,

  input  logic                            check_valid,
  input  logic                            check_carried,
  input  logic [CHECKERS-1:0]             check_continues,

  output logic [CHECKERS-1:0]             lcrc_ok
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  typedef logic [DWS-1:0][31:0] residue_table_t;

  function automatic residue_table_t residue_table();
    residue_table_t table_value;
    for (int e = 0; e < DWS; e++) begin
      table_value[e] = crc_residue_at(e);
    end
    return table_value;
  endfunction

  localparam residue_table_t RESIDUE_AT  = residue_table();
  localparam crc_rows_t      BEAT_FACTOR = crc_matrix(DWS);

  // ==========================================================================
  // Edge 3: bank terms moved to the end of the beat
  // ==========================================================================

  logic [31:0] product [CHECKERS][BANKS];
  logic [31:0] expected [CHECKERS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam crc_rows_t POSITION_FACTOR = crc_matrix(14 - 2 * k);

    for (genvar c = 0; c < CHECKERS; c++) begin : g_checker
      always_ff @(posedge core_clk) begin
        product[c][k] <= crc_apply(POSITION_FACTOR, lcrc_term[(k*CHECKERS + c)*32 +: 32]);
      end
    end
  end

  // Residue of the segment's LCRC DW, folded into the sum so that a pass reads zero
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHECKERS; c++) begin
      if (segment_ends[c]) begin
        expected[c] <= RESIDUE_AT[segment_last_dw[c*4 +: 4]];
      end else begin
        expected[c] <= 32'h0;
      end
    end
  end

  // ==========================================================================
  // Cycle 3: sums and compare
  // ==========================================================================

  // Holds M^16 times the sum of the TLP left open, so the loop carries no matrix ahead of the XOR
  logic [31:0] remainder;
  logic [31:0] sum [CHECKERS];
  logic [31:0] carried_sum;

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      sum[c] = expected[c];
      for (int k = 0; k < BANKS; k++) begin
        sum[c] = sum[c] ^ product[c][k];
      end
    end
    sum[0] = sum[0] ^ (remainder & {32{check_carried}});
  end

  always_comb begin
    for (int c = 0; c < CHECKERS; c++) begin
      lcrc_ok[c] = (sum[c] == 32'h0);
    end
  end

  always_comb begin
    carried_sum = 32'h0;
    for (int c = 0; c < CHECKERS; c++) begin
      carried_sum = carried_sum | (sum[c] & {32{check_continues[c]}});
    end
  end

  // Edge 4: remainder moves on valid beats only
  always_ff @(posedge core_clk) begin
    if (check_valid) begin
      remainder <= crc_apply(BEAT_FACTOR, carried_sum);
    end
  end

endmodule
