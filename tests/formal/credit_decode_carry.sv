// ============================================================================
// credit_decode_carry.sv : proof harness of the carried data credits
// ============================================================================

module credit_decode_carry
  import rxdll_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset_n,
  input  logic              line_valid,
  input  logic [DWS-1:0]    line_has_data,
  input  logic [DWS*10-1:0] line_length,
  input  logic [DWS-1:0]    line_start,
  input  logic [DWS-1:0]    line_end
);

  logic [10:0] freed_data;

  rxdll_credit_decode dut (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .line_valid    (line_valid),
    .line_has_data (line_has_data),
    .line_length   (line_length),
    .line_start    (line_start),
    .line_end      (line_end),
    .freed_data    (freed_data)
  );

  // ==========================================================================
  // Legal presentations
  // ==========================================================================

  // Starts and ends alternate in DW order across presentations, because the
  // reader shows committed TLPs whole and in order. A reset leaves no TLP
  // open, and the run starts in reset.
  logic started = 1'b0;
  logic open_before;
  logic open_after;

  always_comb begin
    open_after = open_before;
    if (line_valid) begin
      for (int i = 0; i < DWS; i++) begin
        if (line_start[i]) begin
          assume (!open_after);
          open_after = 1'b1;
        end
        if (line_end[i]) begin
          assume (open_after);
          open_after = 1'b0;
        end
      end
    end
    if (!started) assume (!reset_n);
  end

  always_ff @(posedge core_clk) begin
    started     <= 1'b1;
    open_before <= reset_n & open_after;
  end

  // ==========================================================================
  // Expected credits
  // ==========================================================================

  function automatic logic [8:0] credits_of(input logic has_data, input logic [9:0] length);
    if (!has_data) return 9'd0;
    if (length == 10'd0) return 9'd256;
    return 9'(({1'b0, length} + 11'd3) >> 2);
  endfunction

  // Edge 1 copy of each presentation
  logic           valid_q;
  logic [DWS-1:0] start_q;
  logic [8:0]     credits_q [DWS];

  always_ff @(posedge core_clk) begin
    valid_q <= reset_n & line_valid;
    start_q <= line_start;
    for (int i = 0; i < DWS; i++) begin
      credits_q[i] <= credits_of(line_has_data[i], line_length[10*i +: 10]);
    end
  end

  // Edge 2: the last start of the latest presentation that holds one,
  // whether or not its TLP ended there, which is what a register loaded by
  // every such start would hold. The design loads only a start that stays
  // open, and reads the register only for an end with no start ahead of it.
  logic [8:0] latest_start;
  logic       open_carried;

  always_ff @(posedge core_clk) begin
    logic [8:0] latest;
    latest = latest_start;
    if (valid_q) begin
      for (int i = 0; i < DWS; i++) begin
        if (start_q[i]) latest = credits_q[i];
      end
    end
    if (!reset_n) begin
      latest_start <= 9'd0;
      open_carried <= 1'b0;
    end else begin
      latest_start <= latest;
      open_carried <= open_before;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Wherever the design reads the register, it holds the same value as the
  // register that every start loads
  always_comb begin
    if (started) begin
      if (dut.ends_carried) assert (open_carried);
      if (open_carried) assert (dut.carried_credits == latest_start);
    end
  end

endmodule
