--- a/tb/rxdll_bank_unit.sv
+++ b/tb/rxdll_bank_unit.sv
@@ -21,7 +21,8 @@
   // ==========================================================================
 
   localparam int          WORDS           = 256;
-  localparam int          SLOTS           = 4;
+  localparam int          SLOTS           = 8;
+  localparam int          SELECTS         = 16;
   localparam int          LINES           = 512;
   localparam int          HISTORY         = 8;
   localparam int          RESET_CYCLES    = 4;
@@ -55,16 +56,16 @@
   logic                   wr_en_even = 1'b0;
   logic                   wr_en_odd = 1'b0;
   logic [7:0]             wr_addr = '0;
-  logic                   rd_follow = 1'b0;
+  logic                   wr_capture = 1'b0;
   logic                   rd_fetch_even = 1'b0;
   logic [7:0]             rd_fetch_even_addr = '0;
   logic                   rd_fetch_odd = 1'b0;
   logic [7:0]             rd_fetch_odd_addr = '0;
   logic                   stage_even_store = 1'b0;
-  logic [1:0]             stage_even_slot = '0;
+  logic [2:0]             stage_even_slot = '0;
   logic                   stage_odd_store = 1'b0;
-  logic [1:0]             stage_odd_slot = '0;
-  logic [2:0]             rd_select = '0;
+  logic [2:0]             stage_odd_slot = '0;
+  logic [3:0]             rd_select = '0;
   logic                   scan_en = 1'b0;
   logic [3:0]             scan_in = '0;
 
@@ -86,7 +87,7 @@
   // Design
   // ==========================================================================
 
-  rxdll_bank dut (
+  rxdll_bank_e dut (
     .core_clk           (core_clk),
     .core_rst_n         (core_rst_n),
     .pcs_valid          (pcs_valid),
@@ -99,7 +100,7 @@
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -285,17 +286,15 @@
   // Staging slots
   logic [63:0]            slot_data [SLOTS];
   bit                     slot_known [SLOTS];
+  bit                     slot_captured [SLOTS];
 
   // Read controls as registered in the bank
-  logic                   follow_q;
   logic                   fetch_q [2];
   logic [7:0]             fetch_addr_q [2];
   logic                   store_q [2];
-  logic [1:0]             store_slot_q [2];
-  logic [2:0]             select_q;
+  logic [2:0]             store_slot_q [2];
+  logic [3:0]             select_q;
   bit                     select_known;
-  logic                   wrote_q [2];
-  logic [7:0]             wrote_addr_q;
 
   // Column history by cycle
   logic [63:0]            column_history [HISTORY];
@@ -327,12 +326,16 @@
   int both_stores_one_slot;
   int store_without_read [2];
   int read_blocked_by_write [2];
-  int fetch_lost_to_readback;
   int both_read;
-  int select_checked [6];
+  int capture_seen [SLOTS];
+  int captured_checked;
+  int capture_over_store [2];
+  int capture_without_write;
+  int write_without_capture;
+  int select_checked [SELECTS];
   int reset_seen;
   int nonzero_terms;
-  int reset_with_follow;
+  int reset_with_capture;
   int cut_off_count;
 
   // Everything starts unknown, and the first reset edges clear the controls
@@ -353,10 +356,10 @@
       fetch_addr_q[side] = '0;
       store_q[side] = 1'b0;
       store_slot_q[side] = '0;
-      wrote_q[side] = 1'b0;
       token_seen[side] = 0;
       store_without_read[side] = 0;
       read_blocked_by_write[side] = 0;
+      capture_over_store[side] = 0;
       for (int segment = 0; segment <= CHECKERS; segment++) begin
         segment_seen[side][segment] = 0;
       end
@@ -367,6 +370,8 @@
     for (int slot = 0; slot < SLOTS; slot++) begin
       slot_data[slot] = '0;
       slot_known[slot] = 1'b0;
+      slot_captured[slot] = 1'b0;
+      capture_seen[slot] = 0;
     end
     for (int index = 0; index < HISTORY; index++) begin
       column_history[index] = '0;
@@ -376,23 +381,23 @@
     for (int index = 0; index < 8; index++) begin
       position_seen[index] = 0;
     end
-    for (int index = 0; index < 6; index++) begin
+    for (int index = 0; index < SELECTS; index++) begin
       select_checked[index] = 0;
     end
-    follow_q = 1'b0;
     select_q = '0;
     select_known = 1'b0;
-    wrote_addr_q = '0;
     position = 0;
     checking = 1'b0;
     error_count = 0;
     check_count = 0;
     carry_seen = 0;
     both_stores_one_slot = 0;
-    fetch_lost_to_readback = 0;
     both_read = 0;
+    capture_without_write = 0;
+    captured_checked = 0;
+    write_without_capture = 0;
     reset_seen = 0;
-    reset_with_follow = 0;
+    reset_with_capture = 0;
     cut_off_count = 0;
     nonzero_terms = 0;
     tlp_open = 1'b0;
@@ -428,12 +433,13 @@
   task automatic reference_step();
     logic                   reset_free;
     logic                   write [2];
-    logic                   readback [2];
     logic                   request [2];
     logic                   read [2];
     logic [7:0]             read_addr [2];
     logic [63:0]            stored_data [SLOTS];
     bit                     stored_known [SLOTS];
+    bit                     stored_captured [SLOTS];
+    int                     capture_slot;
     logic [32*CHECKERS-1:0] term;
     int                     segment [16];
     logic                   carry_next;
@@ -476,22 +482,15 @@
     term_stage = reset_free ? term : '0;
     carry = reset_free ? carry_next : 1'b0;
 
-    // Accesses of this cycle: write, then readback, then fetch
+    // Accesses of this cycle: write, then fetch
     for (int side = 0; side < 2; side++) begin
-      readback[side] = follow_q && wrote_q[side];
-      request[side] = readback[side] || fetch_q[side];
+      request[side] = fetch_q[side];
       read[side] = request[side] && !write[side];
-      read_addr[side] = readback[side] ? wrote_addr_q : fetch_addr_q[side];
+      read_addr[side] = fetch_addr_q[side];
       if (request[side] && write[side]) begin
         read_blocked_by_write[side]++;
       end
     end
-    if (follow_q && fetch_q[EVEN] && wrote_q[EVEN] && !write[EVEN]) begin
-      fetch_lost_to_readback++;
-    end
-    if (follow_q && fetch_q[ODD] && wrote_q[ODD] && !write[ODD]) begin
-      fetch_lost_to_readback++;
-    end
     if (read[EVEN] && read[ODD]) begin
       both_read++;
     end
@@ -502,6 +501,7 @@
     for (int slot = 0; slot < SLOTS; slot++) begin
       stored_data[slot] = slot_data[slot];
       stored_known[slot] = slot_known[slot];
+      stored_captured[slot] = slot_captured[slot];
     end
     if (store_q[ODD]) begin
       if (!read_fresh[ODD]) begin
@@ -509,6 +509,7 @@
       end else begin
         stored_data[store_slot_q[ODD]] = read_data[ODD];
         stored_known[store_slot_q[ODD]] = read_known[ODD];
+        stored_captured[store_slot_q[ODD]] = 1'b0;
         store_seen[ODD][store_slot_q[ODD]]++;
       end
     end
@@ -525,6 +526,7 @@
       end else begin
         stored_data[store_slot_q[EVEN]] = read_data[EVEN];
         stored_known[store_slot_q[EVEN]] = read_known[EVEN];
+        stored_captured[store_slot_q[EVEN]] = 1'b0;
         store_seen[EVEN][store_slot_q[EVEN]]++;
       end
     end
@@ -535,8 +537,52 @@
       if (!reset_free && store_q[ODD] && store_slot_q[ODD] == slot) begin
         stored_known[slot] = 1'b0;
       end
+    end
+
+    // Column written at this edge, of the beat WRITE_LATENCY cycles back
+    reset_history[cycle % HISTORY] = !reset_free;
+    column_history[cycle % HISTORY] = pcs_column;
+    column_valid_history[cycle % HISTORY] = pcs_valid;
+    oldest = int'((cycle + HISTORY - WRITE_LATENCY) % HISTORY);
+    column_ok = cycle >= WRITE_LATENCY && column_valid_history[oldest];
+    for (int back = 0; back <= WRITE_LATENCY; back++) begin
+      if (cycle < back || reset_history[int'((cycle + HISTORY - back) % HISTORY)]) begin
+        column_ok = 1'b0;
+      end
+    end
+
+    // Write capture. The written line goes into the slot of its low bits,
+    // {wr_addr[1:0], parity}, over any fetched line stored there at this edge.
+    if (wr_capture && !write[EVEN] && !write[ODD]) begin
+      capture_without_write++;
+    end
+    if (!wr_capture && (write[EVEN] || write[ODD])) begin
+      write_without_capture++;
+    end
+    if (!reset_free && wr_capture && (write[EVEN] || write[ODD])) begin
+      reset_with_capture++;
+    end
+    for (int side = 0; side < 2; side++) begin
+      if (wr_capture && write[side]) begin
+        capture_slot = 2 * int'(wr_addr[1:0]) + side;
+        for (int lane = 0; lane < 2; lane++) begin
+          if (store_q[lane] && read_fresh[lane] && store_slot_q[lane] == capture_slot && reset_free) begin
+            capture_over_store[lane]++;
+          end
+        end
+        stored_data[capture_slot] = column_history[oldest];
+        stored_known[capture_slot] = column_ok;
+        stored_captured[capture_slot] = 1'b1;
+        if (reset_free) begin
+          capture_seen[capture_slot]++;
+        end
+      end
+    end
+
+    for (int slot = 0; slot < SLOTS; slot++) begin
       slot_data[slot] = stored_data[slot];
       slot_known[slot] = stored_known[slot];
+      slot_captured[slot] = stored_captured[slot];
     end
 
     // SRAM reads at this edge
@@ -555,18 +601,7 @@
       end
     end
 
-    // SRAM writes at this edge, of the column of the beat WRITE_LATENCY
-    // cycles back
-    reset_history[cycle % HISTORY] = !reset_free;
-    column_history[cycle % HISTORY] = pcs_column;
-    column_valid_history[cycle % HISTORY] = pcs_valid;
-    oldest = int'((cycle + HISTORY - WRITE_LATENCY) % HISTORY);
-    column_ok = cycle >= WRITE_LATENCY && column_valid_history[oldest];
-    for (int back = 0; back <= WRITE_LATENCY; back++) begin
-      if (cycle < back || reset_history[int'((cycle + HISTORY - back) % HISTORY)]) begin
-        column_ok = 1'b0;
-      end
-    end
+    // SRAM writes at this edge
     for (int side = 0; side < 2; side++) begin
       if (write[side]) begin
         memory[side][wr_addr] = column_history[oldest];
@@ -576,7 +611,6 @@
 
     // Registered controls
     if (reset_free) begin
-      follow_q = rd_follow;
       fetch_q[EVEN] = rd_fetch_even;
       fetch_q[ODD] = rd_fetch_odd;
       fetch_addr_q[EVEN] = rd_fetch_even_addr;
@@ -587,21 +621,12 @@
       store_slot_q[ODD] = stage_odd_slot;
       select_q = rd_select;
       select_known = 1'b1;
-      wrote_q[EVEN] = wr_en_even;
-      wrote_q[ODD] = wr_en_odd;
-      wrote_addr_q = wr_addr;
     end else begin
-      if (rd_follow && (wr_en_even || wr_en_odd)) begin
-        reset_with_follow++;
-      end
-      follow_q = 1'b0;
       fetch_q[EVEN] = 1'b0;
       fetch_q[ODD] = 1'b0;
       store_q[EVEN] = 1'b0;
       store_q[ODD] = 1'b0;
       select_known = 1'b0;
-      wrote_q[EVEN] = 1'b0;
-      wrote_q[ODD] = 1'b0;
       checking = 1'b1;
     end
   endtask
@@ -634,17 +659,21 @@
 
     known = 1'b0;
     expected = '0;
+    // The top bit of the select picks an SRAM output by its low bit
     if (select_known) begin
-      if (select_q < 3'd4) begin
-        known = slot_known[select_q[1:0]];
-        expected = slot_data[select_q[1:0]];
-      end else if (select_q < 3'd6) begin
-        known = read_known[select_q - 3'd4];
-        expected = read_data[select_q - 3'd4];
+      if (!select_q[3]) begin
+        known = slot_known[select_q[2:0]];
+        expected = slot_data[select_q[2:0]];
+      end else begin
+        known = read_known[select_q[0]];
+        expected = read_data[select_q[0]];
       end
     end
     if (known) begin
       select_checked[select_q]++;
+      if (!select_q[3] && slot_captured[select_q[2:0]]) begin
+        captured_checked++;
+      end
       if (rd_column !== expected) begin
         report_error($sformatf("rd_column %h with rd_select %0d, expected %h", rd_column, select_q, expected));
       end
@@ -760,7 +789,7 @@
     wr_en_even = write && !write_odd;
     wr_en_odd = write && write_odd;
 
-    rd_follow = write ? chance(70) : chance(20);
+    wr_capture = write ? chance(60) : chance(20);
     rd_fetch_even = chance(50);
     rd_fetch_odd = chance(50);
     rd_fetch_even_addr = 8'(draw());
@@ -769,27 +798,23 @@
     // No read in the last cycle before a reset pulse keeps the SRAM outputs
     // known across it
     if (before_reset) begin
-      rd_follow = 1'b0;
       rd_fetch_even = 1'b0;
       rd_fetch_odd = 1'b0;
     end
     if (in_reset) begin
-      rd_follow = chance(80);
+      wr_capture = chance(80);
     end
 
     // Stores mostly follow a read that really takes place in this cycle
-    read_now[EVEN] = (follow_q && wrote_q[EVEN] || fetch_q[EVEN]) && !wr_en_even;
-    read_now[ODD] = (follow_q && wrote_q[ODD] || fetch_q[ODD]) && !wr_en_odd;
+    read_now[EVEN] = fetch_q[EVEN] && !wr_en_even;
+    read_now[ODD] = fetch_q[ODD] && !wr_en_odd;
     stage_even_store = read_now[EVEN] ? chance(80) : chance(25);
     stage_odd_store = read_now[ODD] ? chance(80) : chance(25);
-    stage_even_slot = 2'(draw());
-    stage_odd_slot = 2'(draw());
+    stage_even_slot = 3'(draw());
+    stage_odd_slot = 3'(draw());
 
-    case (draw_range(0, 9))
-      0, 1, 2, 3, 4: rd_select = 3'(draw_range(0, 3));
-      5, 6, 7, 8:    rd_select = 3'(draw_range(4, 5));
-      default:       rd_select = 3'(draw_range(6, 7));
-    endcase
+    // Select codes 8 to 15 pick an SRAM output, whatever bits 2 and 1 hold
+    rd_select = chance(50) ? 4'(draw_range(0, 7)) : 4'(draw_range(8, 15));
 
     scan_in = 4'(draw());
   endtask
@@ -819,20 +844,47 @@
     for (int index = 0; index < 8; index++) begin
       require(position_seen[index] > 0, $sformatf("bank position %0d", index));
     end
-    for (int index = 0; index < 6; index++) begin
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      require(capture_seen[slot] > 0, $sformatf("capture into slot %0d", slot));
+    end
+    for (int lane = 0; lane < 2; lane++) begin
+      require(capture_over_store[lane] > 0, $sformatf("capture over a %s line stored into its slot",
+                                                      lane == EVEN ? "even" : "odd"));
+    end
+    for (int index = 0; index < SELECTS; index++) begin
       require(select_checked[index] > 0, $sformatf("rd_select %0d checked", index));
     end
     require(carry_seen > 0, "beat opening in_tlp a TLP");
     require(both_stores_one_slot > 0, "both stores naming one slot");
-    require(fetch_lost_to_readback > 0, "fetch against a readback");
     require(both_read > 0, "both SRAMs read in one cycle");
+    require(captured_checked > 0, "captured line read from its slot");
+    require(capture_without_write > 0, "capture request without a write");
+    require(write_without_capture > 0, "write without capture");
     require(cut_off_count > 0, "TLP cut off within three DWs of its token");
     if (reset_pulses) begin
       require(reset_seen > 0, "reset pulse");
-      require(reset_with_follow > 0, "write and readback request in reset");
+      require(reset_with_capture > 0, "write and capture request in reset");
     end
   endtask
 
+  function automatic string counts(input int values [SLOTS]);
+    string text;
+    text = "";
+    foreach (values[index]) begin
+      text = {text, index == 0 ? "" : " ", $sformatf("%0d", values[index])};
+    end
+    return text;
+  endfunction
+
+  function automatic string select_counts();
+    string text;
+    text = "";
+    foreach (select_checked[index]) begin
+      text = {text, index == 0 ? "" : " ", $sformatf("%0d", select_checked[index])};
+    end
+    return text;
+  endfunction
+
   // ==========================================================================
   // Watchdog
   // ==========================================================================
@@ -921,14 +973,12 @@
       check_coverage();
     end
     $display("bank unit test: checked %0d cycles", check_count);
-    $display("slot stores even %0d %0d %0d %0d, odd %0d %0d %0d %0d, both in one slot %0d",
-             store_seen[EVEN][0], store_seen[EVEN][1], store_seen[EVEN][2], store_seen[EVEN][3],
-             store_seen[ODD][0], store_seen[ODD][1], store_seen[ODD][2], store_seen[ODD][3],
+    $display("slot stores even %s, odd %s, both in one slot %0d", counts(store_seen[EVEN]), counts(store_seen[ODD]),
              both_stores_one_slot);
-    $display("rd_column checked with rd_select 0 to 5: %0d %0d %0d %0d %0d %0d, nonzero terms %0d",
-             select_checked[0], select_checked[1], select_checked[2], select_checked[3],
-             select_checked[4], select_checked[5], nonzero_terms);
-    $display("reset pulses %0d, with write and readback request %0d, TLPs cut off %0d", reset_seen, reset_with_follow,
+    $display("captures %s, over an even store %0d, over an odd store %0d, read from their slot %0d",
+             counts(capture_seen), capture_over_store[EVEN], capture_over_store[ODD], captured_checked);
+    $display("rd_column checked with rd_select 0 to 15: %s, nonzero terms %0d", select_counts(), nonzero_terms);
+    $display("reset pulses %0d, with write and capture request %0d, TLPs cut off %0d", reset_seen, reset_with_capture,
              cut_off_count);
     $display("bank unit test %s: %0d errors", test_name, error_count);
     failed = error_count > 0;
