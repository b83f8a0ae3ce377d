// ============================================================================
// rxdll.sv : receive data link layer of one x16 port
// ============================================================================

module rxdll
  import rxdll_pkg::*;
(
  // Clocks and resets
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,

  // PCS, west edge
  input  logic                        pcs_valid,
  input  logic [DWS*32-1:0]           pcs_data,
  input  logic [DWS-1:0]              pcs_start,
  input  logic [DWS-1:0]              pcs_end,
  input  logic [DWS-1:0]              pcs_nullify,
  input  logic [DWS-1:0]              pcs_abort,

  // Reader, east edge
  output logic                        rd_valid,
  input  logic                        rd_ready,
  output logic [DWS*32-1:0]           rd_data,
  output logic [DWS-1:0]              rd_start,
  output logic [DWS-1:0]              rd_end,

  // Transmit side, north edge
  output logic                        tx_acknak_valid,
  output logic                        tx_acknak_nak,
  output logic [11:0]                 tx_acknak_seq,
  output logic                        tx_credit_valid,
  output logic [6:0]                  tx_credit_headers,
  output logic [10:0]                 tx_credit_data,

  // Register ring, south edge
  input  logic [3:0]                  ring_node_id,
  input  logic                        ring_in_valid,
  input  logic [31:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [31:0]                 ring_out_data,

  // Scan, south edge
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic             core_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic             ring_reset_n;
  logic             core_reset_at_ring;
  logic             ring_reset_at_core;
  logic             ring_pin_at_core;

  rxdll_reset u_reset (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .bank_reset_n       (bank_reset_n),
    .ring_reset_n       (ring_reset_n),
    .core_reset_at_ring (core_reset_at_ring),
    .ring_reset_at_core (ring_reset_at_core),
    .ring_pin_at_core   (ring_pin_at_core)
  );

  // --------------------------------------------------------------------------
  // Signals between the units
  // --------------------------------------------------------------------------

  logic [BANKS*CHECKERS*32-1:0] lcrc_term;
  logic [BANKS*64-1:0]          rd_column;

  logic                         wr_en_even;
  logic                         wr_en_odd;
  logic [SRAM_ADDR_W-1:0]       wr_addr;
  logic [CHECKERS-1:0]          cq_push;
  logic [CHECKERS*DW_ADDR_W-1:0] cq_push_first;
  logic [CHECKERS*DW_ADDR_W-1:0] cq_push_last;

  logic [PTR_W-1:0]             wp;
  logic                         wrote;
  logic [LINE_W-1:0]            wrote_line;
  logic                         rewound;
  logic                         open_valid;
  logic [DW_ADDR_W-1:0]         open_first;
  logic [LINE_W-1:0]            open_last_line;
  logic [PTR_W-1:0]             rel;

  logic [11:0]                  next_rcv_seq;
  logic                         nak_scheduled;
  logic                         nak_request;
  logic                         ack_now;
  logic                         ack_arm;
  logic [2:0]                   count_accepted;
  logic [2:0]                   count_lcrc_errors;
  logic [2:0]                   count_sequence_errors;
  logic [2:0]                   count_duplicates;
  logic [3:0]                   count_nullified;
  logic [3:0]                   count_checker_overflows;
  logic [2:0]                   count_hold_drops;
  logic [3:0]                   count_aborted;
  logic                         set_overflow;
  logic                         set_header_overflow;
  logic                         buffer_empty;

  logic                         rd_follow;
  logic                         rd_fetch_even;
  logic [SRAM_ADDR_W-1:0]       rd_fetch_even_addr;
  logic                         rd_fetch_odd;
  logic [SRAM_ADDR_W-1:0]       rd_fetch_odd_addr;
  logic                         stage_even_store;
  logic [1:0]                   stage_even_slot;
  logic                         stage_odd_store;
  logic [1:0]                   stage_odd_slot;
  logic [2:0]                   rd_select;

  logic [7:0]                   ack_latency;

  // The credit threshold field is reserved in this revision and reads as 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                   credit_threshold;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [BANK_SCAN_CHAINS-1:0]  bank_scan_in  [BANKS];
  logic [BANK_SCAN_CHAINS-1:0]  bank_scan_out [BANKS];

  // --------------------------------------------------------------------------
  // Banks, two rows of four
  // --------------------------------------------------------------------------

  // Each bank sees the markers shifted so that its own DWs are view DWs 14
  // and 15; this wiring is where a bank's position enters.
  logic [DWS-1:0] lead_start [BANKS];
  logic [DWS-1:0] lead_end   [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lead
    assign lead_start[bank] = pcs_start << (DWS - 2 - 2 * bank);
    assign lead_end[bank]   = pcs_end << (DWS - 2 - 2 * bank);
  end

  // South row, west to east
  rxdll_bank u_bank0 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[0]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[0*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[0]),
    .lead_end           (lead_end[0]),
    .lcrc_term          (lcrc_term[0*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[0*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[0]),
    .scan_out           (bank_scan_out[0])
  );

  rxdll_bank u_bank1 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[1]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[1*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[1]),
    .lead_end           (lead_end[1]),
    .lcrc_term          (lcrc_term[1*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[1*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[1]),
    .scan_out           (bank_scan_out[1])
  );

  rxdll_bank u_bank2 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[2]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[2*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[2]),
    .lead_end           (lead_end[2]),
    .lcrc_term          (lcrc_term[2*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[2*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[2]),
    .scan_out           (bank_scan_out[2])
  );

  rxdll_bank u_bank3 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[3]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[3*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[3]),
    .lead_end           (lead_end[3]),
    .lcrc_term          (lcrc_term[3*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[3*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[3]),
    .scan_out           (bank_scan_out[3])
  );

  // North row, west to east
  rxdll_bank u_bank4 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[4]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[4*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[4]),
    .lead_end           (lead_end[4]),
    .lcrc_term          (lcrc_term[4*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[4*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[4]),
    .scan_out           (bank_scan_out[4])
  );

  rxdll_bank u_bank5 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[5]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[5*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[5]),
    .lead_end           (lead_end[5]),
    .lcrc_term          (lcrc_term[5*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[5*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[5]),
    .scan_out           (bank_scan_out[5])
  );

  rxdll_bank u_bank6 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[6]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[6*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[6]),
    .lead_end           (lead_end[6]),
    .lcrc_term          (lcrc_term[6*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[6*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[6]),
    .scan_out           (bank_scan_out[6])
  );

  rxdll_bank u_bank7 (
    .core_clk           (core_clk),
    .core_rst_n         (bank_reset_n[7]),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_data[7*64 +: 64]),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start[7]),
    .lead_end           (lead_end[7]),
    .lcrc_term          (lcrc_term[7*CHECKERS*32 +: CHECKERS*32]),
    .wr_en_even         (wr_en_even),
    .wr_en_odd          (wr_en_odd),
    .wr_addr            (wr_addr),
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
    .rd_column          (rd_column[7*64 +: 64]),
    .scan_en            (scan_en),
    .scan_in            (bank_scan_in[7]),
    .scan_out           (bank_scan_out[7])
  );

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  // Chain 4i+j runs through chain j of bank 2i and then of bank 2i+1. The
  // top's own chains are stitched after synthesis, so their outputs are 0 here.
  for (genvar pair = 0; pair < BANKS / 2; pair++) begin : g_scan_pair
    for (genvar chain = 0; chain < BANK_SCAN_CHAINS; chain++) begin : g_chain
      assign bank_scan_in[2*pair][chain]   = scan_in[pair*BANK_SCAN_CHAINS + chain];
      assign bank_scan_in[2*pair+1][chain] = bank_scan_out[2*pair][chain];
      assign scan_out[pair*BANK_SCAN_CHAINS + chain] = bank_scan_out[2*pair+1][chain];
    end
  end

  assign scan_out[TOP_SCAN_CHAINS-1:BANKS/2*BANK_SCAN_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Check path and write pointer
  // --------------------------------------------------------------------------

  rxdll_check u_check (
    .core_clk                (core_clk),
    .reset_n                 (core_reset_n),
    .pcs_valid               (pcs_valid),
    .pcs_data                (pcs_data),
    .pcs_start               (pcs_start),
    .pcs_end                 (pcs_end),
    .pcs_nullify             (pcs_nullify),
    .pcs_abort               (pcs_abort),
    .lcrc_term               (lcrc_term),
    .rel                     (rel),
    .wr_en_even              (wr_en_even),
    .wr_en_odd               (wr_en_odd),
    .wr_addr                 (wr_addr),
    .cq_push                 (cq_push),
    .cq_push_first           (cq_push_first),
    .cq_push_last            (cq_push_last),
    .wp                      (wp),
    .wrote                   (wrote),
    .wrote_line              (wrote_line),
    .rewound                 (rewound),
    .open_valid              (open_valid),
    .open_first              (open_first),
    .open_last_line          (open_last_line),
    .next_rcv_seq            (next_rcv_seq),
    .nak_scheduled           (nak_scheduled),
    .nak_request             (nak_request),
    .ack_now                 (ack_now),
    .ack_arm                 (ack_arm),
    .count_accepted          (count_accepted),
    .count_lcrc_errors       (count_lcrc_errors),
    .count_sequence_errors   (count_sequence_errors),
    .count_duplicates        (count_duplicates),
    .count_nullified         (count_nullified),
    .count_checker_overflows (count_checker_overflows),
    .count_hold_drops        (count_hold_drops),
    .count_aborted           (count_aborted),
    .set_overflow            (set_overflow)
  );

  // --------------------------------------------------------------------------
  // Reader, east end and credits
  // --------------------------------------------------------------------------

  rxdll_reader u_reader (
    .core_clk            (core_clk),
    .reset_n             (core_reset_n),
    .wp                  (wp),
    .wrote               (wrote),
    .wrote_line          (wrote_line),
    .rewound             (rewound),
    .open_valid          (open_valid),
    .open_first          (open_first),
    .open_last_line      (open_last_line),
    .cq_push             (cq_push),
    .cq_push_first       (cq_push_first),
    .cq_push_last        (cq_push_last),
    .wr_en_even          (wr_en_even),
    .wr_en_odd           (wr_en_odd),
    .wr_addr             (wr_addr),
    .rd_column           (rd_column),
    .rd_ready            (rd_ready),
    .scan_en             (scan_en),
    .rd_follow           (rd_follow),
    .rd_fetch_even       (rd_fetch_even),
    .rd_fetch_even_addr  (rd_fetch_even_addr),
    .rd_fetch_odd        (rd_fetch_odd),
    .rd_fetch_odd_addr   (rd_fetch_odd_addr),
    .stage_even_store    (stage_even_store),
    .stage_even_slot     (stage_even_slot),
    .stage_odd_store     (stage_odd_store),
    .stage_odd_slot      (stage_odd_slot),
    .rd_select           (rd_select),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_start            (rd_start),
    .rd_end              (rd_end),
    .rel                 (rel),
    .tx_credit_valid     (tx_credit_valid),
    .tx_credit_headers   (tx_credit_headers),
    .tx_credit_data      (tx_credit_data),
    .buffer_empty        (buffer_empty),
    .set_header_overflow (set_header_overflow)
  );

  // --------------------------------------------------------------------------
  // ACK/NAK requests
  // --------------------------------------------------------------------------

  rxdll_acknak u_acknak (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .nak_request     (nak_request),
    .ack_now         (ack_now),
    .ack_arm         (ack_arm),
    .next_rcv_seq    (next_rcv_seq),
    .ack_latency     (ack_latency),
    .tx_acknak_valid (tx_acknak_valid),
    .tx_acknak_nak   (tx_acknak_nak),
    .tx_acknak_seq   (tx_acknak_seq)
  );

  // --------------------------------------------------------------------------
  // Register ring and registers
  // --------------------------------------------------------------------------

  rxdll_registers u_registers (
    .ring_clk                (ring_clk),
    .ring_reset_n            (ring_reset_n),
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .core_reset_at_ring      (core_reset_at_ring),
    .ring_reset_at_core      (ring_reset_at_core),
    .ring_pin_at_core        (ring_pin_at_core),
    .ring_node_id            (ring_node_id),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .count_accepted          (count_accepted),
    .count_lcrc_errors       (count_lcrc_errors),
    .count_sequence_errors   (count_sequence_errors),
    .count_duplicates        (count_duplicates),
    .count_nullified         (count_nullified),
    .count_checker_overflows (count_checker_overflows),
    .count_hold_drops        (count_hold_drops),
    .count_aborted           (count_aborted),
    .set_overflow            (set_overflow),
    .set_header_overflow     (set_header_overflow),
    .next_rcv_seq            (next_rcv_seq),
    .nak_scheduled           (nak_scheduled),
    .buffer_empty            (buffer_empty),
    .ack_latency             (ack_latency),
    .credit_threshold        (credit_threshold)
  );

endmodule
