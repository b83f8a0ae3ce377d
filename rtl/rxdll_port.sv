// ============================================================================
// rxdll_port.sv : east-end port register and two-line skid
// ============================================================================

module rxdll_port
  import rxdll_pkg::*;
(
  input  logic                core_clk,
  input  logic                reset_n,
  input  logic                line_valid,
  input  logic [DWS*32-1:0]   line_column,
  input  logic [DWS-1:0]      line_mask,
  input  logic [DWS-1:0]      line_start,
  input  logic [DWS-1:0]      line_end,
  input  logic                rd_ready,
  output logic                rd_valid,
  output logic [DWS*32-1:0]   rd_data,
  output logic [DWS-1:0]      rd_start,
  output logic [DWS-1:0]      rd_end,
  output logic [1:0]          occupancy
);

  localparam int LINE_BITS = DWS * 32 + 2 * DWS;

  logic [LINE_BITS-1:0] incoming;
  logic [LINE_BITS-1:0] port_line;
  logic [LINE_BITS-1:0] skid0_line;
  logic [LINE_BITS-1:0] skid1_line;
  logic                 skid0_valid;
  logic                 skid1_valid;
  logic                 advance;

  // Presented DWs only
  always_comb begin
    for (int i = 0; i < DWS; i++) begin
      incoming[32*i +: 32] = line_column[32*i +: 32] & {32{line_mask[i]}};
    end
    incoming[DWS*32 +: DWS]       = line_start;
    incoming[DWS*32 + DWS +: DWS] = line_end;
  end

  // rd_ready steers only these registers
  assign advance = !rd_valid || rd_ready;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rd_valid    <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else if (advance) begin
      rd_valid    <= skid0_valid || line_valid;
      skid0_valid <= skid0_valid && (skid1_valid || line_valid);
      skid1_valid <= skid1_valid && line_valid;
    end else begin
      skid0_valid <= skid0_valid || line_valid;
      skid1_valid <= skid1_valid || (skid0_valid && line_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      port_line  <= skid0_valid ? skid0_line : incoming;
      skid0_line <= skid1_valid ? skid1_line : incoming;
      skid1_line <= incoming;
    end else begin
      if (!skid0_valid) begin
        skid0_line <= incoming;
      end
      if (!skid1_valid) begin
        skid1_line <= incoming;
      end
    end
  end

  assign rd_data   = port_line[DWS*32-1:0];
  assign rd_start  = port_line[DWS*32 +: DWS];
  assign rd_end    = port_line[DWS*32 + DWS +: DWS];
  assign occupancy = 2'({1'b0, rd_valid} + {1'b0, skid0_valid} + {1'b0, skid1_valid});

  // The reader issues against this count, so a fourth line never arrives
  always_ff @(posedge core_clk) begin
    if (reset_n) begin
      assert (!(line_valid && !advance && skid1_valid))
        else $error("rxdll_port: line arrived with no free place");
    end
  end

endmodule
