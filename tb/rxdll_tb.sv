// ============================================================================
// rxdll_tb.sv : self-checking top-level testbench of rxdll
// ============================================================================

module rxdll_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int         PRE_RESET_CYCLES = 8;
  localparam int         IDLE_CYCLES      = 300;
  localparam int         DRAIN_CYCLES     = 4000;
  localparam int         LATENCY_BOUND    = 7;
  localparam int         VERDICT_EDGE     = 5;
  localparam int         WRITE_EDGE       = 5;

  // A line waiting in the staging window is fetched in its SRAM's first free
  // cycle, up to three cycles before the line ahead of it goes out
  localparam int         PACE_LEAD        = 3;
  localparam int         CREDIT_SLACK     = 3;
  localparam int         RESPONSE_TIMEOUT = 200;
  localparam int         PASS_INTERVAL    = 6;
  localparam int         MAX_REPORTED     = 40;
  localparam real        RING_PERIOD      = 10.0;
  localparam real        RING_PHASE       = 3.141;

  // Lines that the port register, the skid and the line in flight can hold
  // after the reader has freed their credits
  localparam int         EAST_END_LINES   = 3;

  // An epoch whose last transfer is this many cycles before its reset has
  // returned all but the trigger's slack
  localparam int         QUIET_CYCLES     = 20;

  // The link's 504 Gb/s over the 576 Gb/s of one beat a cycle
  localparam real        THROUGHPUT_FLOOR = 0.875;

  // Inputs change this long after the edge that starts their cycle, so that
  // no simulator can order them against the design's own flops
  localparam real        DRIVE_DELAY      = 0.05;
  // A ring edge this close to a core edge is not used to place an access
  localparam real        EDGE_MARGIN      = 0.1;
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_ACCEPTED    = 8'h04;
  localparam logic [7:0] ADDR_HOLD_DROPS  = 8'h0A;
  localparam logic [7:0] ADDR_UNMAPPED    = 8'h0C;
  localparam logic [15:0] ID_VALUE        = 16'h5244;
  localparam logic [15:0] CONTROL_RESET   = 16'h0010;

  // Writing the reserved credit-threshold field as well leaves CONTROL at
  // its reset value, so the ring writes never move the ACK timing.
  localparam logic [15:0] CONTROL_WRITE   = 16'h0F10;

  // A write that must never take effect, with an ACK latency that would move
  // every later ACK if it did
  localparam logic [15:0] CONTROL_DROPPED = 16'h0021;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  real core_period = 0.88888;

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
  logic         rd_ready = 1'b0;
  logic [3:0]   ring_node_id = 4'h6;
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

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // Ring edges sit at an odd picosecond phase, so they never meet a core edge
  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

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
  // Bank unit test
  // ==========================================================================

  // A bank of the bench's own, outside dut, takes the stores, selects and
  // markers that the top's reader and framing never issue. It runs beside
  // the top's traffic in the runs that give +bank_unit=TEST, and stands idle
  // with its clock stopped in all others.
  localparam int BANK_UNIT_CYCLES = 30000;

  string bank_unit_test = "";
  int    bank_unit_seed = 1;
  logic  bank_unit_start = 1'b0;
  logic  bank_unit_done;
  logic  bank_unit_failed;

  rxdll_bank_unit bank_unit (
    .start      (bank_unit_start),
    .test_name  (bank_unit_test),
    .seed       (bank_unit_seed),
    .run_cycles (BANK_UNIT_CYCLES),
    .done       (bank_unit_done),
    .failed     (bank_unit_failed)
  );

  initial begin
    if ($value$plusargs("bank_unit=%s", bank_unit_test)) begin
      void'($value$plusargs("bank_seed=%d", bank_unit_seed));
      bank_unit_start = 1'b1;
    end
  end

  task automatic wait_bank_unit();
    if (!bank_unit_start) return;
    wait (bank_unit_done);
    if (bank_unit_failed) fail($sformatf("bank unit test %s failed", bank_unit_test));
  endtask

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

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef struct {
    int seq;
    int last_cycle;
    int dw_count;
    int dw_offset;
  } tlp_record_t;

  string        test_name = "";
  string        case_dir = "tests/cases";
  int           seed = 1;
  string        run_mode = "exact";
  string        figures_asked[$];
  int           header_credits = -1;
  int           data_credits = -1;
  int           credit_loop = -1;

  // Expected indices of the first and last TLP of the 32-byte segment
  int           segment_first = -1;
  int           segment_last = -1;

  // One plan for each core reset after the first: CONTROL writes before it,
  // the access in flight (n none, r read, w write) and the ring edges between
  // that access's acceptance and the pin's fall
  string        ring_plans[$];

  // Edge times of the pulse runs come from the clock as simulated, because
  // the time precision rounds each half period
  real          cycle_zero_time = 0.0;
  real          simulated_period = 0.0;

  logic [3:0]   stim_control[$];
  logic [15:0]  stim_start[$];
  logic [15:0]  stim_end[$];
  logic [15:0]  stim_nullify[$];
  logic [15:0]  stim_abort[$];
  logic [511:0] stim_data[$];

  tlp_record_t  expected_tlps[$];
  logic [31:0]  expected_dws[$];
  logic [12:0]  expected_acknak[int];
  int           written_line[int];
  int           expected_registers[string];
  string        expected_register_order[$];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Word splitting
  function automatic void split_words(input string line, ref string words[$]);
    int first;
    words.delete();
    first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      character = (i < line.len()) ? line.getc(i) : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (first >= 0) begin
          words.push_back(line.substr(first, i - 1));
        end
        first = -1;
      end else if (first < 0) begin
        first = i;
      end
    end
  endfunction

  function automatic bit parse_hex(input string text, input int max_digits, output logic [511:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > max_digits) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      int digit;
      digit = hex_digit(text.getc(i));
      if (digit < 0) return 1'b0;
      value = {value[507:0], 4'(digit)};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_int(input string text, output int value);
    logic [511:0] wide;
    if (!parse_hex(text, 8, wide)) return 1'b0;
    value = int'(wide[31:0]);
    return 1'b1;
  endfunction

  task automatic load_stimulus(input string path);
    int           file;
    string        line;
    string        words[$];
    logic [511:0] value;
    logic [3:0]   control;
    logic [15:0]  start_bits;
    logic [15:0]  end_bits;
    logic [15:0]  nullify_bits;
    logic [15:0]  abort_bits;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line.getc(0) == "#") continue;
      split_words(line, words);
      if (words.size() == 0) continue;
      if (words.size() != 6 || words[5].len() != 128) begin
        fail($sformatf("%s: unparsed line %0d", path, stim_control.size()));
        break;
      end
      if (!parse_hex(words[0], 1, value)) fail($sformatf("%s: bad CTL field", path));
      control = value[3:0];
      if (!parse_hex(words[1], 4, value)) fail($sformatf("%s: bad START field", path));
      start_bits = value[15:0];
      if (!parse_hex(words[2], 4, value)) fail($sformatf("%s: bad END field", path));
      end_bits = value[15:0];
      if (!parse_hex(words[3], 4, value)) fail($sformatf("%s: bad NULLIFY field", path));
      nullify_bits = value[15:0];
      if (!parse_hex(words[4], 4, value)) fail($sformatf("%s: bad ABORT field", path));
      abort_bits = value[15:0];
      if (!parse_hex(words[5], 128, value)) fail($sformatf("%s: bad DATA field", path));
      stim_control.push_back(control);
      stim_start.push_back(start_bits);
      stim_end.push_back(end_bits);
      stim_nullify.push_back(nullify_bits);
      stim_abort.push_back(abort_bits);
      stim_data.push_back(value);
    end
    $fclose(file);
    if (stim_control.size() == 0) fail($sformatf("%s holds no cycles", path));
  endtask

  task automatic load_expectations(input string path);
    int           file;
    string        line;
    string        words[$];
    int           number;
    int           line_number;
    tlp_record_t  record;
    logic [511:0] value;
    bit           ok;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line.getc(0) == "#") continue;
      split_words(line, words);
      if (words.size() == 0) continue;
      ok = 1'b1;
      case (words[0])
        "T": begin
          ok = words.size() >= 5;
          if (ok) ok = parse_int(words[1], number) && number == expected_tlps.size();
          if (ok) ok = parse_int(words[2], record.seq);
          if (ok) ok = parse_int(words[3], record.last_cycle);
          if (ok) ok = parse_int(words[4], record.dw_count);
          if (ok) ok = words.size() == 5 + record.dw_count;
          if (ok) begin
            record.dw_offset = expected_dws.size();
            for (int i = 0; i < record.dw_count && ok; i++) begin
              ok = parse_hex(words[5 + i], 8, value);
              expected_dws.push_back(value[31:0]);
            end
            expected_tlps.push_back(record);
          end
        end
        "A": begin
          int cycle_number;
          int nak;
          int sequence_number;
          ok = words.size() == 4;
          if (ok) ok = parse_int(words[1], cycle_number);
          if (ok) ok = parse_int(words[2], nak) && nak <= 1;
          if (ok) ok = parse_int(words[3], sequence_number) && sequence_number < 4096;
          if (ok) ok = !expected_acknak.exists(cycle_number);
          if (ok) expected_acknak[cycle_number] = {nak[0], sequence_number[11:0]};
        end
        "W": begin
          int cycle_number;
          int line;
          ok = words.size() == 3;
          if (ok) ok = parse_int(words[1], cycle_number);
          if (ok) ok = parse_int(words[2], line) && line < 1024;
          if (ok) ok = !written_line.exists(cycle_number);
          if (ok) written_line[cycle_number] = line;
        end
        "R": begin
          ok = words.size() == 3 && register_address(words[1]) >= 0;
          if (ok) ok = parse_int(words[2], number);
          if (ok) begin
            expected_registers[words[1]] = number;
            expected_register_order.push_back(words[1]);
          end
        end
        "X": begin
          ok = words.size() == 3;
          if (ok && words[1] == "mode") begin
            ok = words[2] == "exact" || words[2] == "hold";
            run_mode = words[2];
          end else if (ok && words[1] == "figure") begin
            figures_asked.push_back(words[2]);
          end else if (ok && words[1] == "ring_plan") begin
            ok = words[2].len() == 3 && words[2].getc(0) inside {"1", "2", "3"}
                 && words[2].getc(1) inside {"n", "r", "w"} && words[2].getc(2) inside {"0", "1", "2"};
            ring_plans.push_back(words[2]);
          end else if (ok && words[1] == "header_credits") begin
            ok = parse_int(words[2], header_credits);
          end else if (ok && words[1] == "data_credits") begin
            ok = parse_int(words[2], data_credits);
          end else if (ok && words[1] == "credit_loop") begin
            ok = parse_int(words[2], credit_loop);
          end else if (ok && words[1] == "segment_first") begin
            ok = parse_int(words[2], segment_first);
          end else if (ok && words[1] == "segment_last") begin
            ok = parse_int(words[2], segment_last);
          end else begin
            ok = 1'b0;
          end
        end
        default: ok = 1'b0;
      endcase
      if (!ok) fail($sformatf("%s: unparsed line %0d", path, line_number));
    end
    $fclose(file);
  endtask

  function automatic int register_address(input string name);
    case (name)
      "ID":                return 'h00;
      "CONTROL":           return 'h01;
      "STATUS":            return 'h02;
      "NEXT_RCV_SEQ":      return 'h03;
      "ACCEPTED":          return 'h04;
      "LCRC_ERRORS":       return 'h05;
      "SEQUENCE_ERRORS":   return 'h06;
      "DUPLICATES":        return 'h07;
      "NULLIFIED":         return 'h08;
      "CHECKER_OVERFLOWS": return 'h09;
      "HOLD_DROPS":        return 'h0A;
      "ABORTED":           return 'h0B;
      default:             return -1;
    endcase
  endfunction

  // ==========================================================================
  // Stimulus views
  // ==========================================================================

  function automatic bit line_control(input int cycle_number, input int bit_index);
    if (cycle_number < 0) return (bit_index == 2);
    if (cycle_number >= stim_control.size()) return (bit_index != 0);
    return stim_control[cycle_number][bit_index];
  endfunction

  function automatic bit beat_valid(input int cycle_number);
    return line_control(cycle_number, 0);
  endfunction

  function automatic bit core_pin(input int cycle_number);
    return line_control(cycle_number, 1);
  endfunction

  function automatic bit ready_pin(input int cycle_number);
    return line_control(cycle_number, 2);
  endfunction

  // The core logic is in reset in cycle k when the pin was low in cycle k-4
  function automatic bit core_in_reset(input int cycle_number);
    return !core_pin(cycle_number - 4);
  endfunction

  function automatic bit ready_held(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      if (!ready_pin(n)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stream analysis
  // ==========================================================================

  // Core reset windows: pin low in cycles [low_from, high_from)
  int reset_low_from[$];
  int reset_high_from[$];
  int ring_low_from[$];
  int ring_high_from[$];
  int epoch_start;
  int presented_lines;

  // TLPs of the final epoch as framed in the stream
  logic [31:0] stream_words[$];
  int          stream_offset[$];
  int          stream_count[$];
  int          stream_seq[$];
  int          stream_end_cycle[$];
  bit          stream_nullified[$];
  bit          stream_aborted[$];

  // Latest cycle for the last DW of a kept TLP whose last line a cut-off
  // TLP shares, by expected index
  int          cutoff_deadline[int];

  // SRAM write edges that take a fetch from the reader
  bit          doubled_write[int];

  // New TLPs' spend, by cycle, counted from the start of each epoch
  int          spent_headers_by_cycle[$];
  longint      spent_data_by_cycle[$];

  task automatic find_reset_windows();
    bit core_previous;
    bit ring_previous;
    core_previous = 1'b0;
    ring_previous = 1'b0;
    reset_low_from.push_back(-PRE_RESET_CYCLES);
    ring_low_from.push_back(-PRE_RESET_CYCLES);
    for (int n = 0; n <= stim_control.size(); n++) begin
      bit core_now;
      bit ring_now;
      core_now = core_pin(n);
      ring_now = line_control(n, 3);
      if (core_now && !core_previous) reset_high_from.push_back(n);
      if (!core_now && core_previous) reset_low_from.push_back(n);
      if (ring_now && !ring_previous) ring_high_from.push_back(n);
      if (!ring_now && ring_previous) ring_low_from.push_back(n);
      core_previous = core_now;
      ring_previous = ring_now;
    end
    epoch_start = reset_high_from[$] + 3;
  endtask

  // Follow the final epoch's TLPs: the lines with a presented DW and the
  // kept TLPs whose last line a cut-off TLP shares. Kept TLPs are the
  // expected ones with the same last cycle and sequence number.
  task automatic analyse_stream();
    int  kept_index[longint];
    int  tlp_seq[$];
    int  tlp_begin_cycle[$];
    int  tlp_begin_dw[$];
    int  tlp_shares_first[$];
    int  tlp_shares_last[$];
    bit  beat_shown[int];
    int  open_tlp;

    foreach (expected_tlps[j]) begin
      longint key;
      key = longint'(expected_tlps[j].last_cycle) * 4096 + expected_tlps[j].seq;
      if (expected_tlps[j].last_cycle >= epoch_start && !kept_index.exists(key)) kept_index[key] = j;
    end

    open_tlp = -1;
    for (int n = (epoch_start > 0 ? epoch_start : 0); n < stim_control.size(); n++) begin
      int first_kept;
      int last_kept;
      if (!beat_valid(n)) continue;
      first_kept = -1;
      last_kept = -1;
      for (int i = 0; i < 16; i++) begin
        if (stim_start[n][i]) begin
          logic [31:0] token;
          token = stim_data[n][32 * i +: 32];
          open_tlp = tlp_seq.size();
          tlp_seq.push_back({token[23:20], token[31:24]});
          stream_seq.push_back({token[23:20], token[31:24]});
          stream_offset.push_back(stream_words.size());
          stream_count.push_back(0);
          stream_end_cycle.push_back(-1);
          stream_nullified.push_back(1'b0);
          stream_aborted.push_back(1'b0);
          tlp_begin_cycle.push_back(n);
          tlp_begin_dw.push_back(i);
          tlp_shares_first.push_back(first_kept);
          tlp_shares_last.push_back(last_kept);
        end
        if (open_tlp >= 0) begin
          stream_words.push_back(stim_data[n][32 * i +: 32]);
          stream_count[open_tlp]++;
        end
        if (stim_end[n][i] && open_tlp >= 0) begin
          longint key;
          key = longint'(n) * 4096 + tlp_seq[open_tlp];
          stream_end_cycle[open_tlp] = n;
          stream_nullified[open_tlp] = stim_nullify[n][i];
          stream_aborted[open_tlp] = stim_abort[n][i] && !stim_nullify[n][i];
          if (!stim_nullify[n][i] && !stim_abort[n][i] && kept_index.exists(key)) begin
            if (first_kept < 0) first_kept = kept_index[key];
            last_kept = kept_index[key];
            kept_index.delete(key);
            mark_presented(beat_shown, open_tlp, n, i, tlp_begin_cycle, tlp_begin_dw);
          end

          // The kept TLPs ahead in the cut-off TLP's first line wait for it alone
          if (stream_aborted[open_tlp] && tlp_shares_first[open_tlp] >= 0) begin
            for (int k = tlp_shares_first[open_tlp]; k <= tlp_shares_last[open_tlp]; k++) begin
              cutoff_deadline[k] = n + LATENCY_BOUND;
            end
          end
          open_tlp = -1;
        end
      end
    end
    presented_lines = beat_shown.num();
  endtask

  // Edges at which an SRAM is written for the second cycle running. Writes
  // that advance alternate between the SRAMs, so only a rewind does this.
  task automatic find_doubled_writes();
    foreach (written_line[n]) begin
      if (written_line.exists(n - 1) && written_line[n - 1] % 2 == written_line[n] % 2) begin
        doubled_write[n + WRITE_EDGE] = 1'b1;
      end
    end
  endtask

  // Each new TLP (a sequence number's first appearance in its epoch, not
  // nullified) spends a header and the data credits of its header DW 0 in
  // the cycle of its STP beat
  task automatic analyse_account();
    int          spend_headers[$];
    int          spend_data[$];
    bit          seen[int];
    int          open_cycle;
    int          open_seq;
    logic [31:0] open_header;
    bit          header_seen;
    int          next_epoch;
    int          headers;
    longint      data;

    foreach (stim_control[n]) begin
      spend_headers.push_back(0);
      spend_data.push_back(0);
    end
    next_epoch = 0;
    open_cycle = -1;
    for (int n = 0; n < stim_control.size(); n++) begin
      while (next_epoch < reset_high_from.size() && n >= reset_high_from[next_epoch] + 3) begin
        seen.delete();
        open_cycle = -1;
        next_epoch++;
      end
      if (!beat_valid(n)) continue;
      for (int i = 0; i < 16; i++) begin
        logic [31:0] dw;
        dw = stim_data[n][32 * i +: 32];
        if (stim_start[n][i]) begin
          open_cycle = n;
          open_seq = {dw[23:20], dw[31:24]};
          header_seen = 1'b0;
        end else if (open_cycle >= 0 && !header_seen) begin
          header_seen = 1'b1;
          open_header = dw;
        end
        if (stim_end[n][i] && open_cycle >= 0) begin
          if (!stim_nullify[n][i] && !seen.exists(open_seq)) begin
            seen[open_seq] = 1'b1;
            seen.delete((open_seq + 2048) % 4096);
            spend_headers[open_cycle]++;
            if (header_seen) spend_data[open_cycle] += tlp_data_credits(open_header);
          end
          open_cycle = -1;
        end
      end
    end

    // Running totals of each epoch
    next_epoch = 0;
    headers = 0;
    data = 0;
    for (int n = 0; n < stim_control.size(); n++) begin
      while (next_epoch < reset_high_from.size() && n >= reset_high_from[next_epoch] + 3) begin
        headers = 0;
        data = 0;
        next_epoch++;
      end
      headers += spend_headers[n];
      data += spend_data[n];
      spent_headers_by_cycle.push_back(headers);
      spent_data_by_cycle.push_back(data);
    end
  endtask

  // PCIe data credits from header DW 0: Fmt bit 1 says that data follows, and
  // a Length of 0 means 1024 DWs
  function automatic int tlp_data_credits(input logic [31:0] header);
    int length;
    if (!header[6]) return 0;
    length = {header[17:16], header[31:24]};
    if (length == 0) length = 1024;
    return (length + 3) / 4;
  endfunction

  // Beats that hold a presented DW of a kept TLP (STP and LCRC DWs excluded)
  function automatic void mark_presented(ref bit shown[int], input int tlp, input int last_cycle,
                                         input int last_dw, ref int begin_cycle[$], ref int begin_dw[$]);
    int first_cycle;
    first_cycle = begin_cycle[tlp];
    for (int n = first_cycle; n <= last_cycle; n++) begin
      int low;
      int high;
      if (!beat_valid(n)) continue;
      low = (n == first_cycle) ? begin_dw[tlp] + 1 : 0;
      high = (n == last_cycle) ? last_dw - 1 : 15;
      if (low <= high) shown[n] = 1'b1;
    end
  endfunction

  // Cycle of the k-th valid beat after a cycle, or -1
  function automatic int valid_beat_after(input int cycle_number, input int count);
    int seen;
    seen = 0;
    for (int n = cycle_number + 1; n < stim_control.size(); n++) begin
      if (beat_valid(n)) seen++;
      if (seen == count) return n;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Port monitor state
  // ==========================================================================

  // Delivered TLPs
  int          delivered_count = 0;
  int          started_count = 0;
  bit          capturing = 1'b0;
  logic [31:0] captured_dws[$];
  int          capture_transfers;
  int          transfer_count = 0;
  int          first_transfer_cycle = -1;
  int          last_transfer_cycle = -1;
  int          first_line_cycle[int];
  int          latency_state[int];
  int          latency_checked = 0;
  int          latency_exempt_ready = 0;
  int          latency_exempt_waiting = 0;
  int          latency_worst = 0;
  int          latency_worst_index = -1;
  bit          latency_missed = 1'b0;

  // Transfers of the 32-byte segment, from its first line to its last
  int          segment_start_cycle = -1;
  int          segment_start_transfers = 0;
  int          segment_end_cycle = -1;
  int          segment_end_transfers = 0;

  // Middle lines of TLPs held to the pace of one line a cycle
  int          pace_checked = 0;
  int          pace_stretched = 0;
  int          pace_worst = 0;

  // Requests
  bit          acknak_seen[int];
  int          nak_count = 0;

  // Credits of the current epoch: returned, delivered, and the data credits
  // of the last TLPs delivered
  bit          in_epoch = 1'b0;
  int          epoch_input_start = 0;
  int          credit_headers = 0;
  longint      credit_data = 0;
  int          epoch_delivered = 0;
  longint      epoch_delivered_data = 0;
  int          recent_credits[$];
  int          epochs_balanced = 0;
  int          epochs_unbalanced = 0;
  int          total_returns = 0;

  // Returns waiting for their TLPs to be delivered: the totals returned so
  // far, and the transfer count by which the east end has passed them on
  int          claim_headers[$];
  longint      claim_data[$];
  int          claim_transfers[$];
  int          claim_cycle[$];
  int          claims_cut = 0;

  // Returns of the epoch with their cycles, for the link partner's account
  int          return_cycle[$];
  int          return_headers[$];
  longint      return_data[$];
  int          account_index = 0;
  int          account_headers = 0;
  longint      account_data = 0;
  int          account_over = 0;
  int          account_most_headers = 0;
  longint      account_most_data = 0;

  // Kept TLPs held to a cut-off deadline
  int          cutoff_checked = 0;

  // ==========================================================================
  // Stimulus driver
  // ==========================================================================

  int cycle = -PRE_RESET_CYCLES - 1;
  bit loaded = 1'b0;
  bit traffic_done = 1'b0;
  bit ring_done = 1'b0;
  int last_stim_cycle;

  // The core monitors stop once the final checks have been made, since the
  // cycle count no longer advances while the bank unit test runs on
  bit traffic_closed = 1'b0;

  task automatic drive_cycle(input int n);
    if (n >= 0 && n < stim_control.size()) begin
      pcs_valid   = stim_control[n][0];
      core_rst_n  = stim_control[n][1];
      rd_ready    = stim_control[n][2];
      ring_rst_n  = stim_control[n][3];
      pcs_start   = stim_start[n];
      pcs_end     = stim_end[n];
      pcs_nullify = stim_nullify[n];
      pcs_abort   = stim_abort[n];
      pcs_data    = stim_data[n];
    end else begin
      pcs_valid   = 1'b0;
      core_rst_n  = (n >= 0);
      rd_ready    = 1'b1;
      ring_rst_n  = (n >= 0);
      pcs_start   = '0;
      pcs_end     = '0;
      pcs_nullify = '0;
      pcs_abort   = '0;
      pcs_data    = '0;
    end
  endtask

  initial begin : main
    int drain_limit;

    // Run selection
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    begin
      int node;
      if ($value$plusargs("node=%d", node)) ring_node_id = 4'(node);
    end

    // With the synchronizers bypassed the design must behave the same, only
    // leaving reset earlier
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    void'($urandom(seed));

    load_stimulus({case_dir, "/", test_name, ".stim"});
    load_expectations({case_dir, "/", test_name, ".expect"});
    if (failure_count > 0) finish_run();
    find_reset_windows();
    analyse_stream();
    analyse_account();
    find_doubled_writes();
    last_stim_cycle = stim_control.size() - 1;
    loaded = 1'b1;
    $display("RUN %s: %0d cycles, %0d TLPs, %0d requests, mode %s", test_name,
             stim_control.size(), expected_tlps.size(), expected_acknak.num(), run_mode);

    fork
      ring_master();
    join_none

    // Stimulus, idle tail and drain
    drain_limit = stim_control.size() + IDLE_CYCLES + DRAIN_CYCLES;
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
      if (cycle == 0) cycle_zero_time = $realtime;
      if (cycle == 1) simulated_period = $realtime - cycle_zero_time;
      #(DRIVE_DELAY);
      drive_cycle(cycle);
      if (!traffic_done && cycle >= stim_control.size() + IDLE_CYCLES) begin
        if (run_mode == "hold" || delivered_count >= expected_tlps.size() || cycle >= drain_limit) begin
          traffic_done = 1'b1;
        end
      end
      if (ring_done) break;
    end
    final_checks();
    traffic_closed = 1'b1;
    wait_bank_unit();
    finish_run();
  end

  // Watchdog
  initial begin
    wait (loaded);
    while (cycle < stim_control.size() + IDLE_CYCLES + DRAIN_CYCLES + 4000) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: run still going at cycle %0d", cycle));
    finish_run();
  end

  // ==========================================================================
  // Core-side monitors
  // ==========================================================================

  always @(negedge core_clk) begin
    if (loaded && cycle >= 0 && !traffic_closed) begin
      check_reset_quiet();
      if (!core_in_reset(cycle)) begin
        if (!in_epoch) open_epoch();
        if (rd_valid === 1'b1 && rd_ready === 1'b1) take_transfer();
        watch_acknak();
        watch_credits();
        watch_account();
      end else begin
        if (in_epoch) close_epoch(1'b0);
        if (capturing) begin
          capturing = 1'b0;
          started_count = delivered_count;
        end
      end
    end
  end

  task automatic check_reset_quiet();
    if (core_in_reset(cycle)) begin
      if (rd_valid !== 1'b0 || tx_acknak_valid !== 1'b0 || tx_credit_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: transfer offered while the core logic is in reset", cycle));
      end
    end else if ($isunknown({rd_valid, tx_acknak_valid, tx_credit_valid})) begin
      fail($sformatf("cycle %0d: unknown value on a valid output", cycle));
    end
  endtask

  task automatic take_transfer();
    bit stray;
    bit middle;
    stray = 1'b0;
    middle = capturing && rd_end === '0;
    if (middle) check_line_pace();
    transfer_count++;
    if (first_transfer_cycle < 0) first_transfer_cycle = cycle;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] dw;
      dw = rd_data[32 * i +: 32];
      if (rd_start[i]) begin
        if (capturing) fail($sformatf("cycle %0d: rd_start at DW %0d inside TLP %0d", cycle, i, started_count - 1));
        capturing = 1'b1;
        captured_dws.delete();
        capture_transfers = 0;
        first_line_cycle[started_count] = cycle;
        if (started_count == segment_first) begin
          segment_start_cycle = cycle;
          segment_start_transfers = transfer_count - 1;
        end
        check_first_line(started_count);
        started_count++;
      end
      if (capturing) captured_dws.push_back(dw);
      else if (dw !== 32'h0) stray = 1'b1;
      if (rd_end[i]) begin
        if (!capturing) begin
          fail($sformatf("cycle %0d: rd_end at DW %0d outside a TLP", cycle, i));
        end else begin
          capture_transfers++;
          compare_tlp();
          capturing = 1'b0;
        end
      end
    end
    if (capturing) capture_transfers++;
    if (stray) fail($sformatf("cycle %0d: non-zero DW outside any TLP", cycle));
    last_transfer_cycle = cycle;
    settle_claims();
  endtask

  task automatic compare_tlp();
    int          index;
    tlp_record_t record;
    index = delivered_count;
    delivered_count++;
    if (index == segment_last) begin
      segment_end_cycle = cycle;
      segment_end_transfers = transfer_count;
    end
    count_delivered_credits();
    check_cutoff_deadline(index);
    if (run_mode == "hold") begin
      check_stream_tlp(index);
      return;
    end
    if (index >= expected_tlps.size()) begin
      fail($sformatf("cycle %0d: TLP %0d delivered beyond the %0d expected", cycle, index, expected_tlps.size()));
      return;
    end
    record = expected_tlps[index];
    if (captured_dws.size() != record.dw_count) begin
      fail($sformatf("cycle %0d: TLP %0d (seq %0d) has %0d DWs, expected %0d", cycle, index, record.seq,
                     captured_dws.size(), record.dw_count));
      return;
    end
    foreach (captured_dws[k]) begin
      if (captured_dws[k] !== expected_dws[record.dw_offset + k]) begin
        fail($sformatf("cycle %0d: TLP %0d (seq %0d) DW %0d is %08h, expected %08h", cycle, index, record.seq, k,
                       captured_dws[k], expected_dws[record.dw_offset + k]));
        return;
      end
    end
    if (run_mode == "exact") check_spread(index);
  endtask

  // Without exact timing the n-th delivered TLP must still carry sequence
  // number n, since only NEXT_RCV_SEQ is accepted, and equal a TLP of the
  // stream that bears it and was not nullified
  task automatic check_stream_tlp(input int index);
    bit found;
    found = 1'b0;
    foreach (stream_seq[t]) begin
      if (found) break;
      if (stream_seq[t] != index % 4096 || stream_nullified[t] || stream_aborted[t] || stream_end_cycle[t] < 0) continue;
      if (stream_count[t] - 2 != captured_dws.size()) continue;
      found = 1'b1;
      foreach (captured_dws[k]) begin
        if (captured_dws[k] !== stream_words[stream_offset[t] + 1 + k]) found = 1'b0;
      end
    end
    if (!found) fail($sformatf("cycle %0d: TLP %0d matches no TLP of the stream with seq %0d", cycle, index, index % 4096));
  endtask

  // An earlier TLP's line counts as waiting when a line ahead of this TLP's
  // first line was still being transferred in the deadline cycle or later.
  // Lines behind a TLP that missed the bound get no such excuse, so that a
  // uniformly late stream fails at every TLP and not only at its first.
  task automatic check_first_line(input int index);
    int deadline;
    int last_cycle;
    if (run_mode != "exact" || index >= expected_tlps.size()) return;
    last_cycle = expected_tlps[index].last_cycle;
    deadline = last_cycle + LATENCY_BOUND;
    if (cycle < last_cycle + VERDICT_EDGE) begin
      fail($sformatf("cycle %0d: TLP %0d presented before its verdict (last beat %0d)", cycle, index, last_cycle));
    end
    if (!ready_held(last_cycle, deadline)) begin
      latency_state[index] = 1;
      latency_exempt_ready++;
      latency_missed = 1'b0;
    end else if (cycle > deadline && last_transfer_cycle >= deadline && !latency_missed) begin
      latency_state[index] = 2;
      latency_exempt_waiting++;
    end else begin
      latency_state[index] = 0;
      latency_checked++;
      if (cycle - last_cycle > latency_worst) begin
        latency_worst = cycle - last_cycle;
        latency_worst_index = index;
      end
      latency_missed = cycle > deadline;
      if (latency_missed) begin
        fail($sformatf("cycle %0d: TLP %0d first line %0d cycles after its last beat %0d", cycle, index,
                       cycle - last_cycle, last_cycle));
      end
    end
  endtask

  // A line that neither starts nor ends a TLP follows the line before it in
  // the next cycle, one cycle later for each fetch that a rewind took
  task automatic check_line_pace();
    int allowed;
    int gap;
    if (run_mode != "exact" || last_transfer_cycle < 0) return;
    if (!ready_held(last_transfer_cycle - PACE_LEAD, cycle)) return;
    allowed = 1;
    for (int e = last_transfer_cycle - PACE_LEAD; e < cycle; e++) begin
      if (doubled_write.exists(e)) allowed++;
    end
    gap = cycle - last_transfer_cycle;
    pace_checked++;
    if (allowed > 1) pace_stretched++;
    if (gap > pace_worst) pace_worst = gap;
    if (gap > allowed) begin
      fail($sformatf("cycle %0d: line %0d cycles after the line before it in TLP %0d, at most %0d", cycle, gap,
                     started_count - 1, allowed));
    end
  endtask

  // A TLP on one or two lines must not wait for a long TLP that follows it:
  // its last line waits at most for a TLP ending within seven valid beats.
  task automatic check_spread(input int index);
    int last_cycle;
    int horizon;
    last_cycle = expected_tlps[index].last_cycle;
    if (!latency_state.exists(index) || latency_state[index] != 0 || capture_transfers > 2) return;
    horizon = valid_beat_after(last_cycle, 7);
    if (horizon < 0 || !ready_held(last_cycle, cycle)) return;
    if (cycle > horizon + LATENCY_BOUND + 1) begin
      fail($sformatf("cycle %0d: TLP %0d last line %0d cycles after its first", cycle, index,
                     cycle - first_line_cycle[index]));
    end
  endtask

  task automatic watch_acknak();
    logic [12:0] seen;
    if (tx_acknak_valid !== 1'b1) begin
      if (tx_acknak_nak !== 1'b0 || tx_acknak_seq !== 12'h0) begin
        fail($sformatf("cycle %0d: tx_acknak_nak or tx_acknak_seq not zero without a request", cycle));
      end
      return;
    end
    seen = {tx_acknak_nak, tx_acknak_seq};
    if (tx_acknak_nak) nak_count++;
    if (run_mode != "exact") return;
    if (!expected_acknak.exists(cycle)) begin
      fail($sformatf("cycle %0d: unexpected %s seq %0d", cycle, tx_acknak_nak ? "NAK" : "ACK", tx_acknak_seq));
    end else if (expected_acknak[cycle] !== seen) begin
      fail($sformatf("cycle %0d: %s seq %0d, expected %s seq %0d", cycle, tx_acknak_nak ? "NAK" : "ACK",
                     tx_acknak_seq, expected_acknak[cycle][12] ? "NAK" : "ACK", expected_acknak[cycle][11:0]));
    end
    acknak_seen[cycle] = 1'b1;
  endtask

  // ==========================================================================
  // Credit checks
  // ==========================================================================

  // The data credits of a delivered TLP come from its first presented DW,
  // which is its header DW 0
  task automatic count_delivered_credits();
    int credits;
    credits = (captured_dws.size() > 0) ? tlp_data_credits(captured_dws[0]) : 0;
    epoch_delivered++;
    epoch_delivered_data += credits;
    recent_credits.push_back(credits);
    if (recent_credits.size() > CREDIT_SLACK) void'(recent_credits.pop_front());
  endtask

  task automatic open_epoch();
    in_epoch = 1'b1;
    epoch_input_start = 0;
    foreach (reset_high_from[k]) begin
      if (reset_high_from[k] + 3 <= cycle) epoch_input_start = reset_high_from[k] + 3;
    end
    credit_headers = 0;
    credit_data = 0;
    epoch_delivered = 0;
    epoch_delivered_data = 0;
    recent_credits.delete();
    claim_headers.delete();
    claim_data.delete();
    claim_transfers.delete();
    claim_cycle.delete();
    return_cycle.delete();
    return_headers.delete();
    return_data.delete();
    account_index = 0;
    account_headers = 0;
    account_data = 0;
  endtask

  // At the end of an epoch every delivered TLP's credits are returned but
  // for the last ones, fewer than the trigger's four headers. A reset that
  // cuts an epoch during delivery can drop lines at the east end and a
  // return in flight, so such an epoch is only counted.
  task automatic close_epoch(input bit run_end);
    int     unreturned;
    longint held_back;
    bit     quiet;
    in_epoch = 1'b0;
    quiet = run_end || (last_transfer_cycle < cycle - QUIET_CYCLES && ready_held(cycle - QUIET_CYCLES, cycle));
    if (run_end) begin
      settle_claims();
      foreach (claim_headers[k]) begin
        fail($sformatf("cycle %0d: %0d headers and %0d data credits returned, only %0d TLPs and %0d data credits delivered",
                       claim_cycle[k], claim_headers[k], claim_data[k], epoch_delivered, epoch_delivered_data));
      end
    end else begin
      claims_cut += claim_headers.size();
    end
    claim_headers.delete();
    claim_data.delete();
    claim_transfers.delete();
    claim_cycle.delete();
    if (!quiet) begin
      epochs_unbalanced++;
      return;
    end
    epochs_balanced++;
    unreturned = epoch_delivered - credit_headers;
    if (unreturned < 0 || unreturned > CREDIT_SLACK || unreturned > recent_credits.size()) begin
      fail($sformatf("cycle %0d: %0d headers returned for %0d TLPs delivered in the epoch", cycle, credit_headers,
                     epoch_delivered));
      return;
    end
    held_back = 0;
    for (int k = recent_credits.size() - unreturned; k < recent_credits.size(); k++) held_back += recent_credits[k];
    if (credit_data != epoch_delivered_data - held_back) begin
      fail($sformatf("cycle %0d: %0d data credits returned for %0d delivered, %0d of them with the last %0d TLPs",
                     cycle, credit_data, epoch_delivered_data, held_back, unreturned));
    end
  endtask

  // A return may run ahead of the rd_ ports by the lines at the east end
  // only, so it must be covered once that many more lines have gone out
  task automatic settle_claims();
    while (claim_headers.size() > 0) begin
      if (epoch_delivered >= claim_headers[0] && epoch_delivered_data >= claim_data[0]) begin
        // covered
      end else if (transfer_count >= claim_transfers[0]) begin
        if (claim_headers[0] > epoch_delivered) begin
          fail($sformatf("cycle %0d: %0d headers returned by cycle %0d, %0d TLPs delivered %0d lines later",
                         cycle, claim_headers[0], claim_cycle[0], epoch_delivered, EAST_END_LINES));
        end else begin
          fail($sformatf("cycle %0d: %0d data credits returned by cycle %0d, %0d delivered %0d lines later",
                         cycle, claim_data[0], claim_cycle[0], epoch_delivered_data, EAST_END_LINES));
        end
      end else begin
        break;
      end
      void'(claim_headers.pop_front());
      void'(claim_data.pop_front());
      void'(claim_transfers.pop_front());
      void'(claim_cycle.pop_front());
    end
  endtask

  task automatic watch_credits();
    int kept_limit;
    if (tx_credit_valid !== 1'b1) return;
    if ($isunknown({tx_credit_headers, tx_credit_data})) begin
      fail($sformatf("cycle %0d: unknown credit return", cycle));
      return;
    end

    // Data credits are freed with their TLP's header, at most 256 a header
    if (tx_credit_data > 256 * tx_credit_headers) begin
      fail($sformatf("cycle %0d: %0d data credits returned with %0d headers", cycle, tx_credit_data,
                     tx_credit_headers));
    end
    total_returns++;
    credit_headers += tx_credit_headers;
    credit_data += tx_credit_data;
    return_cycle.push_back(cycle);
    return_headers.push_back(credit_headers);
    return_data.push_back(credit_data);
    claim_headers.push_back(credit_headers);
    claim_data.push_back(credit_data);
    claim_transfers.push_back(transfer_count + EAST_END_LINES);
    claim_cycle.push_back(cycle);
    settle_claims();

    // Headers returned against TLPs committed by now
    kept_limit = 0;
    if (run_mode == "exact") begin
      foreach (expected_tlps[j]) begin
        if (expected_tlps[j].last_cycle >= epoch_input_start && expected_tlps[j].last_cycle + VERDICT_EDGE <= cycle) kept_limit++;
      end
    end else begin
      foreach (stream_end_cycle[t]) begin
        if (stream_end_cycle[t] >= epoch_input_start && stream_end_cycle[t] + VERDICT_EDGE <= cycle) kept_limit++;
      end
    end
    if (credit_headers > kept_limit) begin
      fail($sformatf("cycle %0d: %0d headers returned, only %0d committed", cycle, credit_headers, kept_limit));
    end
  endtask

  // The stimulus may have no more credits outstanding than the design's own
  // returns allow, each usable credit_loop cycles after its cycle
  task automatic watch_account();
    int     spent_headers;
    longint spent_data;
    if (header_credits < 0) return;
    while (account_index < return_cycle.size() && return_cycle[account_index] + credit_loop <= cycle) begin
      account_headers = return_headers[account_index];
      account_data = return_data[account_index];
      account_index++;
    end
    spent_headers = spent_headers_by_cycle[clamp_cycle(cycle)];
    spent_data = spent_data_by_cycle[clamp_cycle(cycle)];
    if (spent_headers - account_headers > account_most_headers) account_most_headers = spent_headers - account_headers;
    if (spent_data - account_data > account_most_data) account_most_data = spent_data - account_data;
    if (spent_headers > header_credits + account_headers || spent_data > data_credits + account_data) begin
      if (account_over == 0) begin
        fail($sformatf("cycle %0d: the stimulus has spent %0d headers and %0d data credits, the design's returns allow %0d and %0d",
                       cycle, spent_headers, spent_data, header_credits + account_headers, data_credits + account_data));
      end
      account_over++;
    end
  endtask

  // A kept TLP ahead of a cut-off TLP in its last line goes out once the
  // cut-off is known, without waiting for the replay
  task automatic check_cutoff_deadline(input int index);
    if (run_mode != "exact" || !cutoff_deadline.exists(index) || index >= expected_tlps.size()) return;
    if (!ready_held(expected_tlps[index].last_cycle, cutoff_deadline[index])) return;
    cutoff_checked++;
    if (cycle > cutoff_deadline[index]) begin
      fail($sformatf("cycle %0d: TLP %0d ends after the cut-off of the TLP sharing its last line (deadline %0d)",
                     cycle, index, cutoff_deadline[index]));
    end
  endtask

  function automatic int clamp_cycle(input int n);
    if (n < 0) return 0;
    if (n >= stim_control.size()) return stim_control.size() - 1;
    return n;
  endfunction

  // ==========================================================================
  // Ring master and monitor
  // ==========================================================================

  typedef struct {
    int          id;
    logic [31:0] frame;
  } ring_request_t;

  int            ring_cycle = -1;
  logic [3:0]    ring_samples = '0;
  int            ring_sample_count = 0;
  ring_request_t outstanding[$];
  logic [31:0]   answers[int];
  int            next_request_id = 0;
  bit            pass_due = 1'b0;
  logic [31:0]   pass_frame;
  int            pass_count = 0;
  int            access_count = 0;
  int            refused_count = 0;
  int            taken_before_seen = 0;
  int            reset_rounds = 0;
  int            dropped_count = 0;
  int            accepted_read = -1;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_samples = {ring_samples[2:0], ring_rst_n};
    ring_sample_count++;
  end

  // The ring logic is in reset in ring cycle k when the pin sampled at edge
  // k-3 was low (two synchronizer stages and one pipeline stage)
  function automatic bit ring_in_reset();
    return ring_sample_count < 4 || !ring_samples[3];
  endfunction

  always @(negedge ring_clk) begin
    if (ring_in_reset()) begin
      if (ring_sample_count >= 4 && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring cycle %0d: ring_out_valid while the ring logic is in reset", ring_cycle));
      end
      pass_due = 1'b0;
    end else begin
      if ($isunknown(ring_out_valid)) fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_cycle));
      if (ring_out_valid === 1'b1) begin
        take_ring_frame(ring_out_data);
      end else if (pass_due) begin
        fail($sformatf("ring cycle %0d: frame %08h for node %0d did not pass", ring_cycle, pass_frame, pass_frame[31:28]));
      end
      pass_due = ring_in_valid && ring_in_data[31:28] != ring_node_id;
      pass_frame = ring_in_data;
    end
  end

  task automatic take_ring_frame(input logic [31:0] frame);
    if (pass_due) begin
      if (frame !== pass_frame) fail($sformatf("ring cycle %0d: passed frame %08h, sent %08h", ring_cycle, frame, pass_frame));
      else pass_count++;
      return;
    end
    if (frame[31:28] == ring_node_id && frame[27]) begin
      foreach (outstanding[k]) begin
        if (outstanding[k].frame[23:16] == frame[23:16] && outstanding[k].frame[26] == frame[26]) begin
          answers[outstanding[k].id] = frame;
          outstanding.delete(k);
          return;
        end
      end
    end
    fail($sformatf("ring cycle %0d: frame %08h that nobody asked for", ring_cycle, frame));
  endtask

  function automatic logic [31:0] request_frame(input bit write, input logic [7:0] address, input logic [15:0] data);
    return {ring_node_id, 1'b0, write, 1'b0, 1'b0, address, write ? data : 16'h0};
  endfunction

  // Put frames on ring_in in consecutive ring cycles, starting next cycle
  task automatic ring_send(input logic [31:0] frames[$], output int ids[$]);
    ids.delete();
    foreach (frames[k]) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data = frames[k];
      if (frames[k][31:28] == ring_node_id) begin
        ring_request_t request;
        request.id = next_request_id++;
        request.frame = frames[k];
        outstanding.push_back(request);
        ids.push_back(request.id);
      end else begin
        ids.push_back(-1);
      end
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait_answer(input int id, output logic [31:0] answer);
    for (int k = 0; k < RESPONSE_TIMEOUT && !answers.exists(id); k++) @(negedge ring_clk);
    if (answers.exists(id)) begin
      answer = answers[id];
      answers.delete(id);
    end else begin
      answer = 32'hFFFF_FFFF;
      fail($sformatf("ring cycle %0d: request %0d never answered", ring_cycle, id));
      foreach (outstanding[k]) if (outstanding[k].id == id) outstanding.delete(k);
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] result, output bit refused);
    logic [31:0] frames[$];
    int          ids[$];
    logic [31:0] answer;
    frames.push_back(request_frame(write, address, data));
    ring_send(frames, ids);
    ring_wait_answer(ids[0], answer);
    refused = answer[25];
    result = answer[15:0];
    access_count++;
    refused_count += refused;
    if (answer[27:26] != {1'b1, write} || answer[24] !== 1'b0) begin
      fail($sformatf("ring cycle %0d: malformed answer %08h", ring_cycle, answer));
    end
  endtask

  // An access that must be served with a known value
  task automatic ring_expect(input bit write, input logic [7:0] address, input logic [15:0] data,
                             input logic [15:0] expected, input string what);
    logic [15:0] result;
    bit          refused;
    ring_access(write, address, data, result, refused);
    if (refused) fail($sformatf("ring: %s refused", what));
    else if (result !== expected) fail($sformatf("ring: %s gave %04h, expected %04h", what, result, expected));
  endtask

  task automatic ring_pass_one();
    logic [31:0] frames[$];
    int          ids[$];
    logic [3:0]  node;
    node = ring_node_id + 4'(1 + $urandom_range(0, 14));
    frames.push_back({node, 2'($urandom_range(0, 3)), 2'($urandom_range(0, 3)), 24'($urandom)});
    ring_send(frames, ids);
  endtask

  task automatic ring_wait_ready();
    while (ring_sample_count < 8 || ring_samples != 4'hF) @(negedge ring_clk);
  endtask

  // Idle the ring until a core cycle, passing other nodes' frames until margin
  // cycles before it
  task automatic ring_idle_until(input int target, input int margin);
    int spacing;
    spacing = 0;
    while (cycle < target && !traffic_done) begin
      @(negedge ring_clk);
      spacing++;
      if (spacing >= PASS_INTERVAL && cycle < target - margin && !traffic_done && !ring_in_reset()) begin
        ring_pass_one();
        spacing = 0;
      end
    end
  endtask

  // Ring writes of CONTROL ahead of a reset, finished well before it
  task automatic ring_writes_before(input int reset_cycle, input int count);
    for (int k = 0; k < count; k++) begin
      ring_expect(1'b1, ADDR_CONTROL, CONTROL_WRITE, CONTROL_WRITE, "CONTROL write");
    end
    if (cycle >= reset_cycle - 20) begin
      fail($sformatf("ring writes ran into the reset at cycle %0d", reset_cycle));
    end
  endtask

  // A CONTROL write taken one ring cycle before the ring reset takes effect,
  // so that the node raises its request in that reset's own cycle. The
  // request is dropped: no answer, and no write in the core.
  task automatic ring_write_into_reset(input int low_from);
    real         sampled_low;
    logic [31:0] frames[$];
    int          ids[$];
    sampled_low = ring_edge_after(core_edge_time(low_from) + DRIVE_DELAY);
    while (ring_edge_after($realtime) < sampled_low) @(negedge ring_clk);
    if (ring_edge_after($realtime) != sampled_low || ring_in_reset()) begin
      fail($sformatf("ring write into the ring reset at cycle %0d could not be placed", low_from));
      return;
    end
    frames.push_back(request_frame(1'b1, ADDR_CONTROL, CONTROL_DROPPED));
    ring_send(frames, ids);
    foreach (outstanding[k]) if (outstanding[k].id == ids[0]) outstanding.delete(k);
    dropped_count++;
  endtask

  task automatic ring_reset_round(input int index);
    int low_from;
    int high_from;
    int writes;
    low_from = ring_low_from[index];
    high_from = ring_high_from[index];
    writes = (index % 2 == 1) ? 1 : 2;
    if (cycle > low_from - 250) fail($sformatf("no room for ring writes before the ring reset at cycle %0d", low_from));
    else ring_writes_before(low_from, writes);
    ring_idle_until(low_from - 20, 60);
    ring_write_into_reset(low_from);

    // Access in the first ring cycle the node accepts after the reset
    while (!(ring_samples[0] && !ring_samples[1] && cycle >= high_from)) begin
      @(negedge ring_clk);
      if (cycle > high_from + 100) begin
        fail($sformatf("ring reset at cycle %0d never seen by the ring clock", low_from));
        return;
      end
    end
    @(negedge ring_clk);
    ring_expect(1'b0, ADDR_CONTROL, 16'h0, CONTROL_RESET, $sformatf("CONTROL read after %0d writes and a ring reset", writes));
  endtask

  // A CONTROL write that the node takes in the last ring cycle before it
  // sees the core reset through its synchronizer. The core domain is in
  // reset from before the node takes it until long after, so the core half
  // can never take it before the reset begins, and the write must be
  // answered as refused, with data 0 (specification, section 10.2; interface
  // specification, section 3). The pin that falls in cycle low_from drives
  // the core reset from core edge low_from + 3, and the first ring edge
  // after it starts the synchronizer.
  task automatic ring_write_before_reset_seen(input int low_from, input int high_from);
    real         reset_edge;
    real         first_sample;
    logic [31:0] frames[$];
    int          ids[$];
    logic [31:0] answer;
    reset_edge = core_edge_time(low_from + 3);
    first_sample = ring_edge_after(reset_edge);
    if (first_sample - reset_edge < EDGE_MARGIN || first_sample + 3.0 * RING_PERIOD > core_edge_time(high_from + 3)) begin
      fail($sformatf("ring write before the node sees the core reset at cycle %0d could not be placed", low_from));
      return;
    end
    ring_idle_until(low_from, 1000000);
    while (ring_edge_after($realtime) < first_sample) @(negedge ring_clk);
    if (ring_edge_after($realtime) != first_sample || ring_in_reset()) begin
      fail($sformatf("ring write before the node sees the core reset at cycle %0d came too late", low_from));
      return;
    end

    // Driven after the first sample, taken at the next ring edge
    frames.push_back(request_frame(1'b1, ADDR_CONTROL, CONTROL_WRITE));
    ring_send(frames, ids);
    ring_wait_answer(ids[0], answer);
    access_count++;
    refused_count += int'(answer[25]);
    if (answer[27:26] != 2'b11 || answer[24] !== 1'b0) begin
      fail($sformatf("ring cycle %0d: malformed answer %08h", ring_cycle, answer));
    end else if (!answer[25]) begin
      fail($sformatf("ring: CONTROL write taken at %0.3f ns, in the core reset from cycle %0d, answered %08h, not refused",
                     first_sample + RING_PERIOD, low_from, answer));
    end else if (answer[15:0] !== 16'h0) begin
      fail($sformatf("ring: refused CONTROL write in the core reset from cycle %0d answered with data %04h", low_from,
                     answer[15:0]));
    end else begin
      taken_before_seen++;
    end
  endtask

  task automatic core_reset_round(input int index);
    int          low_from;
    int          high_from;
    logic [15:0] result;
    bit          refused;
    low_from = reset_low_from[index];
    high_from = reset_high_from[index];
    if (cycle > low_from - 250) fail($sformatf("no room for ring writes before the core reset at cycle %0d", low_from));
    else ring_writes_before(low_from, 1);

    // Core-side write taken just before the node sees the reset
    ring_write_before_reset_seen(low_from, high_from);

    // Core-side access while the core logic is in reset
    ring_idle_until(low_from + 4 + 45, 1000000);
    if (cycle > high_from + 4 - 15) begin
      fail($sformatf("core reset from cycle %0d too short for a refused access", low_from));
    end else begin
      ring_access(1'b0, ADDR_ACCEPTED, 16'h0, result, refused);
      if (!refused) fail($sformatf("ring: core-side read during the core reset at cycle %0d not refused", low_from));
    end

    // Access in the first ring cycle after the core reset ends; it may be
    // refused until the ring sees the end, and must then be served
    ring_idle_until(high_from + 4, 1000000);
    refused = 1'b1;
    for (int k = 0; k < 20 && refused; k++) begin
      ring_access(1'b0, ADDR_CONTROL, 16'h0, result, refused);
      if (refused) repeat (4) @(negedge ring_clk);
    end
    if (refused) fail("ring: CONTROL still refused long after the core reset");
    else if (result !== CONTROL_RESET) fail($sformatf("ring: CONTROL %04h after the core reset", result));
  endtask

  // ==========================================================================
  // Short core resets
  // ==========================================================================

  logic [15:0] control_next = 16'h0020;
  int          pulse_refused = 0;
  int          pulse_old_value = 0;
  int          pulse_late_write = 0;
  int          pulse_unseen = 0;

  function automatic real core_edge_time(input int n);
    return cycle_zero_time + real'(n) * simulated_period;
  endfunction

  function automatic real ring_edge_after(input real moment);
    return RING_PHASE + ($floor((moment - RING_PHASE) / RING_PERIOD) + 1.0) * RING_PERIOD;
  endfunction

  // Ring edges that can sample the core reset of pin window [low, high)
  function automatic bit ring_sees_core_reset(input int low, input int high);
    return ring_edge_after(core_edge_time(low + 3)) <= core_edge_time(high + 3);
  endfunction

  // A core-side access may be refused for a core reset only while the ring
  // can still see that reset, up to its second edge after the reset ends
  function automatic bit refusal_allowed(input int low, input int high, input real sampled);
    return ring_sees_core_reset(low, high) && sampled <= ring_edge_after(core_edge_time(high + 3)) + RING_PERIOD;
  endfunction

  // CONTROL after a core reset
  task automatic pulse_read_control(input int low, input int high, input logic [15:0] expected,
                                    input logic [15:0] alternative, output logic [15:0] result);
    bit  refused;
    refused = 1'b1;
    for (int k = 0; k < 4 && refused; k++) begin
      real sampled;
      sampled = ring_edge_after($realtime) + RING_PERIOD;
      ring_access(1'b0, ADDR_CONTROL, 16'h0, result, refused);
      if (refused && !refusal_allowed(low, high, sampled)) begin
        fail($sformatf("ring: CONTROL read at %0.3f ns refused after the core reset of cycles %0d to %0d", sampled,
                       low, high - 1));
        return;
      end
    end
    if (refused) fail($sformatf("ring: CONTROL still refused after the core reset at cycle %0d", low));
    else if (result !== expected && result !== alternative) begin
      fail($sformatf("ring: CONTROL %04h after the core reset at cycle %0d, expected %04h", result, low, expected));
    end
  endtask

  task automatic pulse_round(input int index);
    int          low;
    int          high;
    int          writes;
    int          lead;
    int          quiet_from;
    byte         access;
    bit          seen;
    real         fall;
    logic [15:0] written;
    logic [15:0] sent;
    logic [15:0] after;
    logic [15:0] alternative;
    logic [31:0] frames[$];
    int          ids[$];
    logic [31:0] answer;
    string       outcome;
    low = reset_low_from[index];
    high = reset_high_from[index];
    if (index > ring_plans.size()) begin
      fail($sformatf("no ring plan for the core reset at cycle %0d", low));
      return;
    end
    writes = int'(ring_plans[index - 1].getc(0)) - int'("0");
    access = ring_plans[index - 1].getc(1);
    lead = int'(ring_plans[index - 1].getc(2)) - int'("0");
    fall = core_edge_time(low) + DRIVE_DELAY;
    seen = ring_sees_core_reset(low, high);

    // Writes of distinct values once the traffic and its ACKs are over,
    // because CONTROL sets the ACK timing that the expected results assume
    quiet_from = low;
    while (quiet_from > 0 && !beat_valid(quiet_from)) quiet_from--;
    ring_idle_until(quiet_from + 120, 60);
    ring_expect(1'b0, ADDR_CONTROL, 16'h0, CONTROL_RESET, "CONTROL read before the writes");
    written = CONTROL_RESET;
    for (int k = 0; k < writes; k++) begin
      written = control_next++;
      ring_expect(1'b1, ADDR_CONTROL, written, written, "CONTROL write");
    end
    if (ring_edge_after($realtime) + real'(lead + 1) * RING_PERIOD >= fall) begin
      fail($sformatf("ring writes ran into the core reset at cycle %0d", low));
      return;
    end

    // Accesses over the pulse
    alternative = CONTROL_RESET;
    if (access == "n") begin

      // Two requests in the first two ring cycles after the core domain
      // leaves reset. The second is refused while the first is outstanding,
      // else only for the reset as above.
      real         sampled;
      logic [31:0] second;
      outcome = "no access in flight";
      ring_idle_until(low - 20, 60);
      while (core_edge_time(high + 4) > $realtime + RING_PERIOD / 2.0) @(negedge ring_clk);
      sampled = ring_edge_after($realtime) + RING_PERIOD;
      frames.push_back(request_frame(1'b0, ADDR_CONTROL, 16'h0));
      frames.push_back(request_frame(1'b0, ADDR_ACCEPTED, 16'h0));
      ring_send(frames, ids);
      ring_wait_answer(ids[0], answer);
      ring_wait_answer(ids[1], second);
      access_count += 2;
      refused_count += int'(answer[25]) + int'(second[25]);
      if ({answer[27:26], answer[24]} != 3'b100 || {second[27:26], second[24]} != 3'b100) begin
        fail($sformatf("ring cycle %0d: malformed answers %08h and %08h", ring_cycle, answer, second));
      end
      if (answer[25] && !refusal_allowed(low, high, sampled)) begin
        fail($sformatf("ring: CONTROL read in the first ring cycle after the core reset at cycle %0d refused", low));
      end else if (!answer[25] && answer[15:0] !== CONTROL_RESET) begin
        fail($sformatf("ring: CONTROL %04h in the first ring cycle after the core reset at cycle %0d", answer[15:0], low));
      end
      if (!answer[25] && !second[25]) begin
        fail("ring: second request served while the first was outstanding");
      end else if (answer[25] && second[25] && !refusal_allowed(low, high, sampled + RING_PERIOD)) begin
        fail($sformatf("ring: read in the second ring cycle after the core reset at cycle %0d refused", low));
      end else if (!second[25] && second[15:0] !== 16'h0) begin
        fail($sformatf("ring: ACCEPTED %04h before any traffic after the core reset at cycle %0d", second[15:0], low));
      end
      pulse_read_control(low, high, CONTROL_RESET, CONTROL_RESET, after);
    end else begin

      // Access accepted lead ring edges before the pin falls
      ring_idle_until(low - 80, 60);
      while (fall > $realtime + (real'(lead) + 1.5) * RING_PERIOD) @(negedge ring_clk);
      sent = control_next++;
      frames.push_back(request_frame(access == "w", ADDR_CONTROL, sent));
      ring_send(frames, ids);
      ring_wait_answer(ids[0], answer);
      access_count++;
      refused_count += int'(answer[25]);
      if (answer[27:26] != {1'b1, access == "w"} || answer[24] !== 1'b0) begin
        fail($sformatf("ring cycle %0d: malformed answer %08h", ring_cycle, answer));
      end
      if (answer[25]) begin
        outcome = (access == "w") ? "write in flight refused" : "read in flight refused";
        pulse_refused++;
      end else if (access == "w") begin
        outcome = "write in flight served";
        alternative = sent;
        if (answer[15:0] !== sent) fail($sformatf("ring: write in flight answered with %04h, sent %04h", answer[15:0], sent));
      end else begin
        outcome = $sformatf("read in flight served %04h", answer[15:0]);
        if (answer[15:0] === written && written !== CONTROL_RESET) pulse_old_value++;
        if (answer[15:0] !== written && answer[15:0] !== CONTROL_RESET) begin
          fail($sformatf("ring: CONTROL read in flight over the core reset at cycle %0d gave %04h", low, answer[15:0]));
        end
      end
      while (core_edge_time(high + 4) > $realtime + RING_PERIOD / 2.0) @(negedge ring_clk);
      pulse_read_control(low, high, CONTROL_RESET, alternative, after);
      if (after === sent && alternative === sent) begin
        pulse_late_write++;
        ring_expect(1'b1, ADDR_CONTROL, CONTROL_RESET, CONTROL_RESET, "CONTROL write back to its reset value");
      end
    end
    if (!seen && high - low <= 5) pulse_unseen++;
    if (!seen) outcome = {outcome, ", unseen by the ring"};
    else outcome = {outcome, ", seen by the ring"};
    $display("PULSE %0d: core_rst_n low in cycles %0d to %0d (%0.2f ns), %0d writes, %s, CONTROL %04h after",
             index, low, high - 1, real'(high - low) * core_period, writes, outcome, after);
  endtask

  // The run must reach each outcome that it is built for
  task automatic check_pulses();
    if (ring_plans.size() != reset_high_from.size() - 1) begin
      fail($sformatf("%0d ring plans for %0d core resets", ring_plans.size(), reset_high_from.size() - 1));
    end
    if (pulse_unseen == 0) fail("no short core reset went unseen by the ring");
    if (pulse_refused == 0) fail("no access in flight was refused");
    if (pulse_old_value == 0) fail("no read in flight returned the value written before the reset");
    if (pulse_late_write == 0) fail("no write in flight landed after the reset");
    $display("PULSES %0d unseen by the ring, %0d refused in flight, %0d old values, %0d late writes", pulse_unseen,
             pulse_refused, pulse_old_value, pulse_late_write);
  endtask

  task automatic register_round();
    logic [31:0] frames[$];
    int          ids[$];
    logic [31:0] first_answer;
    logic [31:0] second_answer;
    ring_expect(1'b0, ADDR_ID, 16'h0, ID_VALUE, "ID read");
    ring_expect(1'b0, ADDR_UNMAPPED, 16'h0, 16'h0, "unmapped read");
    ring_expect(1'b1, ADDR_UNMAPPED, 16'hA5C3, 16'hA5C3, "unmapped write");
    ring_expect(1'b0, ADDR_UNMAPPED, 16'h0, 16'h0, "unmapped read after a write");
    ring_expect(1'b1, ADDR_CONTROL, CONTROL_WRITE, CONTROL_WRITE, "CONTROL write");
    ring_expect(1'b0, ADDR_CONTROL, 16'h0, CONTROL_RESET, "CONTROL read of the reserved field");
    ring_expect(1'b1, ADDR_STATUS, 16'h0, 16'h0, "STATUS write of zero");

    // Second request while the first is outstanding
    frames.push_back(request_frame(1'b0, ADDR_ACCEPTED, 16'h0));
    frames.push_back(request_frame(1'b0, ADDR_CONTROL, 16'h0));
    ring_send(frames, ids);
    ring_wait_answer(ids[1], second_answer);
    ring_wait_answer(ids[0], first_answer);
    if (!second_answer[25]) fail("ring: second outstanding request not refused");
    if (first_answer[25]) fail("ring: first of two requests refused");
  endtask

  task automatic final_reads();
    logic [15:0] result;
    bit          refused;
    ring_expect(1'b0, ADDR_ID, 16'h0, ID_VALUE, "ID read");
    if (run_mode == "exact") begin
      foreach (expected_register_order[k]) begin
        string name;
        name = expected_register_order[k];
        ring_expect(1'b0, 8'(register_address(name)), 16'h0, 16'(expected_registers[name]), name);
      end
    end else begin
      ring_access(1'b0, ADDR_STATUS, 16'h0, result, refused);
      if (refused || !result[0]) fail($sformatf("STATUS %04h: OVERFLOW not set after the buffer filled", result));
      if (!refused && result[1]) fail($sformatf("STATUS %04h: a commit was dropped in the buffer-full run", result));
      ring_access(1'b0, ADDR_HOLD_DROPS, 16'h0, result, refused);
      if (refused || result == 0) fail("HOLD_DROPS is zero after the buffer filled");
      ring_access(1'b0, ADDR_ACCEPTED, 16'h0, result, refused);
      if (refused) fail("ACCEPTED read refused after the buffer filled");
      else accepted_read = int'(result);
    end
  endtask

  task automatic ring_master();
    int ring_index;
    int core_index;
    if (reset_high_from.size() == 0 || ring_high_from.size() == 0) begin
      fail("the stimulus never releases a reset");
      ring_done = 1'b1;
      return;
    end
    ring_wait_ready();
    ring_idle_until(reset_high_from[0] + 60, 1000000);
    if (test_name == "registers") register_round();

    // Resets after the first, in time order
    ring_index = 1;
    core_index = 1;
    while (ring_index < ring_high_from.size() || core_index < reset_high_from.size()) begin
      bit ring_first;
      ring_first = core_index >= reset_high_from.size() ||
                   (ring_index < ring_high_from.size() && ring_low_from[ring_index] < reset_low_from[core_index]);
      if (ring_first) begin
        ring_idle_until(ring_low_from[ring_index] - 300, 60);
        ring_reset_round(ring_index);
        ring_index++;
        reset_rounds++;
      end else begin
        if (ring_plans.size() > 0) begin
          pulse_round(core_index);
        end else begin
          ring_idle_until(reset_low_from[core_index] - 300, 60);
          core_reset_round(core_index);
        end
        core_index++;
        reset_rounds++;
      end
    end

    ring_idle_until(32'h7FFF_FFFF, 0);
    final_reads();
    ring_done = 1'b1;
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic final_checks();
    if (capturing) fail($sformatf("TLP %0d never ended on the rd_ ports", started_count - 1));

    if (run_mode == "exact") begin
      if (delivered_count < expected_tlps.size()) begin
        fail($sformatf("%0d of %0d TLPs delivered, first missing seq %0d", delivered_count, expected_tlps.size(),
                       expected_tlps[delivered_count].seq));
      end
      foreach (expected_acknak[n]) begin
        if (!acknak_seen.exists(n)) begin
          fail($sformatf("missing %s seq %0d in cycle %0d", expected_acknak[n][12] ? "NAK" : "ACK",
                         expected_acknak[n][11:0], n));
        end
      end
      check_backlog();
    end else begin

      // Whether every TLP of the stream arrives depends on replays that an
      // open-loop stimulus cannot time, so only order and content are checked
      if (delivered_count == 0) fail("no TLP delivered in the buffer-full run");
      if (nak_count == 0) fail("no NAK in the buffer-full run");

      // Every TLP that the design accepted, before a hold or after it, must
      // have come out, intact and in order
      if (accepted_read < 0) fail("ACCEPTED not read in the buffer-full run");
      else if (accepted_read != epoch_delivered % 65536) begin
        fail($sformatf("%0d TLPs delivered, ACCEPTED reads %0d", epoch_delivered, accepted_read));
      end
      $display("HOLD %0d TLPs delivered in sequence order, %0d NAKs", delivered_count, nak_count);
    end
    if (in_epoch) close_epoch(1'b1);
    if (total_returns == 0) fail("no credit return seen");
    if (pass_count == 0) fail("no ring frame passed through");
    if (ring_plans.size() > 0) check_pulses();

    if (run_mode != "exact") begin
      $display("LATENCY not measured: %s is not an exact-mode run, so it gives no commit latency figure", test_name);
    end else if (latency_checked == 0) begin
      $display("LATENCY checked 0, so no commit latency figure: rd_ready low %0d, behind earlier lines %0d",
               latency_exempt_ready, latency_exempt_waiting);
    end else begin
      $display("LATENCY checked %0d, worst %0d (TLP %0d), rd_ready low %0d, behind earlier lines %0d",
               latency_checked, latency_worst, latency_worst_index, latency_exempt_ready, latency_exempt_waiting);
    end
    if (run_mode == "exact") begin
      $display("PACE %0d lines inside TLPs checked, worst gap %0d, %0d with rewind fetches allowed for", pace_checked,
               pace_worst, pace_stretched);
    end
    $display("RING %0d accesses, %0d refused, %0d dropped by a ring reset, %0d frames passed, %0d reset rounds",
             access_count, refused_count, dropped_count, pass_count, reset_rounds);
    $display("RING %0d CONTROL writes taken just before the node saw a core reset, each refused", taken_before_seen);
    $display("CREDITS last epoch %0d headers and %0d data credits returned for %0d TLPs and %0d data credits delivered; %0d epochs balanced, %0d cut during delivery, %0d returns cut by a reset",
             credit_headers, credit_data, epoch_delivered, epoch_delivered_data, epochs_balanced, epochs_unbalanced,
             claims_cut);
    if (header_credits >= 0) begin
      $display("ACCOUNT %0d headers and %0d data credits with a loop of %0d cycles: at most %0d and %0d outstanding, %0d cycles over",
               header_credits, data_credits, credit_loop, account_most_headers, account_most_data, account_over);
    end
    if (cutoff_deadline.num() > 0) begin
      $display("CUTOFF %0d TLPs ahead of a cut-off TLP in their last line, %0d held to the deadline", cutoff_deadline.num(),
               cutoff_checked);
    end
    print_figures();
  endtask

  // After the longest wait the bound must hold again for a run of TLPs
  task automatic check_backlog();
    int worst;
    int worst_index;
    int checked_after;
    if (test_name != "backlog") return;
    worst = -1;
    worst_index = 0;
    foreach (first_line_cycle[j]) begin
      if (j < expected_tlps.size() && first_line_cycle[j] - expected_tlps[j].last_cycle > worst) begin
        worst = first_line_cycle[j] - expected_tlps[j].last_cycle;
        worst_index = j;
      end
    end
    checked_after = 0;
    foreach (latency_state[j]) begin
      if (j > worst_index && latency_state[j] == 0) checked_after++;
    end
    $display("BACKLOG worst first line %0d cycles (TLP %0d), %0d TLPs held to the bound after it", worst,
             worst_index, checked_after);
    if (checked_after < 8) fail("the latency bound did not return after the backlog");
  endtask

  task automatic print_figures();
    bit beats_asked;
    bit presentations_asked;
    bit segment_asked;
    beats_asked = test_name == "workload";
    presentations_asked = test_name == "presentation";
    segment_asked = 1'b0;
    foreach (figures_asked[k]) begin
      if (figures_asked[k] == "beats_per_cycle") beats_asked = 1'b1;
      else if (figures_asked[k] == "presentations_per_line") presentations_asked = 1'b1;
      else if (figures_asked[k] == "beats_per_cycle_32") segment_asked = 1'b1;
      else fail($sformatf("unknown figure %s", figures_asked[k]));
    end
    if (beats_asked) begin
      real beats_per_cycle;
      if (transfer_count == 0) begin
        fail("no transfer to measure");
      end else begin
        beats_per_cycle = real'(transfer_count) / real'(last_transfer_cycle - first_transfer_cycle + 1);
        $display("FIGURE beats_per_cycle %0.3f", beats_per_cycle);
        if (beats_per_cycle < THROUGHPUT_FLOOR) begin
          fail($sformatf("%0.3f beats per cycle, below the link's %0.3f", beats_per_cycle, THROUGHPUT_FLOOR));
        end
      end
    end
    if (presentations_asked) begin
      if (presented_lines == 0) fail("no presented line to measure");
      else $display("FIGURE presentations_per_line %0.2f", real'(transfer_count) / real'(presented_lines));
    end
    if (segment_asked) print_segment();
    if (run_mode == "exact" && latency_checked > 0) $display("FIGURE commit_latency %0d", latency_worst);
    $display("FIGURE cycles %0d", cycle + 1);
  endtask

  // Transfers a cycle from the segment's first transfer to its last
  task automatic print_segment();
    int transfers;
    int span;
    if (segment_first < 0 || segment_last < segment_first) begin
      fail("the case names no 32-byte segment to measure");
    end else if (segment_start_cycle < 0 || segment_end_cycle < 0) begin
      fail($sformatf("TLPs %0d to %0d of the 32-byte segment not all delivered", segment_first, segment_last));
    end else begin
      transfers = segment_end_transfers - segment_start_transfers;
      span = segment_end_cycle - segment_start_cycle + 1;
      $display("SEGMENT TLPs %0d to %0d, %0d transfers in cycles %0d to %0d", segment_first, segment_last, transfers,
               segment_start_cycle, segment_end_cycle);
      $display("FIGURE beats_per_cycle_32 %0.3f", real'(transfers) / real'(span));
    end
  endtask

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

endmodule
