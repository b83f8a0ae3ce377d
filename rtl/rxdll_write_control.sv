// ============================================================================
// rxdll_write_control.sv : write pointer loop and SRAM write controls
// ============================================================================

module rxdll_write_control
  import rxdll_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            reset_n,

  input  logic                            verdict_valid,
  input  logic                            verdict_hold,
  input  logic                            verdict_rewind,
  input  logic                            verdict_carried,
  input  logic [CHECKERS-1:0]             verdict_accept,
  input  logic [CHECKERS*4-1:0]           verdict_first_dw,
  input  logic [CHECKERS*4-1:0]           verdict_last_dw,
  input  logic                            verdict_open_after,
  input  logic                            verdict_open_new,
  input  logic                            verdict_shared,
  input  logic [3:0]                      verdict_open_first_dw,
  input  logic [7:0]                      verdict_open_span,

  output logic                            wr_en_even,
  output logic                            wr_en_odd,
  output logic [SRAM_ADDR_W-1:0]          wr_addr,
  output logic [CHECKERS-1:0]             cq_push,
  output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_first,
  output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_last,

  output logic [PTR_W-1:0]                wp,
  output logic                            wrote,
  output logic [LINE_W-1:0]               wrote_line,
  output logic                            rewound,
  output logic                            open_valid,
  output logic [DW_ADDR_W-1:0]            open_first,
  output logic [LINE_W-1:0]               open_last_line
);

  // ==========================================================================
  // Cycle 4: write line
  // ==========================================================================

  // Candidates for the rewound pointer are registered when the TLP opens, so only wp itself is in the loop
  logic [PTR_W-1:0]   rewind_target;
  logic [PTR_W-1:0]   rewind_target_next;
  logic [PTR_W-1:0]   write_pointer;
  logic [LINE_W-1:0]  write_line;
  logic               write_enable;

  // A held beat is never written, not even at a rewind target. With the
  // buffer full that target can be the oldest line the reader still needs.
  // A beat that keeps nothing (no TLP accepted in it, none open after it)
  // is not written either. Its line would only retire, and with the reader
  // stalled a stream of such beats would fill the buffer.
  logic keeps;

  assign keeps         = (|verdict_accept) | verdict_open_after;
  assign write_pointer = verdict_rewind ? rewind_target : wp;
  assign write_line    = write_pointer[LINE_W-1:0];
  assign write_enable  = verdict_valid & ~verdict_hold & keeps;

  assign wr_en_even = write_enable & ~write_line[0];
  assign wr_en_odd  = write_enable & write_line[0];
  assign wr_addr    = write_line[LINE_W-1:1];

  // Commit queue entries, packed from entry 0
  always_comb begin
    logic [SEG_W-1:0] slot;
    slot          = '0;
    cq_push       = '0;
    cq_push_first = '0;
    cq_push_last  = '0;

    // Entry positions are matched as constants, so no select has a variable
    // index: a signed variable part-select was simulated wrongly once the
    // RTL had passed through Yosys for the mutation runs.
    for (int c = 0; c < CHECKERS; c++) begin
      if (verdict_accept[c]) begin
        for (int entry = 0; entry < CHECKERS; entry++) begin
          if (slot == SEG_W'(entry)) begin
            cq_push[entry] = 1'b1;
            if (c == 0 && verdict_carried) begin
              cq_push_first[entry*DW_ADDR_W +: DW_ADDR_W] = open_first;
            end else begin
              cq_push_first[entry*DW_ADDR_W +: DW_ADDR_W] = {write_line, verdict_first_dw[c*4 +: 4]};
            end
            cq_push_last[entry*DW_ADDR_W +: DW_ADDR_W] = {write_line, verdict_last_dw[c*4 +: 4]};
          end
        end
        slot = slot + SEG_W'(1);
      end
    end
  end

  // ==========================================================================
  // Edge 5: pointer, open TLP record
  // ==========================================================================

  logic [PTR_W-1:0] wp_next;

  always_comb begin
    if (verdict_rewind && !write_enable) begin
      wp_next = rewind_target;
    end else if (verdict_rewind) begin
      wp_next = rewind_target_next;
    end else if (write_enable) begin
      wp_next = wp + PTR_W'(1);
    end else begin
      wp_next = wp;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      wp         <= '0;
      wrote      <= 1'b0;
      rewound    <= 1'b0;
      open_valid <= 1'b0;
    end else begin
      wp      <= wp_next;
      wrote   <= write_enable;
      rewound <= verdict_rewind;
      if (verdict_valid) begin
        open_valid <= verdict_open_after;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    wrote_line <= write_line;
  end

  // A TLP that opens in a held beat takes the pointer left by the beat as its
  // first line, which is the line the next written beat goes to
  always_ff @(posedge core_clk) begin
    if (verdict_valid && verdict_open_new) begin
      open_first         <= {write_line, verdict_open_first_dw};
      open_last_line     <= write_line + LINE_W'(verdict_open_span);
      rewind_target      <= write_pointer + PTR_W'(verdict_shared);
      rewind_target_next <= write_pointer + PTR_W'(verdict_shared) + PTR_W'(1);
    end
  end

endmodule
