// ============================================================================
// rxdll_reader.sv : commit queue, read control, east end and credits
// ============================================================================

module rxdll_reader
  import rxdll_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [PTR_W-1:0]              wp,
  input  logic                          wrote,
  input  logic [LINE_W-1:0]             wrote_line,
  input  logic                          rewound,
  input  logic                          open_valid,
  // The reader needs only the line of the open TLP's STP token
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DW_ADDR_W-1:0]          open_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_W-1:0]             open_last_line,
  input  logic [CHECKERS-1:0]           cq_push,
  input  logic [CHECKERS*DW_ADDR_W-1:0] cq_push_first,
  input  logic [CHECKERS*DW_ADDR_W-1:0] cq_push_last,
  input  logic                          wr_en_even,
  input  logic                          wr_en_odd,
  input  logic [SRAM_ADDR_W-1:0]        wr_addr,
  input  logic [BANKS*64-1:0]           rd_column,
  input  logic                          rd_ready,
  output logic                          rd_follow,
  output logic                          rd_fetch_even,
  output logic [SRAM_ADDR_W-1:0]        rd_fetch_even_addr,
  output logic                          rd_fetch_odd,
  output logic [SRAM_ADDR_W-1:0]        rd_fetch_odd_addr,
  output logic                          stage_even_store,
  output logic [1:0]                    stage_even_slot,
  output logic                          stage_odd_store,
  output logic [1:0]                    stage_odd_slot,
  output logic [2:0]                    rd_select,
  output logic                          rd_valid,
  output logic [BANKS*64-1:0]           rd_data,
  output logic [DWS-1:0]                rd_start,
  output logic [DWS-1:0]                rd_end,
  output logic [PTR_W-1:0]              rel,
  output logic                          tx_credit_valid,
  output logic [6:0]                    tx_credit_headers,
  output logic [10:0]                   tx_credit_data,
  output logic                          buffer_empty,
  output logic                          set_header_overflow
);

  logic [CHECKERS:0]                 window_valid;
  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_first;
  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_last;
  logic [SEG_W-1:0]                  pop;
  logic                              retire;
  logic                              present;
  logic [DWS-1:0]                    present_mask;
  logic [DWS-1:0]                    present_start;
  logic [DWS-1:0]                    present_end;
  logic [1:0]                        occupancy;

  rxdll_commit_queue u_commit_queue (
    .core_clk            (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .push                (cq_push),
    .push_first          (cq_push_first),
    .push_last           (cq_push_last),
    .pop                 (pop),
    .window_valid        (window_valid),
    .window_first        (window_first),
    .window_last         (window_last),
    .set_header_overflow (set_header_overflow)
  );

  rxdll_read_control u_read_control (
    .core_clk           (core_clk),
    .reset_n            (reset_n),
    .wp                 (wp),
    .wrote              (wrote),
    .wrote_line         (wrote_line),
    .rewound            (rewound),
    .open_valid         (open_valid),
    .open_first_line    (open_first[DW_ADDR_W-1:4]),
    .open_last_line     (open_last_line),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
    .window_valid       (window_valid),
    .window_first       (window_first),
    .window_last        (window_last),
    .occupancy          (occupancy),
    .pop                (pop),
    .retire             (retire),
    .present            (present),
    .present_mask       (present_mask),
    .present_start      (present_start),
    .present_end        (present_end),
    .rd_follow          (rd_follow),
    .rd_fetch_even      (rd_fetch_even),
    .rd_fetch_even_addr (rd_fetch_even_addr),
    .rd_fetch_odd       (rd_fetch_odd),
    .rd_fetch_odd_addr  (rd_fetch_odd_addr),
    .stage_even_store   (stage_even_store),
    .stage_even_slot    (stage_even_slot),
    .stage_odd_store    (stage_odd_store),
    .stage_odd_slot     (stage_odd_slot),
    .rd_select          (rd_select),
    .rel                (rel)
  );

  rxdll_port u_port (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .line_valid  (present),
    .line_column (rd_column),
    .line_mask   (present_mask),
    .line_start  (present_start),
    .line_end    (present_end),
    .rd_ready    (rd_ready),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_start    (rd_start),
    .rd_end      (rd_end),
    .occupancy   (occupancy)
  );

  // Fmt data bit and Length of every DW, for the header DWs among them
  logic [DWS-1:0]    line_has_data;
  logic [DWS*10-1:0] line_length;
  logic [10:0]       freed_data;

  always_comb begin
    for (int i = 0; i < DWS; i++) begin
      line_has_data[i]      = rd_column[32*i + 6];
      line_length[10*i +: 10] = {rd_column[32*i + 16 +: 2], rd_column[32*i + 24 +: 8]};
    end
  end

  rxdll_credit_decode u_credit_decode (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .line_valid    (present),
    .line_has_data (line_has_data),
    .line_length   (line_length),
    .line_start    (present_start),
    .line_end      (present_end),
    .freed_data    (freed_data)
  );

  rxdll_credit u_credit (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .freed_line        (retire),
    .freed_headers     (pop),
    .freed_data        (freed_data),
    .tx_credit_valid   (tx_credit_valid),
    .tx_credit_headers (tx_credit_headers),
    .tx_credit_data    (tx_credit_data)
  );

  assign buffer_empty = rel == wp;

endmodule
