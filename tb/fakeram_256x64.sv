// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 SRAM macro
// ============================================================================

// A write replaces the word and leaves the read data as it was. A read
// (ce without we) shows the word after the edge and holds it until the
// next read. The kit's model ORs writes and drives X when idle instead.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
