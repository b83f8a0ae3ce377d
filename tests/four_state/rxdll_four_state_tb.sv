// ============================================================================
// rxdll_four_state_tb.sv : no unknown control output after reset
// ============================================================================

module rxdll_four_state_tb;

  // Delays are in picoseconds, the simulator's time unit for this bench
  localparam int CORE_PERIOD  = 888;
  localparam int RING_PERIOD  = 10000;
  localparam int RING_PHASE   = 3331;
  localparam int UNKNOWN_CORE = 8;
  localparam int RESET_RING   = 8;
  localparam int SETTLE_RING  = 5;
  localparam int IDLE_CORE    = 400;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Ring edges sit at an odd phase, so they never meet a core edge
  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_rst_n    = 1'bx;
  logic         ring_rst_n    = 1'bx;
  logic         pcs_valid     = 1'bx;
  logic [511:0] pcs_data      = 'x;
  logic [15:0]  pcs_start     = 'x;
  logic [15:0]  pcs_end       = 'x;
  logic [15:0]  pcs_nullify   = 'x;
  logic [15:0]  pcs_abort     = 'x;
  logic         rd_ready      = 1'bx;
  logic [3:0]   ring_node_id  = 'x;
  logic         ring_in_valid = 1'bx;
  logic [31:0]  ring_in_data  = 'x;
  logic         scan_en       = 1'bx;
  logic         test_mode     = 1'bx;
  logic [27:0]  scan_in       = 'x;

  logic         rd_valid;
  logic [511:0] rd_data;
  logic [15:0]  rd_start;
  logic [15:0]  rd_end;
  logic         tx_acknak_valid;
  logic         tx_acknak_nak;
  logic [11:0]  tx_acknak_seq;
  logic         tx_credit_valid;
  logic [6:0]   tx_credit_headers;
  logic [10:0]  tx_credit_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [27:0]  scan_out;

  rxdll dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .pcs_valid         (pcs_valid),
    .pcs_data          (pcs_data),
    .pcs_start         (pcs_start),
    .pcs_end           (pcs_end),
    .pcs_nullify       (pcs_nullify),
    .pcs_abort         (pcs_abort),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_data           (rd_data),
    .rd_start          (rd_start),
    .rd_end            (rd_end),
    .tx_acknak_valid   (tx_acknak_valid),
    .tx_acknak_nak     (tx_acknak_nak),
    .tx_acknak_seq     (tx_acknak_seq),
    .tx_credit_valid   (tx_credit_valid),
    .tx_credit_headers (tx_credit_headers),
    .tx_credit_data    (tx_credit_data),
    .ring_node_id      (ring_node_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------

  // Each output is reported at its first unknown cycle only, and every
  // unknown cycle is counted.
  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{"rd_valid", "rd_start", "rd_end", "tx_acknak_valid", "tx_acknak_nak",
                             "tx_acknak_seq", "tx_credit_valid", "tx_credit_headers",
                             "tx_credit_data", "ring_out_valid", "scan_out"};
  logic  unknown [OUTPUTS];
  bit    seen [OUTPUTS];
  bit    watching = 1'b0;
  int    cycles = 0;
  int    unknown_cycles = 0;

  always_comb begin
    unknown[0]  = $isunknown(rd_valid);
    unknown[1]  = $isunknown(rd_start);
    unknown[2]  = $isunknown(rd_end);
    unknown[3]  = $isunknown(tx_acknak_valid);
    unknown[4]  = $isunknown(tx_acknak_nak);
    unknown[5]  = $isunknown(tx_acknak_seq);
    unknown[6]  = $isunknown(tx_credit_valid);
    unknown[7]  = $isunknown(tx_credit_headers);
    unknown[8]  = $isunknown(tx_credit_data);
    unknown[9]  = $isunknown(ring_out_valid);
    unknown[10] = $isunknown(scan_out);
  end

  // Outputs are sampled in the middle of each core cycle
  always @(negedge core_clk) begin
    if (watching) begin
      cycles++;
      if (unknown.or()) begin
        unknown_cycles++;
      end
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i] && !seen[i]) begin
          seen[i] = 1'b1;
          $error("four_state: %s unknown at %0t ps, cycle %0d of the watch", names[i], $time, cycles);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Every input unknown, mode pins and resets too
    repeat (UNKNOWN_CORE) @(posedge core_clk);

    // Functional mode, both resets asserted, data and handshakes still unknown
    #1;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    ring_node_id = 4'h3;
    core_rst_n   = 1'b0;
    ring_rst_n   = 1'b0;

    // Both domains are in reset four cycles of their own clock after the pin
    repeat (SETTLE_RING) @(posedge ring_clk);
    watching = 1'b1;
    repeat (RESET_RING - SETTLE_RING) @(posedge ring_clk);

    // Release with idle inputs. Data, markers and scan inputs stay unknown.
    @(posedge core_clk);
    #1;
    core_rst_n    = 1'b1;
    pcs_valid     = 1'b0;
    rd_ready      = 1'b1;
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;

    repeat (IDLE_CORE) @(posedge core_clk);
    @(negedge core_clk);
    if (unknown_cycles == 0) begin
      $display("four_state: PASS, no unknown control output in %0d core cycles, %0d of them before both resets ended",
               cycles, cycles - IDLE_CORE);
    end else begin
      $error("four_state: FAIL, unknown control outputs in %0d of %0d core cycles", unknown_cycles, cycles);
    end
    $finish;
  end

endmodule
