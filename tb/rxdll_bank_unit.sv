// ============================================================================
// rxdll_bank_unit.sv : self-checking unit test of one bank partition
// ============================================================================

module rxdll_bank_unit (
  input  logic  start,
  input  string test_name,
  input  int    seed,
  input  int    run_cycles,
  output logic  done,
  output logic  failed
);

  timeunit 1ns;
  timeprecision 1ps;

  import rxdll_pkg::CHECKERS;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          WORDS           = 256;
  localparam int          SLOTS           = 4;
  localparam int          LINES           = 512;
  localparam int          HISTORY         = 8;
  localparam int          RESET_CYCLES    = 4;
  localparam int          WRITE_LATENCY   = 4;
  localparam int          MAX_REPORTED    = 20;
  localparam int          SELF_TEST_TLPS  = 16;
  localparam real         DRIVE_DELAY     = 0.05;
  localparam real         CHECK_PHASE     = 0.75;
  localparam logic [31:0] POLYNOMIAL      = 32'hEDB88320;
  localparam logic [31:0] RESIDUE         = 32'hDEBB20E3;
  localparam logic [31:0] STP_SEED        = 32'h9A1C9D90;
  localparam int          EVEN            = 0;
  localparam int          ODD             = 1;
  localparam int          NO_SEGMENT      = -1;
  localparam int          CUT_OFF_PERCENT = 4;

  // ==========================================================================
  // Clock and pins
  // ==========================================================================

  real core_period = 0.88888;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   pcs_valid = 1'b0;
  logic [63:0]            pcs_column = '0;
  logic [15:0]            pcs_start = '0;
  logic [15:0]            pcs_end = '0;
  logic [15:0]            lead_start = '0;
  logic [15:0]            lead_end = '0;
  logic                   wr_en_even = 1'b0;
  logic                   wr_en_odd = 1'b0;
  logic [7:0]             wr_addr = '0;
  logic                   rd_follow = 1'b0;
  logic                   rd_fetch_even = 1'b0;
  logic [7:0]             rd_fetch_even_addr = '0;
  logic                   rd_fetch_odd = 1'b0;
  logic [7:0]             rd_fetch_odd_addr = '0;
  logic                   stage_even_store = 1'b0;
  logic [1:0]             stage_even_slot = '0;
  logic                   stage_odd_store = 1'b0;
  logic [1:0]             stage_odd_slot = '0;
  logic [2:0]             rd_select = '0;
  logic                   scan_en = 1'b0;
  logic [3:0]             scan_in = '0;

  logic [32*CHECKERS-1:0] lcrc_term;
  logic [63:0]            rd_column;
  logic [3:0]             scan_out;

  // The clock runs in every run, since the sign-off's power check wants the
  // clock running in each copy of the bank. Until a test starts the copy is
  // held in reset with its inputs still.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  rxdll_bank dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .pcs_valid          (pcs_valid),
    .pcs_column         (pcs_column),
    .pcs_start          (pcs_start),
    .pcs_end            (pcs_end),
    .lead_start         (lead_start),
    .lead_end           (lead_end),
    .lcrc_term          (lcrc_term),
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
    .rd_column          (rd_column),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  bit    reset_pulses;
  bit    dense_framing;
  bit    stopped;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The test keeps its own generator, so that the draws of a bench around it
  // never move its stimulus
  logic [63:0] random_state;

  function automatic logic [31:0] draw();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  // ==========================================================================
  // LCRC reference
  // ==========================================================================

  function automatic logic [31:0] crc_bit(input logic [31:0] value);
    return (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'h0);
  endfunction

  // The polynomial's top bit is set, so bit 31 of a step's result gives back
  // the bit that was shifted out.
  function automatic logic [31:0] crc_bit_back(input logic [31:0] value);
    logic low;
    low = value[31];
    return ((value ^ (low ? POLYNOMIAL : 32'h0)) << 1) | {31'h0, low};
  endfunction

  function automatic logic [31:0] crc_dws(input logic [31:0] value, input int dws);
    logic [31:0] result;
    result = value;
    for (int step = 0; step < 32 * dws; step++) begin
      result = crc_bit(result);
    end
    return result;
  endfunction

  function automatic logic [31:0] stp_word(input logic [31:0] token, input logic [31:0] seed_back);
    return {token[31:24], 4'b0000, token[23:20], 16'h0000} ^ seed_back;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] result;
    result = value ^ {24'h0, data};
    for (int step = 0; step < 8; step++) begin
      result = crc_bit(result);
    end
    return result;
  endfunction

  logic [31:0] seed_back;

  // Byte-wise LCRC against the word form
  task automatic check_reference();
    logic [31:0] forward;
    logic [31:0] dws [$];
    logic [31:0] token;
    logic [31:0] register;
    logic [31:0] lcrc;
    logic [11:0] sequence_number;
    int          length;

    seed_back = 32'hFFFFFFFF;
    for (int step = 0; step < 16; step++) begin
      seed_back = crc_bit_back(seed_back);
    end
    forward = seed_back;
    for (int step = 0; step < 16; step++) begin
      forward = crc_bit(forward);
    end
    if (seed_back !== STP_SEED || forward !== 32'hFFFFFFFF) begin
      report_error($sformatf("reference: token seed %08h, expected %08h", seed_back, STP_SEED));
    end

    for (int tlp = 0; tlp < SELF_TEST_TLPS; tlp++) begin
      length = 3 + draw_range(0, 60);
      sequence_number = 12'(draw());
      token = draw();
      token[23:20] = sequence_number[11:8];
      token[31:24] = sequence_number[7:0];
      dws.delete();
      for (int index = 0; index < length; index++) begin
        dws.push_back(draw());
      end

      register = 32'hFFFFFFFF;
      register = crc_byte(register, {4'b0000, sequence_number[11:8]});
      register = crc_byte(register, sequence_number[7:0]);
      foreach (dws[index]) begin
        for (int lane = 0; lane < 4; lane++) begin
          register = crc_byte(register, dws[index][8*lane +: 8]);
        end
      end
      lcrc = ~register;

      register = crc_dws(stp_word(token, seed_back), 1);
      foreach (dws[index]) begin
        register = crc_dws(register ^ dws[index], 1);
      end
      register = crc_dws(register ^ lcrc, 1);
      if (register !== RESIDUE) begin
        report_error($sformatf("reference: word-form residue %08h for a TLP of %0d DWs", register, length));
      end
    end
  endtask

  // ==========================================================================
  // Segment reference
  // ==========================================================================

  // Segment of each DW of a valid beat over the whole beat, saturated at
  // CHECKERS, or NO_SEGMENT outside every TLP
  task automatic decode_beat(input logic carry_in, input logic [15:0] start, input logic [15:0] end_marks,
                             output int segment [16], output logic carry_out);
    logic in_tlp;
    int   count;
    int   current;

    in_tlp = carry_in;
    count = carry_in ? 1 : 0;
    current = carry_in ? 0 : NO_SEGMENT;
    for (int dw = 0; dw < 16; dw++) begin
      if (start[dw]) begin
        in_tlp = 1'b1;
        current = count;
        count++;
      end
      segment[dw] = !in_tlp ? NO_SEGMENT : (current < CHECKERS ? current : CHECKERS);
      if (end_marks[dw]) begin
        in_tlp = 1'b0;
      end
    end
    carry_out = in_tlp;
  endtask

  // ==========================================================================
  // Bank reference state
  // ==========================================================================

  // Terms
  logic                   carry;
  logic [32*CHECKERS-1:0] term_stage;
  logic [32*CHECKERS-1:0] term_expected;
  bit                     term_at_reset;

  // SRAMs, index EVEN or ODD
  logic [63:0]            memory [2][WORDS];
  bit                     memory_known [2][WORDS];
  logic [63:0]            read_data [2];
  bit                     read_known [2];
  bit                     read_fresh [2];

  // Staging slots
  logic [63:0]            slot_data [SLOTS];
  bit                     slot_known [SLOTS];

  // Read controls as registered in the bank
  logic                   follow_q;
  logic                   fetch_q [2];
  logic [7:0]             fetch_addr_q [2];
  logic                   store_q [2];
  logic [1:0]             store_slot_q [2];
  logic [2:0]             select_q;
  bit                     select_known;
  logic                   wrote_q [2];
  logic [7:0]             wrote_addr_q;

  // Column history by cycle
  logic [63:0]            column_history [HISTORY];
  bit                     column_valid_history [HISTORY];
  bit                     reset_history [HISTORY];

  // Bank position of the current beat (view DW 14 is beat DW 2 * position)
  int                     position;

  // Framing stream
  bit                     tlp_open;
  int                     tlp_left;
  int                     gap_left;

  bit                     checking;
  int                     error_count;
  int                     check_count;
  longint                 cycle;

  // ==========================================================================
  // Event counts
  // ==========================================================================

  int segment_seen [2][CHECKERS+1];
  int token_seen [2];
  int position_seen [8];
  int carry_seen;
  int store_seen [2][SLOTS];
  int both_stores_one_slot;
  int store_without_read [2];
  int read_blocked_by_write [2];
  int fetch_lost_to_readback;
  int both_read;
  int select_checked [6];
  int reset_seen;
  int nonzero_terms;
  int reset_with_follow;
  int cut_off_count;

  // Everything starts unknown, and the first reset edges clear the controls
  task automatic clear_reference();
    carry = 1'b0;
    term_stage = '0;
    term_expected = '0;
    term_at_reset = 1'b1;
    for (int side = 0; side < 2; side++) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[side][word] = '0;
        memory_known[side][word] = 1'b0;
      end
      read_data[side] = '0;
      read_known[side] = 1'b0;
      read_fresh[side] = 1'b0;
      fetch_q[side] = 1'b0;
      fetch_addr_q[side] = '0;
      store_q[side] = 1'b0;
      store_slot_q[side] = '0;
      wrote_q[side] = 1'b0;
      token_seen[side] = 0;
      store_without_read[side] = 0;
      read_blocked_by_write[side] = 0;
      for (int segment = 0; segment <= CHECKERS; segment++) begin
        segment_seen[side][segment] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        store_seen[side][slot] = 0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_data[slot] = '0;
      slot_known[slot] = 1'b0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      column_history[index] = '0;
      column_valid_history[index] = 1'b0;
      reset_history[index] = 1'b1;
    end
    for (int index = 0; index < 8; index++) begin
      position_seen[index] = 0;
    end
    for (int index = 0; index < 6; index++) begin
      select_checked[index] = 0;
    end
    follow_q = 1'b0;
    select_q = '0;
    select_known = 1'b0;
    wrote_addr_q = '0;
    position = 0;
    checking = 1'b0;
    error_count = 0;
    check_count = 0;
    carry_seen = 0;
    both_stores_one_slot = 0;
    fetch_lost_to_readback = 0;
    both_read = 0;
    reset_seen = 0;
    reset_with_follow = 0;
    cut_off_count = 0;
    nonzero_terms = 0;
    tlp_open = 1'b0;
    tlp_left = 0;
    gap_left = 0;
    reset_pulses = 1'b0;
    dense_framing = 1'b0;
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (error_count == MAX_REPORTED) begin
      $display("ERROR %0d errors, test stopped", error_count);
      stopped = 1'b1;
    end
  endtask

  // ==========================================================================
  // Reference step at one clock edge
  // ==========================================================================

  // Called at the edge that ends the current cycle, with the pins still
  // holding that cycle's inputs. Whatever the bank does with an access in a
  // cycle whose core_rst_n is low is left open by the interface, so those
  // results become unknown instead of being guessed.
  task automatic reference_step();
    logic                   reset_free;
    logic                   write [2];
    logic                   readback [2];
    logic                   request [2];
    logic                   read [2];
    logic [7:0]             read_addr [2];
    logic [63:0]            stored_data [SLOTS];
    bit                     stored_known [SLOTS];
    logic [32*CHECKERS-1:0] term;
    int                     segment [16];
    logic                   carry_next;
    logic [31:0]            value;
    int                     oldest;
    bit                     column_ok;

    reset_free = core_rst_n;
    write[EVEN] = wr_en_even;
    write[ODD] = wr_en_odd;

    // Terms of this cycle's beat
    term = '0;
    carry_next = carry;
    if (pcs_valid) begin
      decode_beat(carry, pcs_start, pcs_end, segment, carry_next);
      for (int lane = 0; lane < 2; lane++) begin
        int dw;
        dw = 2 * position + lane;
        if (segment[dw] != NO_SEGMENT && reset_free) begin
          segment_seen[lane][segment[dw]]++;
        end
        if (segment[dw] != NO_SEGMENT && segment[dw] < CHECKERS) begin
          value = pcs_column[32*lane +: 32];
          if (pcs_start[dw]) begin
            value = stp_word(value, seed_back);
            token_seen[lane]++;
          end
          term[32*segment[dw] +: 32] ^= crc_dws(value, 2 - lane);
        end
      end
      if (carry) begin
        carry_seen++;
      end
      position_seen[position]++;
    end

    term_expected = term_stage;
    term_at_reset = !reset_free;
    term_stage = reset_free ? term : '0;
    carry = reset_free ? carry_next : 1'b0;

    // Accesses of this cycle: write, then readback, then fetch
    for (int side = 0; side < 2; side++) begin
      readback[side] = follow_q && wrote_q[side];
      request[side] = readback[side] || fetch_q[side];
      read[side] = request[side] && !write[side];
      read_addr[side] = readback[side] ? wrote_addr_q : fetch_addr_q[side];
      if (request[side] && write[side]) begin
        read_blocked_by_write[side]++;
      end
    end
    if (follow_q && fetch_q[EVEN] && wrote_q[EVEN] && !write[EVEN]) begin
      fetch_lost_to_readback++;
    end
    if (follow_q && fetch_q[ODD] && wrote_q[ODD] && !write[ODD]) begin
      fetch_lost_to_readback++;
    end
    if (read[EVEN] && read[ODD]) begin
      both_read++;
    end

    // Staging stores of the lines read at the previous edge. Both stores
    // naming one slot keep the even line, and are left open when only the odd
    // SRAM really read.
    for (int slot = 0; slot < SLOTS; slot++) begin
      stored_data[slot] = slot_data[slot];
      stored_known[slot] = slot_known[slot];
    end
    if (store_q[ODD]) begin
      if (!read_fresh[ODD]) begin
        store_without_read[ODD]++;
      end else begin
        stored_data[store_slot_q[ODD]] = read_data[ODD];
        stored_known[store_slot_q[ODD]] = read_known[ODD];
        store_seen[ODD][store_slot_q[ODD]]++;
      end
    end
    if (store_q[EVEN]) begin
      if (store_q[ODD] && store_slot_q[ODD] == store_slot_q[EVEN]) begin
        if (read_fresh[EVEN] && read_fresh[ODD]) begin
          both_stores_one_slot++;
        end else if (read_fresh[ODD]) begin
          stored_known[store_slot_q[EVEN]] = 1'b0;
        end
      end
      if (!read_fresh[EVEN]) begin
        store_without_read[EVEN]++;
      end else begin
        stored_data[store_slot_q[EVEN]] = read_data[EVEN];
        stored_known[store_slot_q[EVEN]] = read_known[EVEN];
        store_seen[EVEN][store_slot_q[EVEN]]++;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_free && store_q[EVEN] && store_slot_q[EVEN] == slot) begin
        stored_known[slot] = 1'b0;
      end
      if (!reset_free && store_q[ODD] && store_slot_q[ODD] == slot) begin
        stored_known[slot] = 1'b0;
      end
      slot_data[slot] = stored_data[slot];
      slot_known[slot] = stored_known[slot];
    end

    // SRAM reads at this edge
    for (int side = 0; side < 2; side++) begin
      if (!reset_free) begin
        if (request[side]) begin
          read_known[side] = 1'b0;
        end
        read_fresh[side] = 1'b0;
      end else begin
        if (read[side]) begin
          read_data[side] = memory[side][read_addr[side]];
          read_known[side] = memory_known[side][read_addr[side]];
        end
        read_fresh[side] = read[side];
      end
    end

    // SRAM writes at this edge, of the column of the beat WRITE_LATENCY
    // cycles back
    reset_history[cycle % HISTORY] = !reset_free;
    column_history[cycle % HISTORY] = pcs_column;
    column_valid_history[cycle % HISTORY] = pcs_valid;
    oldest = int'((cycle + HISTORY - WRITE_LATENCY) % HISTORY);
    column_ok = cycle >= WRITE_LATENCY && column_valid_history[oldest];
    for (int back = 0; back <= WRITE_LATENCY; back++) begin
      if (cycle < back || reset_history[int'((cycle + HISTORY - back) % HISTORY)]) begin
        column_ok = 1'b0;
      end
    end
    for (int side = 0; side < 2; side++) begin
      if (write[side]) begin
        memory[side][wr_addr] = column_history[oldest];
        memory_known[side][wr_addr] = column_ok;
      end
    end

    // Registered controls
    if (reset_free) begin
      follow_q = rd_follow;
      fetch_q[EVEN] = rd_fetch_even;
      fetch_q[ODD] = rd_fetch_odd;
      fetch_addr_q[EVEN] = rd_fetch_even_addr;
      fetch_addr_q[ODD] = rd_fetch_odd_addr;
      store_q[EVEN] = stage_even_store;
      store_q[ODD] = stage_odd_store;
      store_slot_q[EVEN] = stage_even_slot;
      store_slot_q[ODD] = stage_odd_slot;
      select_q = rd_select;
      select_known = 1'b1;
      wrote_q[EVEN] = wr_en_even;
      wrote_q[ODD] = wr_en_odd;
      wrote_addr_q = wr_addr;
    end else begin
      if (rd_follow && (wr_en_even || wr_en_odd)) begin
        reset_with_follow++;
      end
      follow_q = 1'b0;
      fetch_q[EVEN] = 1'b0;
      fetch_q[ODD] = 1'b0;
      store_q[EVEN] = 1'b0;
      store_q[ODD] = 1'b0;
      select_known = 1'b0;
      wrote_q[EVEN] = 1'b0;
      wrote_q[ODD] = 1'b0;
      checking = 1'b1;
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic check_outputs();
    logic [63:0] expected;
    bit          known;

    if (!checking) begin
      return;
    end
    check_count++;
    if (term_expected != '0) begin
      nonzero_terms++;
    end

    // The term register holds data and need not clear at the edge that
    // samples the reset, so it may show either value there.
    if (lcrc_term !== term_expected && !(term_at_reset && lcrc_term === '0)) begin
      report_error($sformatf("lcrc_term %h, expected %h", lcrc_term, term_expected));
    end

    if (scan_out !== 4'h0) begin
      report_error($sformatf("scan_out %h with scan_en low", scan_out));
    end

    known = 1'b0;
    expected = '0;
    if (select_known) begin
      if (select_q < 3'd4) begin
        known = slot_known[select_q[1:0]];
        expected = slot_data[select_q[1:0]];
      end else if (select_q < 3'd6) begin
        known = read_known[select_q - 3'd4];
        expected = read_data[select_q - 3'd4];
      end
    end
    if (known) begin
      select_checked[select_q]++;
      if (rd_column !== expected) begin
        report_error($sformatf("rd_column %h with rd_select %0d, expected %h", rd_column, select_q, expected));
      end
    end
  endtask

  // ==========================================================================
  // Framing stream
  // ==========================================================================

  function automatic int tlp_length();
    int pick;
    pick = draw_range(0, 99);

    // A TLP whose LCRC DW never arrives is ended by the PCS on any DW after
    // its token, which is the only way two markers come within three DWs
    if (pick < CUT_OFF_PERCENT) begin
      cut_off_count++;
      return draw_range(2, 4);
    end
    if (dense_framing || pick < 35) begin
      return draw_range(5, 7);
    end else if (pick < 60) begin
      return draw_range(8, 12);
    end else if (pick < 85) begin
      return draw_range(13, 40);
    end else if (pick < 97) begin
      return draw_range(41, 120);
    end
    return draw_range(121, 1031);
  endfunction

  function automatic int gap_length();
    int pick;
    pick = draw_range(0, 99);
    if (pick < 60) begin
      return 0;
    end else if (pick < 90) begin
      return draw_range(1, 3);
    end
    return draw_range(4, 20);
  endfunction

  task automatic drive_beat(input bit valid);
    logic [15:0] start;
    logic [15:0] end_marks;

    start = '0;
    end_marks = '0;
    position = draw_range(0, 7);
    pcs_valid = valid;
    pcs_column = {draw(), draw()};

    // An invalid beat carries random markers, which the bank must ignore
    if (!valid) begin
      pcs_start = 16'(draw());
      pcs_end = 16'(draw());
      lead_start = 16'(draw());
      lead_end = 16'(draw());
      return;
    end

    for (int dw = 0; dw < 16; dw++) begin
      if (!tlp_open) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          start[dw] = 1'b1;
          tlp_open = 1'b1;
          tlp_left = tlp_length() - 1;
        end
      end else begin
        tlp_left--;
        if (tlp_left == 0) begin
          end_marks[dw] = 1'b1;
          tlp_open = 1'b0;
          gap_left = gap_length();
        end
      end
    end
    pcs_start = start;
    pcs_end = end_marks;
    lead_start = start << (14 - 2 * position);
    lead_end = end_marks << (14 - 2 * position);
  endtask

  // ==========================================================================
  // Read and write controls
  // ==========================================================================

  function automatic bit chance(input int percent);
    return draw_range(0, 99) < percent;
  endfunction

  // fill_line is the next line of the first pass over both SRAMs, or LINES
  // once every word has been written
  task automatic drive_controls(input int fill_line, input bit in_reset, input bit before_reset);
    bit write;
    bit write_odd;
    bit read_now [2];

    write = 1'b0;
    write_odd = 1'b0;
    if (fill_line < LINES) begin
      write = 1'b1;
      write_odd = fill_line[0];
      wr_addr = 8'(fill_line >> 1);
    end else begin
      write = in_reset ? chance(70) : chance(55);
      write_odd = chance(50);
      wr_addr = 8'(draw());
    end
    wr_en_even = write && !write_odd;
    wr_en_odd = write && write_odd;

    rd_follow = write ? chance(70) : chance(20);
    rd_fetch_even = chance(50);
    rd_fetch_odd = chance(50);
    rd_fetch_even_addr = 8'(draw());
    rd_fetch_odd_addr = 8'(draw());

    // No read in the last cycle before a reset pulse keeps the SRAM outputs
    // known across it
    if (before_reset) begin
      rd_follow = 1'b0;
      rd_fetch_even = 1'b0;
      rd_fetch_odd = 1'b0;
    end
    if (in_reset) begin
      rd_follow = chance(80);
    end

    // Stores mostly follow a read that really takes place in this cycle
    read_now[EVEN] = (follow_q && wrote_q[EVEN] || fetch_q[EVEN]) && !wr_en_even;
    read_now[ODD] = (follow_q && wrote_q[ODD] || fetch_q[ODD]) && !wr_en_odd;
    stage_even_store = read_now[EVEN] ? chance(80) : chance(25);
    stage_odd_store = read_now[ODD] ? chance(80) : chance(25);
    stage_even_slot = 2'(draw());
    stage_odd_slot = 2'(draw());

    case (draw_range(0, 9))
      0, 1, 2, 3, 4: rd_select = 3'(draw_range(0, 3));
      5, 6, 7, 8:    rd_select = 3'(draw_range(4, 5));
      default:       rd_select = 3'(draw_range(6, 7));
    endcase

    scan_in = 4'(draw());
  endtask

  // ==========================================================================
  // Coverage of the run
  // ==========================================================================

  task automatic require(input bit reached, input string what);
    if (!reached) begin
      report_error($sformatf("coverage: %s never happened", what));
    end
  endtask

  task automatic check_coverage();
    for (int lane = 0; lane < 2; lane++) begin
      for (int segment = 0; segment <= CHECKERS; segment++) begin
        require(segment_seen[lane][segment] > 0, $sformatf("segment %0d at view DW %0d", segment, 14 + lane));
      end
      require(token_seen[lane] > 0, $sformatf("token at view DW %0d", 14 + lane));
      require(store_without_read[lane] > 0, $sformatf("%s store without a read", lane == EVEN ? "even" : "odd"));
      require(read_blocked_by_write[lane] > 0, $sformatf("%s read against a write", lane == EVEN ? "even" : "odd"));
      for (int slot = 0; slot < SLOTS; slot++) begin
        require(store_seen[lane][slot] > 0, $sformatf("%s line into slot %0d", lane == EVEN ? "even" : "odd", slot));
      end
    end
    for (int index = 0; index < 8; index++) begin
      require(position_seen[index] > 0, $sformatf("bank position %0d", index));
    end
    for (int index = 0; index < 6; index++) begin
      require(select_checked[index] > 0, $sformatf("rd_select %0d checked", index));
    end
    require(carry_seen > 0, "beat opening in_tlp a TLP");
    require(both_stores_one_slot > 0, "both stores naming one slot");
    require(fetch_lost_to_readback > 0, "fetch against a readback");
    require(both_read > 0, "both SRAMs read in one cycle");
    require(cut_off_count > 0, "TLP cut off within three DWs of its token");
    if (reset_pulses) begin
      require(reset_seen > 0, "reset pulse");
      require(reset_with_follow > 0, "write and readback request in reset");
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (start);
    #(2.0 * run_cycles + 1000.0);
    if (!done) begin
      $display("ERROR watchdog: the bank unit test did not end within %0d cycles", run_cycles);
      failed = 1'b1;
      done = 1'b1;
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int fill_line;
    int first_fill;
    int next_reset;
    int reset_left;
    int cycles;
    bit before_reset;

    done = 1'b0;
    failed = 1'b0;
    stopped = 1'b0;
    clear_reference();
    wait (start);
    random_state = {32'h9E3779B9, 32'(seed)};
    cycles = run_cycles;
    case (test_name)
      "random": ;
      "dense":  dense_framing = 1'b1;
      "reset":  reset_pulses = 1'b1;
      default: begin
        report_error($sformatf("unknown bank unit test %s", test_name));
        cycles = 0;
      end
    endcase
    $display("bank unit test %s, seed %0d, %0d cycles", test_name, seed, cycles);

    check_reference();

    first_fill = RESET_CYCLES + WRITE_LATENCY;
    next_reset = first_fill + LINES + draw_range(50, 300);
    reset_left = 0;
    cycle = 0;
    while (cycle < cycles && !stopped) begin
      @(posedge core_clk);
      reference_step();
      cycle++;
      #(DRIVE_DELAY);

      // Reset pulses of 1 to 4 cycles
      before_reset = 1'b0;
      if (cycle < RESET_CYCLES) begin
        core_rst_n = 1'b0;
      end else if (reset_pulses && reset_left > 0) begin
        reset_left--;
        core_rst_n = 1'b0;
      end else if (reset_pulses && cycle == next_reset) begin
        reset_left = draw_range(0, 3);
        core_rst_n = 1'b0;
        reset_seen++;
        next_reset = int'(cycle) + draw_range(60, 400);
      end else begin
        core_rst_n = 1'b1;
        before_reset = reset_pulses && cycle + 1 == next_reset;
      end

      fill_line = int'(cycle) - first_fill;
      if (fill_line < 0) begin
        fill_line = LINES;
      end
      drive_beat(fill_line < LINES + WRITE_LATENCY || chance(85));
      drive_controls(cycle < first_fill ? LINES : fill_line, !core_rst_n, before_reset);

      #(core_period * CHECK_PHASE - DRIVE_DELAY);
      check_outputs();
    end

    if (cycles > 0 && !stopped) begin
      check_coverage();
    end
    $display("bank unit test: checked %0d cycles", check_count);
    $display("slot stores even %0d %0d %0d %0d, odd %0d %0d %0d %0d, both in one slot %0d",
             store_seen[EVEN][0], store_seen[EVEN][1], store_seen[EVEN][2], store_seen[EVEN][3],
             store_seen[ODD][0], store_seen[ODD][1], store_seen[ODD][2], store_seen[ODD][3],
             both_stores_one_slot);
    $display("rd_column checked with rd_select 0 to 5: %0d %0d %0d %0d %0d %0d, nonzero terms %0d",
             select_checked[0], select_checked[1], select_checked[2], select_checked[3],
             select_checked[4], select_checked[5], nonzero_terms);
    $display("reset pulses %0d, with write and readback request %0d, TLPs cut off %0d", reset_seen, reset_with_follow,
             cut_off_count);
    $display("bank unit test %s: %0d errors", test_name, error_count);
    failed = error_count > 0;
    done = 1'b1;
  end

endmodule
