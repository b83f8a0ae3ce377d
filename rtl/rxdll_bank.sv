// ============================================================================
// rxdll_bank.sv : one hardened bank partition of the staging buffer
// ============================================================================

module rxdll_bank
  import rxdll_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        pcs_valid,
  input  logic [63:0]                 pcs_column,
  input  logic [DWS-1:0]              pcs_start,
  input  logic [DWS-1:0]              pcs_end,
  input  logic [DWS-1:0]              lead_start,
  input  logic [DWS-1:0]              lead_end,
  output logic [32*CHECKERS-1:0]      lcrc_term,

  input  logic                        wr_en_even,
  input  logic                        wr_en_odd,
  input  logic [SRAM_ADDR_W-1:0]      wr_addr,

  input  logic                        rd_follow,
  input  logic                        rd_fetch_even,
  input  logic [SRAM_ADDR_W-1:0]      rd_fetch_even_addr,
  input  logic                        rd_fetch_odd,
  input  logic [SRAM_ADDR_W-1:0]      rd_fetch_odd_addr,
  input  logic                        stage_even_store,
  input  logic [1:0]                  stage_even_slot,
  input  logic                        stage_odd_store,
  input  logic [1:0]                  stage_odd_slot,
  input  logic [2:0]                  rd_select,
  output logic [63:0]                 rd_column,

  input  logic                        scan_en,
  // Chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Input capture (edge 1)
  // --------------------------------------------------------------------------

  logic           beat_valid;
  logic [63:0]    beat_column;
  logic [DWS-1:0] beat_start;
  logic [DWS-1:0] beat_end;
  logic [DWS-1:0] beat_lead_start;
  logic [DWS-1:0] beat_lead_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pcs_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_column     <= pcs_column;
    beat_start      <= pcs_start;
    beat_end        <= pcs_end;
    beat_lead_start <= lead_start;
    beat_lead_end   <= lead_end;
  end

  // --------------------------------------------------------------------------
  // LCRC terms (edge 2)
  // --------------------------------------------------------------------------

  rxdll_bank_lcrc lcrc (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .valid       (beat_valid),
    .column      (beat_column),
    .whole_start (beat_start),
    .whole_end   (beat_end),
    .lead_start  (beat_lead_start),
    .lead_end    (beat_lead_end),
    .lcrc_term   (lcrc_term)
  );

  // --------------------------------------------------------------------------
  // Column store and read path
  // --------------------------------------------------------------------------

  rxdll_bank_store store (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .column             (beat_column),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
    .rd_follow          (rd_follow),
    .rd_fetch_even      (rd_fetch_even),
    .rd_fetch_even_addr (rd_fetch_even_addr),
    .rd_fetch_odd       (rd_fetch_odd),
    .rd_fetch_odd_addr  (rd_fetch_odd_addr),
    .stage_even_store   (stage_even_store),
    .stage_even_slot    (stage_even_slot),
    .stage_odd_store    (stage_odd_store),
    .stage_odd_slot     (stage_odd_slot),
    .rd_select          (rd_select),
    .rd_column          (rd_column)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
