// ============================================================================
// rxdll_power_up_tb.sv : register handshake across power-up reset orders
// ============================================================================

module rxdll_power_up_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real         CORE_HALF_PERIOD = 0.44444;
  localparam real         RING_PERIOD      = 10.0;
  localparam real         DRIVE_DELAY      = 0.05;
  localparam real         RUN_LIMIT        = 20000.0;
  localparam logic [3:0]  NODE             = 4'h6;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
  localparam int          RESPONSE_TIMEOUT = 200;
  localparam int          MAX_REPORTED     = 40;

  // The first TLP ends in the second beat, and its ACK goes out 5 + 4 x
  // ack_latency cycles after that beat.
  localparam int          FIRST_END_BEAT   = 1;
  localparam int          ACK_PIPELINE     = 5;
  localparam int          ACK_TIMEOUT      = 4 * 255 + 200;

  // Two TLPs (sequence numbers 0 and 1) in three beats, taken from the
  // short_ends_nullified case
  localparam int          BEATS            = 3;
  localparam logic [15:0] BEAT_START [BEATS] = '{16'h0001, 16'h0004, 16'h0000};
  localparam logic [15:0] BEAT_END   [BEATS] = '{16'h0000, 16'h0002, 16'h0008};
  localparam logic [511:0] BEAT_DATA [BEATS] = '{
    512'ha28f17d83ce44e27424458b6b6043106a85f68b6daa8b2a668d605d4017f9ee6725ed09d3a0562d56abd685aec031fd048f165d5ff785c8c0c0000600000012f,
    512'hca0bc36c05adb3fc4f6341279a23bef7be506564f3a160712456de76aaadd6b855c6b62b354af184d09e0491ff4b02970c0000600100012f10f337e738f12d92,
    512'h000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000d14ed81a9a508bb1f4c9da653868e6d9
  };
  localparam logic [11:0] LAST_SEQ         = 12'd1;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pcs_valid = 1'b0;
  logic [511:0] pcs_data = '0;
  logic [15:0]  pcs_start = '0;
  logic [15:0]  pcs_end = '0;
  logic [15:0]  pcs_nullify = '0;
  logic [15:0]  pcs_abort = '0;
  logic         rd_ready = 1'b1;
  logic [3:0]   ring_node_id = NODE;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [27:0]  scan_in = '0;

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

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string failures[$];
  int    failure_count = 0;
  bit    finished = 1'b0;

  function automatic void fail(input string message);
    failure_count++;
    if (failures.size() < MAX_REPORTED) begin
      failures.push_back(message);
      $display("CHECK FAILED at %0t: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      // The verdict goes out first, because the simulator stops at the first $error
      $display("%0d checks failed", failure_count);
      $display("BENCH FAIL");
      foreach (failures[k]) $error("%s", failures[k]);
    end
    $finish;
  endtask

  // ==========================================================================
  // Reset orders
  // ==========================================================================

  // Both pins are low from power-up. Times are in ns, each ring edge falls
  // between two core edges.
  string       order = "filed";
  real         ring_start = 3.3;
  real         core_release = 8.2;
  real         ring_release = 33.1;
  bit          request_raised = 1'b0;
  logic [15:0] control_reset = 16'h0010;

  function automatic bit choose_order();
    case (order)
      "filed": begin
        ring_start     = 3.3;
        core_release   = 8.2;
        ring_release   = 33.1;
        request_raised = 1'b0;
      end
      // The ring clock starts after the core domain has left reset and runs
      // four cycles before the ring pin rises
      "late_ring_clock": begin
        ring_start     = 20.3;
        core_release   = 8.2;
        ring_release   = 53.1;
        request_raised = 1'b1;
      end
      "late_ring_clock_idle": begin
        ring_start     = 20.3;
        core_release   = 8.2;
        ring_release   = 53.1;
        request_raised = 1'b0;
      end
      // The ring pin is low across one ring edge, the shortest reset that
      // the integration notes allow, and rises before the core pin
      "ring_first": begin
        ring_start     = 3.3;
        core_release   = 11.0;
        ring_release   = 10.6;
        request_raised = 1'b0;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // A write of 0x00FF to CONTROL waits in the ring node, with the ring
  // domain out of reset and the core half armed. The synchronizer of the
  // ring reset toward the core holds the same value as the flop it copies.
  task automatic deposit_power_up_state();
    dut.u_registers.u_ring_node.outstanding             = 1'b1;
    dut.u_registers.u_ring_node.dispatched              = 1'b0;
    dut.u_registers.u_ring_node.wait_low                = 1'b1;
    dut.u_registers.u_ring_node.access_request          = request_raised;
    dut.u_registers.u_ring_node.access_write            = 1'b1;
    dut.u_registers.u_ring_node.access_address          = ADDR_CONTROL;
    dut.u_registers.u_ring_node.access_data             = 16'h00FF;
    dut.u_reset.u_ring_pin_sync.stage1                  = 1'b1;
    dut.u_reset.u_ring_pin_sync.stage2                  = 1'b1;
    dut.u_reset.ring_reset_n                            = 1'b1;
    dut.u_reset.u_core_to_ring_sync.stage1              = 1'b1;
    dut.u_reset.u_core_to_ring_sync.stage2              = 1'b1;
    dut.u_reset.u_ring_to_core_sync.stage1              = 1'b1;
    dut.u_reset.u_ring_to_core_sync.stage2              = 1'b1;
    dut.u_registers.u_core_registers.access_armed       = 1'b1;
    dut.u_registers.u_core_registers.access_acknowledge = 1'b0;
  endtask

  // Read back before the first edge, so that a deposit the simulator dropped
  // fails the run instead of leaving it without its fault
  task automatic check_power_up_state();
    if (dut.u_registers.u_ring_node.outstanding !== 1'b1 ||
        dut.u_registers.u_ring_node.wait_low !== 1'b1 ||
        dut.u_registers.u_ring_node.access_request !== request_raised ||
        dut.u_registers.u_ring_node.access_write !== 1'b1 ||
        dut.u_registers.u_ring_node.access_address !== ADDR_CONTROL ||
        dut.u_registers.u_ring_node.access_data !== 16'h00FF ||
        dut.u_reset.ring_reset_n !== 1'b1 ||
        dut.u_reset.u_ring_pin_sync.stage2 !== 1'b1 ||
        dut.u_reset.u_core_to_ring_sync.stage2 !== 1'b1 ||
        dut.u_reset.u_ring_to_core_sync.stage2 !== 1'b1 ||
        dut.u_registers.u_core_registers.access_armed !== 1'b1 ||
        dut.u_registers.u_core_registers.access_acknowledge !== 1'b0) begin
      fail("power-up state not in place before the first edge");
    end
  endtask

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  initial begin
    forever #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  end

  task automatic run_ring_clock();
    #(ring_start);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  endtask

  task automatic release_pins();
    fork
      #(core_release) core_rst_n = 1'b1;
      #(ring_release) ring_rst_n = 1'b1;
    join
  endtask

  // ==========================================================================
  // Core half accesses
  // ==========================================================================

  // access_start is the core half taking a request, served or refused. It
  // depends on core flops alone, so it is steady between core edges.
  int  core_cycle = 0;
  int  accesses_taken = 0;
  int  core_requests_sent = 0;
  bit  first_frame_sent = 1'b0;

  always @(posedge core_clk) core_cycle++;

  always @(negedge core_clk) begin
    if (dut.u_registers.u_core_registers.access_start === 1'b1) begin
      accesses_taken++;
      if (!first_frame_sent) begin
        if (dut.u_registers.u_core_registers.core_reset_n === 1'b1) begin
          fail($sformatf("core half performs an access (write %b) of %02h with data %04h before any ring frame",
                         dut.u_registers.u_ring_node.access_write,
                         dut.u_registers.u_ring_node.access_address,
                         dut.u_registers.u_ring_node.access_data));
        end else begin
          fail("core half answers a request as refused before any ring frame");
        end
      end
    end else if ($isunknown(dut.u_registers.u_core_registers.access_start)) begin
      fail("core half access start unknown");
    end
  end

  // ==========================================================================
  // Ring master and monitor
  // ==========================================================================

  int          ring_cycle = -1;
  logic [3:0]  ring_samples = '0;
  int          ring_sample_count = 0;
  logic [31:0] expected_answer = '0;
  bit          answer_due = 1'b0;
  bit          answer_seen = 1'b0;
  logic [31:0] answer;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_samples = {ring_samples[2:0], ring_rst_n};
    ring_sample_count++;
  end

  // The ring logic is in reset in ring cycle k when the pin sampled at edge
  // k-3 was low. The first three cycles hold the power-up state.
  always @(negedge ring_clk) begin
    if (ring_sample_count >= 4) begin
      if (!ring_samples[3]) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring cycle %0d: ring_out_valid while the ring logic is in reset", ring_cycle));
      end else if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_cycle));
      end else if (ring_out_valid === 1'b1) begin
        if (answer_due && !answer_seen && ring_out_data[31:26] == {NODE, 1'b1, expected_answer[26]} &&
            ring_out_data[23:16] == expected_answer[23:16]) begin
          answer = ring_out_data;
          answer_seen = 1'b1;
        end else begin
          fail($sformatf("ring cycle %0d: frame %08h that nobody asked for", ring_cycle, ring_out_data));
        end
      end
    end
  end

  task automatic ring_wait_ready();
    while (ring_sample_count < 8 || ring_samples != 4'hF) @(negedge ring_clk);
  endtask

  // One request frame for this node, its answer awaited
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] result, output bit refused, output bit answered);
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE, 1'b0, write, 1'b0, 1'b0, address, write ? data : 16'h0000};
    expected_answer = ring_in_data;
    answer_due = 1'b1;
    answer_seen = 1'b0;
    first_frame_sent = 1'b1;
    if (address != 8'h00) core_requests_sent++;
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int k = 0; k < RESPONSE_TIMEOUT && !answer_seen; k++) @(negedge ring_clk);
    answer_due = 1'b0;
    answered = answer_seen;
    result = 16'hFFFF;
    refused = 1'b0;
    if (!answer_seen) begin
      fail($sformatf("ring cycle %0d: access of %02h never answered", ring_cycle, address));
    end else begin
      result = answer[15:0];
      refused = answer[25];
      if (answer[24] !== 1'b0) fail($sformatf("ring cycle %0d: malformed answer %08h", ring_cycle, answer));
    end
  endtask

  // ==========================================================================
  // ACK latency
  // ==========================================================================

  // Two TLPs after both resets. The first arms the ACK timer, and the one ACK
  // that covers both must come after the latency that CONTROL gives at reset.
  task automatic check_ack_latency();
    int first_beat;
    int expected;
    int waited;
    int taken;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    first_beat = core_cycle;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat > 0) #(DRIVE_DELAY);
      pcs_valid = 1'b1;
      pcs_start = BEAT_START[beat];
      pcs_end   = BEAT_END[beat];
      pcs_data  = BEAT_DATA[beat];
      @(posedge core_clk);
    end
    #(DRIVE_DELAY);
    pcs_valid = 1'b0;
    pcs_start = '0;
    pcs_end   = '0;
    pcs_data  = '0;

    expected = ACK_PIPELINE + 4 * int'(control_reset[7:0]);
    waited = 0;
    while (tx_acknak_valid !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    taken = core_cycle - first_beat - FIRST_END_BEAT;
    if (tx_acknak_valid !== 1'b1) begin
      fail($sformatf("no ACK within %0d cycles of the first TLP, expected after %0d", ACK_TIMEOUT, expected));
    end else begin
      $display("ACK of sequence %0d %0d cycles after the first TLP's last beat, expected after %0d", tx_acknak_seq,
               taken, expected);
      if (taken != expected) begin
        fail($sformatf("ACK %0d cycles after the first TLP's last beat, expected after %0d (ack_latency %02h at reset)",
                       taken, expected, control_reset[7:0]));
      end
      if (tx_acknak_nak !== 1'b0 || tx_acknak_seq !== LAST_SEQ) begin
        fail($sformatf("ACK/NAK nak %b sequence %0d, expected an ACK of %0d", tx_acknak_nak, tx_acknak_seq, LAST_SEQ));
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    logic [15:0] control;
    bit          refused;
    bit          answered;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("control_reset=%h", control_reset));
    if (!choose_order()) begin
      fail($sformatf("unknown order %s", order));
      finish_run();
    end
    deposit_power_up_state();
    $display("RUN %s: ring_clk from %0.1f ns, core_rst_n high at %0.1f ns, ring_rst_n high at %0.1f ns, request level %0d, CONTROL reset %04h",
             order, ring_start, core_release, ring_release, request_raised, control_reset);

    fork
      run_ring_clock();
      release_pins();
    join_none
    #(0.1);
    check_power_up_state();

    // Both resets over, and the core one by more than its latency
    ring_wait_ready();
    while ($realtime < core_release + 10.0) @(negedge ring_clk);

    ring_access(1'b0, ADDR_CONTROL, 16'h0000, control, refused, answered);
    if (answered && refused) begin
      fail("CONTROL read refused after both resets");
    end else if (answered) begin
      $display("CONTROL %04h after both resets", control);
      if (control !== control_reset) fail($sformatf("CONTROL reads %04h after both resets, reset value %04h", control, control_reset));
    end

    check_ack_latency();

    if (accesses_taken != core_requests_sent) begin
      fail($sformatf("core half took %0d accesses, the ring sent %0d", accesses_taken, core_requests_sent));
    end
    finish_run();
  end

  initial begin
    #(RUN_LIMIT);
    fail("watchdog: run still going");
    finish_run();
  end

endmodule
