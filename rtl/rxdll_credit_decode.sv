// ============================================================================
// rxdll_credit_decode.sv : data credits of TLPs leaving the buffer
// ============================================================================

module rxdll_credit_decode
  import rxdll_pkg::*;
(
  input  logic                core_clk,
  input  logic                reset_n,
  input  logic                line_valid,
  input  logic [DWS-1:0]      line_has_data,
  input  logic [DWS*10-1:0]   line_length,
  input  logic [DWS-1:0]      line_start,
  input  logic [DWS-1:0]      line_end,
  output logic [10:0]         freed_data
);

  // ==========================================================================
  // Edge 1: header fields of each presentation
  // ==========================================================================

  // The first presented DW of a TLP is its header DW 0
  logic [DWS-1:0]        start_q;
  logic [DWS-1:0]        end_q;
  logic [DWS-1:0]        has_data_q;
  logic [DWS-1:0][9:0]   length_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      start_q <= '0;
      end_q   <= '0;
    end else begin
      start_q <= line_valid ? line_start : '0;
      end_q   <= line_valid ? line_end : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DWS; i++) begin
      has_data_q[i] <= line_has_data[i];
      length_q[i]   <= line_length[10*i +: 10];
    end
  end

  // ==========================================================================
  // Edge 2: data credits of the TLPs that end in the presentation
  // ==========================================================================

  // Credits of 16 bytes, a Length of 0 meaning 1024 DWs
  logic [DWS-1:0][8:0] credits;

  always_comb begin
    for (int i = 0; i < DWS; i++) begin
      if (!has_data_q[i]) begin
        credits[i] = 9'd0;
      end else if (length_q[i] == 10'd0) begin
        credits[i] = 9'd256;
      end else begin
        credits[i] = 9'(({1'b0, length_q[i]} + 11'd3) >> 2);
      end
    end
  end

  // A TLP that starts here ends here when an end marker follows its start.
  // An end with no start ahead of it closes the TLP carried in.
  logic [DWS-1:0] ends_here;
  logic [DWS-1:0] stays_open;
  logic [DWS-1:0] end_carried;
  logic           ends_carried;

  for (genvar p = 0; p < DWS; p++) begin : g_order
    localparam logic [DWS-1:0] FROM = ~DWS'((1 << p) - 1);
    localparam logic [DWS-1:0] UPTO = DWS'((2 << p) - 1);

    assign ends_here[p]   = start_q[p] & (|(end_q & FROM));
    assign stays_open[p]  = start_q[p] & ~(|(end_q & FROM));
    assign end_carried[p] = end_q[p] & ~(|(start_q & UPTO));
  end

  assign ends_carried = |end_carried;

  // The TLP whose start went out in an earlier presentation
  logic [8:0] carried_credits;

  // Sum as a balanced tree of four levels
  logic [15:0][10:0] level1_in;
  logic [7:0][10:0]  level1;
  logic [3:0][10:0]  level2;
  logic [1:0][10:0]  level3;
  logic [10:0]       level4;

  always_comb begin
    for (int i = 0; i < DWS; i++) begin
      level1_in[i] = ends_here[i] ? 11'(credits[i]) : 11'd0;
    end
    for (int i = 0; i < 8; i++) begin
      level1[i] = level1_in[2*i] + level1_in[2*i + 1];
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = level1[2*i] + level1[2*i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = level2[2*i] + level2[2*i + 1];
    end
    level4 = level3[0] + level3[1];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      freed_data      <= 11'd0;
      carried_credits <= 9'd0;
    end else begin
      freed_data <= level4 + (ends_carried ? 11'(carried_credits) : 11'd0);
      for (int i = 0; i < DWS; i++) begin
        if (stays_open[i]) begin
          carried_credits <= credits[i];
        end
      end
    end
  end

endmodule
