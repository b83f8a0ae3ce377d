// ============================================================================
// rxdll_read_control.sv : head line, presentation, fetch and staging control
// ============================================================================

module rxdll_read_control
  import rxdll_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              reset_n,
  input  logic [PTR_W-1:0]                  wp,
  input  logic                              wrote,
  input  logic [LINE_W-1:0]                 wrote_line,
  input  logic                              rewound,
  input  logic                              open_valid,
  input  logic [LINE_W-1:0]                 open_first_line,
  input  logic [LINE_W-1:0]                 open_last_line,
  input  logic                              wr_en_even,
  input  logic                              wr_en_odd,
  input  logic [SRAM_ADDR_W-1:0]            wr_addr,
  input  logic [CHECKERS:0]                 window_valid,
  input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_first,
  input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_last,
  input  logic [1:0]                        occupancy,
  output logic [SEG_W-1:0]                  pop,
  output logic                              retire,
  output logic                              present,
  output logic [DWS-1:0]                    present_mask,
  output logic [DWS-1:0]                    present_start,
  output logic [DWS-1:0]                    present_end,
  output logic                              rd_follow,
  output logic                              rd_fetch_even,
  output logic [SRAM_ADDR_W-1:0]            rd_fetch_even_addr,
  output logic                              rd_fetch_odd,
  output logic [SRAM_ADDR_W-1:0]            rd_fetch_odd_addr,
  output logic                              stage_even_store,
  output logic [1:0]                        stage_even_slot,
  output logic                              stage_odd_store,
  output logic [1:0]                        stage_odd_slot,
  output logic [2:0]                        rd_select,
  output logic [PTR_W-1:0]                  rel
);

  localparam int WINDOW = CHECKERS + 1;

  // ==========================================================================
  // State
  // ==========================================================================

  // Head line (rel) and its neighbours, kept as registers for the compares
  logic [LINE_W-1:0] head;
  logic [LINE_W-1:0] head_before;
  logic [LINE_W-1:0] head_after;
  logic [1:0]        head_slot;
  logic              continuing;

  // Line on rd_column this cycle
  logic              issue_q;
  logic              from_sram_q;
  logic              from_odd_q;

  // Reads acting this cycle, and stores acting this cycle
  logic              follow_q;
  logic              fetch_even_q;
  logic              fetch_odd_q;
  logic [1:0]        fetch_even_slot_q;
  logic [1:0]        fetch_odd_slot_q;
  logic              even_store_q;
  logic              odd_store_q;
  logic [1:0]        even_slot_q;
  logic [1:0]        odd_slot_q;
  logic              wr_en_even_q;
  logic              wr_en_odd_q;

  // Staging slot k holds the line of the window [rel, rel+3] with low bits k
  logic [3:0]        staged;

  assign head      = rel[LINE_W-1:0];
  assign head_slot = rel[1:0];

  // ==========================================================================
  // Commit window against the head line
  // ==========================================================================

  logic [WINDOW-1:0] first_at_head;
  logic [WINDOW-1:0] last_at_head;
  logic [WINDOW-1:0] stp_at_end;
  logic [WINDOW-1:0] lcrc_at_start;
  logic [3:0]        first_dw [WINDOW];
  logic [3:0]        last_dw  [WINDOW];

  // The first presented DW follows the STP token and the last one precedes
  // the LCRC DW, so a token at DW 15 or DW 0 moves the line by one.
  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      logic [LINE_W-1:0] first_line;
      logic [LINE_W-1:0] last_line;
      first_line       = window_first[e*DW_ADDR_W + 4 +: LINE_W];
      last_line        = window_last[e*DW_ADDR_W + 4 +: LINE_W];
      first_dw[e]      = window_first[e*DW_ADDR_W +: 4];
      last_dw[e]       = window_last[e*DW_ADDR_W +: 4];
      stp_at_end[e]    = &first_dw[e];
      lcrc_at_start[e] = ~|last_dw[e];
      first_at_head[e] = stp_at_end[e] ? (first_line == head_before) : (first_line == head);
      last_at_head[e]  = lcrc_at_start[e] ? (last_line == head_after) : (last_line == head);
    end
  end

  // ==========================================================================
  // Presentation of the head line
  // ==========================================================================

  // The line on rd_column was selected a cycle ahead. Whether it goes out is
  // decided now, against the same commit window and open record as its mask,
  // so a TLP resolved at this edge is already included.
  logic [4:0]        wp_at;
  logic head_written;
  logic after_written;
  logic committed_head;
  logic first_in_head;
  logic pending_head;
  logic long_head;
  logic present_head;
  logic head_rewritten;
  logic even_read_ok;
  logic odd_read_ok;
  logic confirm;

  // Where wp lies against the head, by equality rather than a subtract
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      wp_at[j] = wp == rel + PTR_W'(j);
    end
  end

  assign head_written   = ~wp_at[0];
  assign after_written  = ~wp_at[0] & ~wp_at[1];
  assign committed_head = window_valid[0] & (continuing | first_at_head[0]);
  assign first_in_head  = |(window_valid[CHECKERS-1:0] & first_at_head[CHECKERS-1:0]);
  assign pending_head   = open_valid & (open_first_line == head);
  // The open TLP ends within 7 lines when its last line lies in the head's
  // block of eight lines at or after the head, or in the next block before
  // the head's offset. This avoids a subtract on a late path.
  logic [LINE_W-4:0] head_block_after;

  assign head_block_after = head[LINE_W-1:3] + 1'b1;
  assign long_head        = ~(((open_last_line[LINE_W-1:3] == head[LINE_W-1:3]) & (open_last_line[2:0] >= head[2:0]))
                            | ((open_last_line[LINE_W-1:3] == head_block_after) & (open_last_line[2:0] < head[2:0])));
  assign present_head   = head_written & (first_in_head | (committed_head & (~pending_head | long_head)));

  // A rewind onto the head replaces the line that was selected
  assign head_rewritten = rewound & (wrote_line == head);
  assign even_read_ok   = even_store_q & ~wr_en_even_q;
  assign odd_read_ok    = odd_store_q & ~wr_en_odd_q;
  assign confirm        = issue_q & present_head & ~head_rewritten
                        & (~from_sram_q | (from_odd_q ? odd_read_ok : even_read_ok));
  assign present        = confirm;

  // DW masks and markers
  always_comb begin
    present_mask  = '0;
    present_start = '0;
    present_end   = '0;
    for (int e = 0; e < CHECKERS; e++) begin
      for (int i = 0; i < DWS; i++) begin
        logic lower;
        logic upper;
        lower = (e == 0 && continuing) || (first_at_head[e] && (stp_at_end[e] || 4'(i) > first_dw[e]));
        upper = !last_at_head[e] || lcrc_at_start[e] || 4'(i) < last_dw[e];
        if (window_valid[e] && lower && upper) begin
          present_mask[i] = 1'b1;
        end
        if (window_valid[e] && first_at_head[e] && 4'(i) == first_dw[e] + 4'd1) begin
          present_start[i] = 1'b1;
        end
        if (window_valid[e] && last_at_head[e] && 4'(i) == last_dw[e] - 4'd1) begin
          present_end[i] = 1'b1;
        end
      end
    end
  end

  // Entries whose last presented DW goes out now
  always_comb begin
    pop = '0;
    for (int e = 0; e < CHECKERS; e++) begin
      if (confirm && window_valid[e] && last_at_head[e]) begin
        pop = pop + SEG_W'(1);
      end
    end
  end

  // At most one line retires per cycle, with or without a presentation
  assign retire = head_written & ~pending_head & (confirm | ~committed_head);

  // The first entry that survives the pops spans into the next line when
  // it covers part of the head line
  logic survivor_spans;

  always_comb begin
    survivor_spans = 1'b0;
    for (int k = 0; k <= CHECKERS; k++) begin
      if (pop == SEG_W'(k)) begin
        survivor_spans = window_valid[k] & (first_at_head[k] | (k == 0 && continuing));
      end
    end
  end

  // ==========================================================================
  // Line selected for the next cycle
  // ==========================================================================

  // Any written head line is selected, since a verdict at the next edge may
  // make it presentable
  logic       candidate;
  logic [1:0] candidate_slot;
  logic       continuing_next;

  always_comb begin
    if (retire) begin
      candidate       = after_written;
      candidate_slot  = head_slot + 2'd1;
      continuing_next = survivor_spans;
    end else begin
      candidate       = head_written;
      candidate_slot  = head_slot;
      continuing_next = continuing & ~confirm;
    end
  end

  // ==========================================================================
  // Reads acting this cycle and their stores
  // ==========================================================================

  logic       readback_even;
  logic       readback_odd;
  logic [1:0] even_slot;
  logic [1:0] odd_slot;
  logic [LINE_W-1:0] target_offset;
  logic       target_in_window;
  logic [1:0] slot_offset [4];
  logic [3:0] stale;
  logic [3:0] freed;

  assign readback_even = follow_q & wrote & ~wrote_line[0];
  assign readback_odd  = follow_q & wrote & wrote_line[0];
  assign even_slot     = readback_even ? wrote_line[1:0] : fetch_even_slot_q;
  assign odd_slot      = readback_odd ? wrote_line[1:0] : fetch_odd_slot_q;

  // A rewind makes every staged or fetched line at or after its target stale
  assign target_offset    = wrote_line - head;
  assign target_in_window = target_offset < LINE_W'(4);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_offset[k] = 2'(k) - head_slot;
      stale[k]       = rewound & target_in_window & (slot_offset[k] >= target_offset[1:0]);
      freed[k]       = retire & (2'(k) == head_slot);
    end
  end

  // A readback may land outside the window, where its slot belongs to
  // another line. The line read back after a rewind is the target itself
  // and stays good. A rewind that wrote nothing leaves the target's old
  // content, so a read of the target is dropped as well.
  logic even_beyond;
  logic odd_beyond;

  assign even_beyond      = (slot_offset[even_slot] > target_offset[1:0])
                          | (~wrote & (slot_offset[even_slot] == target_offset[1:0]));
  assign odd_beyond       = (slot_offset[odd_slot] > target_offset[1:0])
                          | (~wrote & (slot_offset[odd_slot] == target_offset[1:0]));
  assign stage_even_store = (readback_even ? target_in_window : fetch_even_q)
                          & ~(rewound & target_in_window & even_beyond)
                          & ~freed[even_slot];
  assign stage_odd_store  = (readback_odd ? target_in_window : fetch_odd_q)
                          & ~(rewound & target_in_window & odd_beyond)
                          & ~freed[odd_slot];
  assign stage_even_slot  = even_slot;
  assign stage_odd_slot   = odd_slot;

  // ==========================================================================
  // Staging slots
  // ==========================================================================

  logic [3:0] stored;
  logic [3:0] staged_next;
  logic [3:0] reading;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stored[k]       = (even_read_ok & (even_slot_q == 2'(k))) | (odd_read_ok & (odd_slot_q == 2'(k)));
      staged_next[k]  = (staged[k] | stored[k]) & ~stale[k] & ~freed[k];
      reading[k]      = (stage_even_store & (even_slot == 2'(k))) | (stage_odd_store & (odd_slot == 2'(k)));
    end
  end

  // ==========================================================================
  // Issue for the next cycle
  // ==========================================================================

  logic room;
  logic from_slot;
  logic from_sram;
  logic issue;

  // Lines issued now and last cycle may both still arrive at the east end
  assign room      = ({1'b0, occupancy} + {2'b00, issue_q}) <= 3'd2;
  assign from_slot = staged_next[candidate_slot];
  assign from_sram = reading[candidate_slot];
  assign issue     = candidate & room & (from_slot | from_sram);
  assign rd_select = from_slot ? {1'b0, candidate_slot} : {2'b10, candidate_slot[0]};

  // ==========================================================================
  // Fetches and readback for the next cycle
  // ==========================================================================

  logic [LINE_W-3:0]  window_base;
  logic [LINE_W-3:0]  window_base_next;
  logic [3:0]         written;
  logic [3:0]         wanted;
  logic [2:0]         rank [4];
  logic               pick_even;
  logic               pick_odd;

  assign window_base      = head[LINE_W-1:2];
  assign window_base_next = window_base + 1'b1;

  // Lines written and not staged, in the window after this cycle's retire.
  // A read in flight is asked again only when the write at the next edge
  // takes its SRAM.
  logic [1:0] write_next;

  assign write_next = {wr_en_odd, wr_en_even};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      written[k]   = freed[k] ? ~|wp_at : ~|(wp_at[3:0] & ~(4'hE << slot_offset[k]));
      wanted[k]    = written[k] & ~staged_next[k] & ~(reading[k] & ~write_next[k[0]]);
      rank[k]      = freed[k] ? 3'd4 : {1'b0, slot_offset[k]};
    end
  end

  // Oldest wanted line of each parity
  assign pick_even = wanted[2] & (~wanted[0] | (rank[2] < rank[0]));
  assign pick_odd  = wanted[3] & (~wanted[1] | (rank[3] < rank[1]));

  assign rd_fetch_even      = wanted[0] | wanted[2];
  assign rd_fetch_odd       = wanted[1] | wanted[3];
  assign rd_fetch_even_addr = {((pick_even ? 2'd2 : 2'd0) < head_slot || freed[pick_even ? 2 : 0])
                               ? window_base_next : window_base, pick_even};
  assign rd_fetch_odd_addr  = {((pick_odd ? 2'd3 : 2'd1) < head_slot || freed[pick_odd ? 3 : 1])
                               ? window_base_next : window_base, pick_odd};

  // A readback takes the place of the fetch on its SRAM. It is asked for
  // when the line written at the next edge lands in the window and no older
  // line of that SRAM is wanted. Newer lines do not count, because after a
  // rewind they are stale. Only a compare and a few gates follow wr_addr,
  // since the path goes on across the spine to the bank registers.
  logic [LINE_W-1:0] write_line;
  logic [LINE_W-1:0] window_line [5];
  logic [2:0]        wanted_at;
  logic [4:0]        follow_at;
  logic [4:0]        write_at;

  assign write_line = {wr_addr, wr_en_odd};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      window_line[j] = head + LINE_W'(j);
    end
    for (int j = 0; j < 3; j++) begin
      wanted_at[j] = wanted[head_slot + 2'(j)];
    end
  end

  // Position j counts from the head before this cycle's retire
  assign follow_at[0] = ~retire;
  assign follow_at[1] = 1'b1;
  assign follow_at[2] = retire | ~wanted_at[0];
  assign follow_at[3] = ~wanted_at[1];
  assign follow_at[4] = retire & ~wanted_at[2];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      write_at[j] = write_line == window_line[j];
    end
  end

  assign rd_follow = (wr_en_even | wr_en_odd) & |(write_at & follow_at);

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rel          <= '0;
      head_before  <= '1;
      head_after   <= LINE_W'(1);
      continuing   <= 1'b0;
      issue_q      <= 1'b0;
      follow_q     <= 1'b0;
      fetch_even_q <= 1'b0;
      fetch_odd_q  <= 1'b0;
      even_store_q <= 1'b0;
      odd_store_q  <= 1'b0;
      wr_en_even_q <= 1'b0;
      wr_en_odd_q  <= 1'b0;
      staged       <= '0;
    end else begin
      if (retire) begin
        rel         <= rel + PTR_W'(1);
        head_before <= head;
        head_after  <= head_after + LINE_W'(1);
      end
      continuing   <= continuing_next;
      issue_q      <= issue;
      follow_q     <= rd_follow;
      fetch_even_q <= rd_fetch_even;
      fetch_odd_q  <= rd_fetch_odd;
      even_store_q <= stage_even_store;
      odd_store_q  <= stage_odd_store;
      wr_en_even_q <= wr_en_even;
      wr_en_odd_q  <= wr_en_odd;
      staged       <= staged_next;
    end
  end

  always_ff @(posedge core_clk) begin
    from_sram_q       <= ~from_slot;
    from_odd_q        <= candidate_slot[0];
    fetch_even_slot_q <= pick_even ? 2'd2 : 2'd0;
    fetch_odd_slot_q  <= pick_odd ? 2'd3 : 2'd1;
    even_slot_q       <= even_slot;
    odd_slot_q        <= odd_slot;
  end

endmodule
