// ============================================================================
// rxdll_commit_queue.sv : DW bounds of committed TLPs in order
// ============================================================================

module rxdll_commit_queue
  import rxdll_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic [CHECKERS-1:0]                 push,
  input  logic [CHECKERS*DW_ADDR_W-1:0]       push_first,
  input  logic [CHECKERS*DW_ADDR_W-1:0]       push_last,
  input  logic [SEG_W-1:0]                    pop,
  output logic [CHECKERS:0]                   window_valid,
  output logic [(CHECKERS+1)*DW_ADDR_W-1:0]   window_first,
  output logic [(CHECKERS+1)*DW_ADDR_W-1:0]   window_last,
  output logic                                set_header_overflow
);

  localparam int WINDOW  = CHECKERS + 1;
  localparam int ENTRY_W = 2 * DW_ADDR_W;
  localparam int INDEX_W = $clog2(COMMIT_DEPTH);
  localparam int COUNT_W = INDEX_W + 1;

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [COUNT_W-1:0] count;

  logic [ENTRY_W-1:0] entry      [COMMIT_DEPTH];
  logic [ENTRY_W-1:0] window     [WINDOW];
  logic [ENTRY_W-1:0] push_entry [CHECKERS];
  logic [ENTRY_W-1:0] read_entry [WINDOW + CHECKERS];
  logic [ENTRY_W-1:0] window_next [WINDOW];
  logic [WINDOW-1:0]  window_valid_next;

  logic [CHECKERS-1:0]     accepted;
  logic [COUNT_W-1:0]      free;
  logic [COUNT_W-1:0]      pushed;
  logic [COMMIT_DEPTH-1:0] entry_write;
  logic [ENTRY_W-1:0]      entry_data [COMMIT_DEPTH];
  logic [COMMIT_DEPTH-1:0] entry_clk;

  // Pushes that fit
  assign free = COUNT_W'(COMMIT_DEPTH) - count;

  always_comb begin
    pushed = '0;
    for (int p = 0; p < CHECKERS; p++) begin
      push_entry[p] = {push_last[p*DW_ADDR_W +: DW_ADDR_W], push_first[p*DW_ADDR_W +: DW_ADDR_W]};
      accepted[p]   = push[p] && (COUNT_W'(p) < free);
      pushed        = pushed + COUNT_W'(accepted[p]);
    end
  end

  // Entry registers, one clock gate each
  always_comb begin
    for (int n = 0; n < COMMIT_DEPTH; n++) begin
      entry_write[n] = 1'b0;
      entry_data[n]  = push_entry[0];
      for (int p = 0; p < CHECKERS; p++) begin
        if (accepted[p] && tail + INDEX_W'(p) == INDEX_W'(n)) begin
          entry_write[n] = 1'b1;
          entry_data[n]  = push_entry[p];
        end
      end
    end
  end

  for (genvar n = 0; n < COMMIT_DEPTH; n++) begin : g_entry
    rxdll_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (entry_write[n]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[n])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[n]) begin
      stored <= entry_data[n];
    end

    assign entry[n] = stored;
  end

  // Entries that may move into the window: those already in it, then
  // the entries behind it, read from the array at the registered head
  always_comb begin
    for (int j = 0; j < WINDOW + CHECKERS; j++) begin
      if (j < WINDOW) begin
        read_entry[j] = window[j];
      end else begin
        read_entry[j] = entry[head + INDEX_W'(j)];
      end
    end
  end

  // Window after this cycle's pops and pushes
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      window_next[i]       = read_entry[i];
      window_valid_next[i] = 1'b0;
      for (int k = 0; k <= CHECKERS; k++) begin
        if (pop == SEG_W'(k)) begin
          window_next[i]       = read_entry[i + k];
          window_valid_next[i] = COUNT_W'(i + k) < count + pushed;
          for (int p = 0; p < CHECKERS; p++) begin
            if (COUNT_W'(i + k) == count + COUNT_W'(p)) begin
              window_next[i] = push_entry[p];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      window[i] <= window_next[i];
    end
  end

  // Pops arrive late from the presentation, so they only select among
  // precomputed heads and counts
  logic [INDEX_W-1:0] head_next;
  logic [COUNT_W-1:0] count_next;

  always_comb begin
    head_next  = head;
    count_next = count + pushed;
    for (int k = 1; k <= CHECKERS; k++) begin
      if (pop == SEG_W'(k)) begin
        head_next  = head + INDEX_W'(k);
        count_next = (count - COUNT_W'(k)) + pushed;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      head                <= '0;
      tail                <= '0;
      count               <= '0;
      window_valid        <= '0;
      set_header_overflow <= 1'b0;
    end else begin
      head                <= head_next;
      tail                <= tail + INDEX_W'(pushed);
      count               <= count_next;
      window_valid        <= window_valid_next;
      set_header_overflow <= |(push & ~accepted);
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    assign window_first[i*DW_ADDR_W +: DW_ADDR_W] = window[i][DW_ADDR_W-1:0];
    assign window_last[i*DW_ADDR_W +: DW_ADDR_W]  = window[i][ENTRY_W-1:DW_ADDR_W];
  end

endmodule
