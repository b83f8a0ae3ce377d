// ============================================================================
// rxdll_pkg.sv : sizes, LCRC constants and matrix functions
// ============================================================================

package rxdll_pkg;

  // Sizing
  localparam int CHECKERS         = 3;
  localparam int BANKS            = 8;
  localparam int DWS              = 16;
  localparam int LINES            = 512;
  localparam int LINE_W           = 9;
  localparam int PTR_W            = 10;
  localparam int SRAM_ADDR_W      = 8;
  localparam int COMMIT_DEPTH     = 128;
  localparam int DW_ADDR_W        = 13;
  localparam int STAGE_SLOTS      = 4;
  localparam int SEG_W            = $clog2(CHECKERS + 1);

  // Scan
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 28;

  // LCRC: CRC-32, reflected form
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] LCRC_RESIDUE       = 32'hDEBB20E3;

  // Seed moved back over the two zero bytes ahead of the sequence number
  localparam logic [31:0] LCRC_STP_SEED      = 32'h9A1C9D90;

  typedef logic [31:0][31:0] crc_rows_t;

  function automatic logic [31:0] crc_bit_step(input logic [31:0] value);
    return (value >> 1) ^ (value[0] ? CRC_POLY_REFLECTED : 32'h0);
  endfunction

  // Rows of the matrix that advances the register over n zero DWs
  function automatic crc_rows_t crc_matrix(input int dws);
    crc_rows_t rows;
    logic [31:0] column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'h1 << i;
      for (int step = 0; step < 32 * dws; step++) begin
        column = crc_bit_step(column);
      end
      for (int j = 0; j < 32; j++) begin
        rows[j] = rows[j] | ({31'h0, column[j]} << i);
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] crc_apply(input crc_rows_t rows, input logic [31:0] value);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(value & rows[j]);
    end
    return result;
  endfunction

  // Residue as seen at the end of the beat when the LCRC DW sits at position last_dw
  function automatic logic [31:0] crc_residue_at(input int last_dw);
    logic [31:0] value;
    value = LCRC_RESIDUE;
    for (int step = 0; step < 32 * (DWS - 1 - last_dw); step++) begin
      value = crc_bit_step(value);
    end
    return value;
  endfunction

  // Each token function reads only its own field of the DW.
  /* verilator lint_off UNUSEDSIGNAL */

  // CRC word of an STP token: the sequence number bytes, with the seed folded in
  function automatic logic [31:0] crc_stp_word(input logic [31:0] token);
    return {token[31:24], 4'b0000, token[23:20], 16'h0000} ^ LCRC_STP_SEED;
  endfunction

  // STP token fields
  function automatic logic [10:0] stp_length(input logic [31:0] token);
    return token[14:4];
  endfunction

  function automatic logic [11:0] stp_sequence(input logic [31:0] token);
    return {token[23:20], token[31:24]};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
