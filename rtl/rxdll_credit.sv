// ============================================================================
// rxdll_credit.sv : line and header credit return
// ============================================================================

module rxdll_credit
  import rxdll_pkg::*;
(
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             freed_line,
  input  logic [SEG_W-1:0] freed_headers,
  output logic             tx_credit_valid,
  output logic [6:0]       tx_credit_lines,
  output logic [6:0]       tx_credit_headers
);

  logic [1:0] lines_waiting;
  logic [1:0] headers_waiting;
  logic [2:0] lines_sum;
  logic [2:0] headers_sum;
  logic       fire;

  assign lines_sum   = {1'b0, lines_waiting} + {2'b00, freed_line};
  assign headers_sum = {1'b0, headers_waiting} + 3'(freed_headers);
  assign fire        = lines_sum[2] | headers_sum[2];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lines_waiting     <= 2'd0;
      headers_waiting   <= 2'd0;
      tx_credit_valid   <= 1'b0;
      tx_credit_lines   <= 7'd0;
      tx_credit_headers <= 7'd0;
    end else if (fire) begin
      lines_waiting     <= 2'd0;
      headers_waiting   <= 2'd0;
      tx_credit_valid   <= 1'b1;
      tx_credit_lines   <= 7'(lines_sum);
      tx_credit_headers <= 7'(headers_sum);
    end else begin
      lines_waiting     <= lines_sum[1:0];
      headers_waiting   <= headers_sum[1:0];
      tx_credit_valid   <= 1'b0;
      tx_credit_lines   <= 7'd0;
      tx_credit_headers <= 7'd0;
    end
  end

endmodule
