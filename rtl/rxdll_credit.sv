// ============================================================================
// rxdll_credit.sv : header and data credit return
// ============================================================================

module rxdll_credit
  import rxdll_pkg::*;
(
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             freed_line,
  input  logic [SEG_W-1:0] freed_headers,
  input  logic [10:0]      freed_data,
  output logic             tx_credit_valid,
  output logic [6:0]       tx_credit_headers,
  output logic [10:0]      tx_credit_data
);

  // Lines and headers wait two cycles for the data credits of the same
  // presentation, which are decoded from its header DWs
  logic             freed_line_1;
  logic             freed_line_2;
  logic [SEG_W-1:0] freed_headers_1;
  logic [SEG_W-1:0] freed_headers_2;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      freed_line_1    <= 1'b0;
      freed_line_2    <= 1'b0;
      freed_headers_1 <= '0;
      freed_headers_2 <= '0;
    end else begin
      freed_line_1    <= freed_line;
      freed_line_2    <= freed_line_1;
      freed_headers_1 <= freed_headers;
      freed_headers_2 <= freed_headers_1;
    end
  end

  // Return at four lines or four headers
  logic [1:0]  lines_waiting;
  logic [1:0]  headers_waiting;
  logic [10:0] data_waiting;
  logic [2:0]  lines_sum;
  logic [2:0]  headers_sum;
  logic [10:0] data_sum;
  logic        fire;

  assign lines_sum   = {1'b0, lines_waiting} + {2'b00, freed_line_2};
  assign headers_sum = {1'b0, headers_waiting} + 3'(freed_headers_2);
  assign data_sum    = data_waiting + freed_data;
  assign fire        = lines_sum[2] | headers_sum[2];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lines_waiting     <= 2'd0;
      headers_waiting   <= 2'd0;
      data_waiting      <= 11'd0;
      tx_credit_valid   <= 1'b0;
      tx_credit_headers <= 7'd0;
      tx_credit_data    <= 11'd0;
    end else if (fire) begin
      lines_waiting     <= 2'd0;
      headers_waiting   <= 2'd0;
      data_waiting      <= 11'd0;
      tx_credit_valid   <= 1'b1;
      tx_credit_headers <= 7'(headers_sum);
      tx_credit_data    <= data_sum;
    end else begin
      lines_waiting     <= lines_sum[1:0];
      headers_waiting   <= headers_sum[1:0];
      data_waiting      <= data_sum;
      tx_credit_valid   <= 1'b0;
      tx_credit_headers <= 7'd0;
      tx_credit_data    <= 11'd0;
    end
  end

endmodule
