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

  // Power-up order: both pins low from power-up, the core pin released long
  // before the ring pin, with ring_clk running from its first edge
  localparam int POWER_PINS_LOW  = 500;
  localparam int POWER_CORE_HIGH = 8200;
  localparam int POWER_RING_HIGH = 33100;

  // CONTROL read over the ring, sent this many ring edges after the ring pin
  // rises and answered within the limit
  localparam int          NODE         = 3;
  localparam logic [31:0] READ_CONTROL = {4'(NODE), 4'b0000, 8'h01, 16'h0000};
  localparam int          READ_RING    = 6;
  localparam int          ANSWER_RING  = 20;

  // One design for each order, side by side on the same clocks
  localparam int ORDERS  = 2;
  localparam int HELD    = 0;
  localparam int POWER   = 1;
  localparam int OUTPUTS = 11;

  string order_names [ORDERS] = '{"held order", "power-up order"};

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
  // Designs
  // --------------------------------------------------------------------------

  // Data, markers and scan inputs stay unknown in both orders
  logic [511:0] pcs_data    = 'x;
  logic [15:0]  pcs_start   = 'x;
  logic [15:0]  pcs_end     = 'x;
  logic [15:0]  pcs_nullify = 'x;
  logic [15:0]  pcs_abort   = 'x;
  logic [27:0]  scan_in     = 'x;

  logic         core_rst_n    [ORDERS] = '{default: 1'bx};
  logic         ring_rst_n    [ORDERS] = '{default: 1'bx};
  logic         pcs_valid     [ORDERS] = '{default: 1'bx};
  logic         rd_ready      [ORDERS] = '{default: 1'bx};
  logic [3:0]   ring_node_id  [ORDERS] = '{default: 4'hx};
  logic         ring_in_valid [ORDERS] = '{default: 1'bx};
  logic [31:0]  ring_in_data  [ORDERS] = '{default: 32'hx};
  logic         scan_en       [ORDERS] = '{default: 1'bx};
  logic         test_mode     [ORDERS] = '{default: 1'bx};

  logic         unknown [ORDERS][OUTPUTS];
  bit           reading [ORDERS] = '{default: 1'b0};
  int           answers [ORDERS] = '{default: 0};
  logic [31:0]  answer  [ORDERS];

  for (genvar order = 0; order < ORDERS; order++) begin : ordered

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
      .core_rst_n        (core_rst_n[order]),
      .ring_clk          (ring_clk),
      .ring_rst_n        (ring_rst_n[order]),
      .pcs_valid         (pcs_valid[order]),
      .pcs_data          (pcs_data),
      .pcs_start         (pcs_start),
      .pcs_end           (pcs_end),
      .pcs_nullify       (pcs_nullify),
      .pcs_abort         (pcs_abort),
      .rd_valid          (rd_valid),
      .rd_ready          (rd_ready[order]),
      .rd_data           (rd_data),
      .rd_start          (rd_start),
      .rd_end            (rd_end),
      .tx_acknak_valid   (tx_acknak_valid),
      .tx_acknak_nak     (tx_acknak_nak),
      .tx_acknak_seq     (tx_acknak_seq),
      .tx_credit_valid   (tx_credit_valid),
      .tx_credit_headers (tx_credit_headers),
      .tx_credit_data    (tx_credit_data),
      .ring_node_id      (ring_node_id[order]),
      .ring_in_valid     (ring_in_valid[order]),
      .ring_in_data      (ring_in_data[order]),
      .ring_out_valid    (ring_out_valid),
      .ring_out_data     (ring_out_data),
      .scan_en           (scan_en[order]),
      .test_mode         (test_mode[order]),
      .scan_in           (scan_in),
      .scan_out          (scan_out)
    );

    always_comb begin
      unknown[order][0]  = $isunknown(rd_valid);
      unknown[order][1]  = $isunknown(rd_start);
      unknown[order][2]  = $isunknown(rd_end);
      unknown[order][3]  = $isunknown(tx_acknak_valid);
      unknown[order][4]  = $isunknown(tx_acknak_nak);
      unknown[order][5]  = $isunknown(tx_acknak_seq);
      unknown[order][6]  = $isunknown(tx_credit_valid);
      unknown[order][7]  = $isunknown(tx_credit_headers);
      unknown[order][8]  = $isunknown(tx_credit_data);
      unknown[order][9]  = $isunknown(ring_out_valid);
      unknown[order][10] = $isunknown(scan_out);
    end

    // The frame of the CONTROL read's answer, in the middle of a ring cycle
    always @(negedge ring_clk) begin
      if (reading[order] && ring_out_valid === 1'b1) begin
        answers[order]++;
        answer[order] = ring_out_data;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------

  // Each output is reported at its first unknown cycle only, and every
  // unknown cycle is counted.
  string names [OUTPUTS] = '{"rd_valid", "rd_start", "rd_end", "tx_acknak_valid", "tx_acknak_nak",
                             "tx_acknak_seq", "tx_credit_valid", "tx_credit_headers",
                             "tx_credit_data", "ring_out_valid", "scan_out"};
  bit    seen [ORDERS][OUTPUTS];
  bit    watching [ORDERS] = '{default: 1'b0};
  int    cycles [ORDERS] = '{default: 0};
  int    unknown_cycles [ORDERS] = '{default: 0};

  // Outputs are sampled in the middle of each core cycle
  always @(negedge core_clk) begin
    for (int order = 0; order < ORDERS; order++) begin
      if (watching[order]) begin
        cycles[order]++;
        if (unknown[order].or()) begin
          unknown_cycles[order]++;
        end
        for (int i = 0; i < OUTPUTS; i++) begin
          if (unknown[order][i] && !seen[order][i]) begin
            seen[order][i] = 1'b1;
            $error("four_state: %s unknown at %0t ps in the %s, cycle %0d of the watch", names[i], $time,
                   order_names[order], cycles[order]);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // CONTROL read
  // --------------------------------------------------------------------------

  task automatic read_control(input int order);
    repeat (READ_RING) @(posedge ring_clk);
    #1;
    ring_in_valid[order] = 1'b1;
    ring_in_data[order]  = READ_CONTROL;
    reading[order]       = 1'b1;
    @(posedge ring_clk);
    #1;
    ring_in_valid[order] = 1'b0;
    ring_in_data[order]  = 'x;
    repeat (ANSWER_RING) @(posedge ring_clk);
    reading[order] = 1'b0;
  endtask

  // One answer for this node and CONTROL, not refused and with known data
  function automatic bit control_answered(input int order);
    if (answers[order] != 1) begin
      $error("four_state: FAIL, %0d answers to the CONTROL read in the %s", answers[order], order_names[order]);
      return 1'b0;
    end
    if ($isunknown(answer[order]) || answer[order][31:24] != {4'(NODE), 4'b1000} || answer[order][23:16] != 8'h01) begin
      $error("four_state: FAIL, CONTROL read answered with %h in the %s", answer[order], order_names[order]);
      return 1'b0;
    end
    $display("four_state: CONTROL reads %h after both resets in the %s", answer[order][15:0], order_names[order]);
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Held order
  // --------------------------------------------------------------------------

  // Every input unknown, mode pins and resets too, then both resets held for
  // eight ring cycles and the core released first
  initial begin
    repeat (UNKNOWN_CORE) @(posedge core_clk);

    // Functional mode, both resets asserted, data and handshakes still unknown
    #1;
    scan_en[HELD]      = 1'b0;
    test_mode[HELD]    = 1'b0;
    ring_node_id[HELD] = 4'(NODE);
    core_rst_n[HELD]   = 1'b0;
    ring_rst_n[HELD]   = 1'b0;

    // Both domains are in reset four cycles of their own clock after the pin
    repeat (SETTLE_RING) @(posedge ring_clk);
    watching[HELD] = 1'b1;
    repeat (RESET_RING - SETTLE_RING) @(posedge ring_clk);

    // Release with idle inputs
    @(posedge core_clk);
    #1;
    core_rst_n[HELD]    = 1'b1;
    pcs_valid[HELD]     = 1'b0;
    rd_ready[HELD]      = 1'b1;
    ring_in_valid[HELD] = 1'b0;
    @(posedge ring_clk);
    #1;
    ring_rst_n[HELD] = 1'b1;
    read_control(HELD);
  end

  // --------------------------------------------------------------------------
  // Power-up order
  // --------------------------------------------------------------------------

  // The core domain leaves reset about 14 ns before the ring reset reaches
  // the core half. No ring frame is sent before the CONTROL read.
  initial begin
    #(POWER_PINS_LOW);
    scan_en[POWER]       = 1'b0;
    test_mode[POWER]     = 1'b0;
    ring_node_id[POWER]  = 4'(NODE);
    pcs_valid[POWER]     = 1'b0;
    rd_ready[POWER]      = 1'b1;
    ring_in_valid[POWER] = 1'b0;
    core_rst_n[POWER]    = 1'b0;
    ring_rst_n[POWER]    = 1'b0;

    // Watched from the same ring edge after the pins as the held order
    repeat (SETTLE_RING) @(posedge ring_clk);
    watching[POWER] = 1'b1;
  end

  initial begin
    #(POWER_CORE_HIGH);
    core_rst_n[POWER] = 1'b1;
    #(POWER_RING_HIGH - POWER_CORE_HIGH);
    ring_rst_n[POWER] = 1'b1;
    read_control(POWER);
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    bit passed;
    wait (watching[HELD] && ring_rst_n[HELD] === 1'b1);
    repeat (IDLE_CORE) @(posedge core_clk);
    @(negedge core_clk);
    passed = 1'b1;
    for (int order = 0; order < ORDERS; order++) begin
      if (!control_answered(order)) passed = 1'b0;
      if (unknown_cycles[order] > 0) begin
        $error("four_state: FAIL, unknown control outputs in %0d of %0d core cycles of the %s", unknown_cycles[order],
               cycles[order], order_names[order]);
        passed = 1'b0;
      end
    end
    if (passed) begin
      $display("four_state: PASS, no unknown control output in %0d core cycles of the held order, %0d of them before both resets ended, and %0d of the power-up order",
               cycles[HELD], cycles[HELD] - IDLE_CORE, cycles[POWER]);
    end
    $finish;
  end

endmodule
