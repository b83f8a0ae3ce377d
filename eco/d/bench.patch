diff -ruN a/tb/rxdll_tb.sv b/tb/rxdll_tb.sv
--- a/tb/rxdll_tb.sv
+++ b/tb/rxdll_tb.sv
@@ -258,6 +258,14 @@
   logic [15:0]  control_at_value[$];
   bit           isolated_returns = 1'b0;
 
+  // Revision C's return rule, under which lines alone fire a return with no
+  // header. Such returns are then counted, not failed.
+  bit           line_returns = 1'b0;
+
+  // Trials of a threshold raised from 0, each with a lone header one cycle
+  // later against its raise
+  bit           zero_raises = 1'b0;
+
   // Cycles in which every TLP goes out on one line and frees one more line
   // that holds only its LCRC DW
   int           line_pairs_from = -1;
@@ -469,6 +477,8 @@
             ok = parse_int(words[2], control_start) && control_start < 'h10000;
           end else if (ok && words[1] == "isolated_returns") begin
             isolated_returns = 1'b1;
+          end else if (ok && words[1] == "zero_raises") begin
+            zero_raises = 1'b1;
           end else if (ok && words[1] == "line_pairs_from") begin
             ok = parse_int(words[2], line_pairs_from);
           end else if (ok && words[1] == "line_pairs_to") begin
@@ -570,6 +580,10 @@
   int epoch_start;
   int presented_lines;
 
+  // Every written beat holds a presented DW, in a run of one epoch, so that
+  // every line retired goes out on the rd_ ports
+  bit lines_shown = 1'b0;
+
   // TLPs of the final epoch as framed in the stream
   logic [31:0] stream_words[$];
   int          stream_offset[$];
@@ -683,6 +697,8 @@
       end
     end
     presented_lines = beat_shown.num();
+    lines_shown = reset_high_from.size() == 1 && written_line.num() > 0;
+    foreach (written_line[n]) if (!beat_shown.exists(n)) lines_shown = 1'b0;
   endtask
 
   // Edges at which an SRAM is written for the second cycle running. Writes
@@ -877,6 +893,7 @@
   longint      delivered_data_at[int];
   int          last_return_cycle = -1;
   int          first_transfer_since_return = -1;
+  int          first_end_since_return = -1;
   int          last_return_headers = -1;
 
   // Unbroken run of transfers inside one TLP, which retire a line a cycle
@@ -885,6 +902,29 @@
   int          line_returns_checked = 0;
   int          run_return_cycles[$];
   int          bound_failures = 0;
+  int          empty_returns = 0;
+
+  // Stopped line count: lines transferred since the last return, the last
+  // cycle that a CONTROL write or a reset may have moved the threshold, and
+  // the totals that must be returned by each deadline, unless a return fired
+  // before the TLP's header was counted and started the count again
+  int          transfers_at_return = 0;
+  int          window_start = 0;
+  int          threshold_moved = 0;
+  int          stopped_due[$];
+  int          stopped_headers[$];
+  longint      stopped_data[$];
+  int          stopped_checked = 0;
+  int          stopped_restarted = 0;
+  int          last_delivered = 0;
+
+  // Transfers by cycle, for the lines that a return's decision counted
+  int          transfers_at[int];
+  int          early_checked = 0;
+
+  // Returns of the raise trials
+  int          raise_at_once = 0;
+  int          raise_by_timer = 0;
 
   // Threshold in force: threshold_now, or anything between it and
   // threshold_other before cycle threshold_settled
@@ -954,6 +994,7 @@
       base_revision = 1'b1;
       control_reset = CONTROL_BASE;
     end
+    if ($test$plusargs("line_returns")) line_returns = 1'b1;
     void'($urandom(seed));
 
     load_stimulus({case_dir, "/", test_name, ".stim"});
@@ -1078,6 +1119,7 @@
     if (stray) fail($sformatf("cycle %0d: non-zero DW outside any TLP", cycle));
     last_transfer_cycle = cycle;
     if (first_transfer_since_return < 0) first_transfer_since_return = cycle;
+    if (first_end_since_return < 0 && rd_end != '0) first_end_since_return = cycle;
     if (rd_start != '0 || rd_end != '0 || plain_last != cycle - 1) plain_from = -1;
     if (rd_start == '0 && rd_end == '0) begin
       if (plain_from < 0) plain_from = cycle;
@@ -1271,6 +1313,13 @@
     last_return_cycle = -1;
     last_return_headers = -1;
     first_transfer_since_return = -1;
+    first_end_since_return = -1;
+    transfers_at_return = transfer_count;
+    window_start = cycle;
+    last_delivered = 0;
+    stopped_due.delete();
+    stopped_headers.delete();
+    stopped_data.delete();
     threshold_after_reset();
   endtask
 
@@ -1282,6 +1331,7 @@
     reset_low = reset_low_from[0];
     foreach (reset_low_from[k]) if (reset_low_from[k] <= cycle) reset_low = reset_low_from[k];
     threshold_now = 1;
+    threshold_moved = cycle;
     if (control_write_sent >= 0 && (control_write_answered < 0 || control_write_answered >= reset_low)) begin
       threshold_other = control_write_value;
       threshold_settled = 32'h7FFF_FFFF;
@@ -1307,6 +1357,7 @@
     if (frame[31:28] != ring_node_id || frame[23:16] != ADDR_CONTROL || !frame[26]) return;
     control_write_sent = cycle;
     control_write_answered = -1;
+    threshold_moved = cycle;
     control_write_value = int'(frame[11:8]);
     threshold_other = control_write_value;
     threshold_settled = 32'h7FFF_FFFF;
@@ -1315,6 +1366,7 @@
   task automatic threshold_answer(input logic [31:0] frame);
     bit reset_since;
     if (frame[23:16] != ADDR_CONTROL) return;
+    threshold_moved = cycle;
     if (frame[26]) begin
       reset_since = 1'b0;
       foreach (reset_low_from[k]) begin
@@ -1433,6 +1485,13 @@
       fail($sformatf("cycle %0d: %0d data credits returned with %0d headers", cycle, tx_credit_data,
                      tx_credit_headers));
     end
+    // Revision D returns only while a header waits
+    if (tx_credit_headers == 0) begin
+      empty_returns++;
+      if (!base_revision && !line_returns) begin
+        fail($sformatf("cycle %0d: return with no header and %0d data credits", cycle, tx_credit_data));
+      end
+    end
     total_returns++;
     run_return_cycles.push_back(cycle);
     check_return_spacing();
@@ -1495,14 +1554,134 @@
                          cycle, tx_credit_headers, threshold_high()));
         end
       end
-      if (isolated_returns && cycle - first_transfer_since_return != TIMER_BOUND) begin
+      // Revision C's timer starts with the first freed line, which goes out
+      // first unless rd_ready fell, and it can fire on lines alone
+      if (isolated_returns && line_returns && tx_credit_headers > 0
+          && ready_held(first_transfer_since_return - EAST_END_LINES - 1, cycle)
+          && cycle - first_transfer_since_return != TIMER_BOUND) begin
         fail($sformatf("cycle %0d: return %0d cycles after the first transfer since the last one, expected %0d",
                        cycle, cycle - first_transfer_since_return, TIMER_BOUND));
       end
+      if (isolated_returns && !line_returns) check_header_timer();
+      if (zero_raises && !line_returns) check_zero_raise();
+      if (!line_returns) check_line_fired(low);
     end
     last_return_cycle = cycle;
     last_return_headers = tx_credit_headers;
     first_transfer_since_return = -1;
+    first_end_since_return = -1;
+    transfers_at_return = transfer_count;
+    window_start = cycle;
+  endtask
+
+  // A return below the threshold's headers, sooner than any idle timer
+  // since the last return, needs the threshold's lines. Its decision counts
+  // the lines retired from two cycles before the last return to three
+  // cycles before this one. Where every written line goes out and rd_ready
+  // has stayed high, each line goes out in the cycle after its retire.
+  task automatic check_line_fired(input int low);
+    int lines;
+    if (!lines_shown || last_return_cycle < 0 || tx_credit_headers >= RETURN_UNIT * low) return;
+    if (cycle - last_return_cycle > TIMER_BOUND - EAST_END_LINES - 1) return;
+    if (threshold_moved + THRESHOLD_SETTLE >= last_return_cycle || cycle < threshold_settled) return;
+    if (!ready_held(last_return_cycle - LINE_SETTLE, cycle)) return;
+    if (!transfers_at.exists(last_return_cycle - 2) || !transfers_at.exists(cycle - 3)) return;
+    lines = transfers_at[cycle - 3] - transfers_at[last_return_cycle - 2];
+    early_checked++;
+    if (lines < RETURN_UNIT * low) begin
+      fail($sformatf("cycle %0d: return of %0d headers after %0d lines since the last one, threshold %0d",
+                     cycle, tx_credit_headers, lines, low));
+    end
+  endtask
+
+  // The idle timer starts with the first header after a return, which is
+  // freed in the line that goes out with the first rd_end. That line's
+  // transfer is one cycle after its retire while rd_ready has stayed high,
+  // and up to EAST_END_LINES cycles behind lines at the east end otherwise.
+  task automatic check_header_timer();
+    int after;
+    int earliest;
+    if (first_end_since_return < 0) begin
+      fail($sformatf("cycle %0d: return with no TLP ended since the last one", cycle));
+      return;
+    end
+    after = cycle - first_end_since_return;
+    earliest = TIMER_BOUND;
+    if (first_transfer_since_return < 0 || !ready_held(first_transfer_since_return - EAST_END_LINES - 1, first_end_since_return)) begin
+      earliest = TIMER_BOUND - EAST_END_LINES + 1;
+    end
+    if (after < earliest || after > TIMER_BOUND) begin
+      fail($sformatf("cycle %0d: return %0d cycles after the first TLP ended since the last one, expected %0d to %0d",
+                     cycle, after, earliest, TIMER_BOUND));
+    end
+  endtask
+
+  // A header counted while 0 is still in force returns at once, and one
+  // counted with the raise in force returns when its own idle timer expires.
+  // Nothing may return between the two: a timer that ran on at 0 fires
+  // early in the trial whose raise lands in the header's first counted
+  // cycle. As the header comes a cycle later in each trial, the returns at
+  // once come first.
+  task automatic check_zero_raise();
+    int after;
+    int earliest;
+    if (first_end_since_return < 0) begin
+      fail($sformatf("cycle %0d: return with no TLP ended since the last one", cycle));
+      return;
+    end
+    after = cycle - first_end_since_return;
+    earliest = TIMER_BOUND;
+    if (!ready_held(first_end_since_return - EAST_END_LINES - 1, first_end_since_return)) begin
+      earliest = TIMER_BOUND - EAST_END_LINES + 1;
+    end
+    if (after <= THRESHOLD_LAG) begin
+      raise_at_once++;
+      if (raise_by_timer > 0) begin
+        fail($sformatf("cycle %0d: return at once after %0d returns by the idle timer", cycle, raise_by_timer));
+      end
+    end else if (after >= earliest && after <= TIMER_BOUND) begin
+      raise_by_timer++;
+    end else begin
+      fail($sformatf("cycle %0d: return %0d cycles after the TLP ended, expected %0d at most or %0d to %0d",
+                     cycle, after, THRESHOLD_LAG, earliest, TIMER_BOUND));
+    end
+  endtask
+
+  // Once the lines since the last return reach the threshold's, the count
+  // stops there, and a TLP's header returns in the fourth cycle after its
+  // retire. Lines that went out since the return, less those that may have
+  // retired before it, give a lower bound on the count. A return in the
+  // cycles after the TLP's last transfer can fire on the TLP ahead before
+  // this header is counted, and then its count starts again from zero.
+  task automatic watch_stopped_lines();
+    int lines;
+    if (base_revision || line_returns) return;
+    if (epoch_delivered != last_delivered) begin
+      lines = transfer_count - transfers_at_return - EAST_END_LINES;
+      if (threshold_moved + THRESHOLD_SETTLE < window_start && cycle >= threshold_settled
+          && lines >= RETURN_UNIT * threshold_high()) begin
+        stopped_due.push_back(cycle + THRESHOLD_LAG);
+        stopped_headers.push_back(epoch_delivered);
+        stopped_data.push_back(epoch_delivered_data);
+      end
+      last_delivered = epoch_delivered;
+    end
+    while (stopped_due.size() > 0 && stopped_due[0] <= cycle) begin
+      if (last_return_cycle > stopped_due[0] - THRESHOLD_LAG
+          && (credit_headers < stopped_headers[0] || credit_data < stopped_data[0])) begin
+        stopped_restarted++;
+      end else if (credit_headers < stopped_headers[0] || credit_data < stopped_data[0]) begin
+        stopped_checked++;
+        fail($sformatf("cycle %0d: %0d headers and %0d data credits returned, %0d and %0d delivered by cycle %0d past a stopped line count, threshold %0d",
+                       cycle, credit_headers, credit_data, stopped_headers[0], stopped_data[0],
+                       cycle - THRESHOLD_LAG, threshold_high()));
+      end else begin
+        stopped_checked++;
+      end
+      void'(stopped_due.pop_front());
+      void'(stopped_headers.pop_front());
+      void'(stopped_data.pop_front());
+    end
   endtask
 
   // Credits of a TLP are freed before its last line is transferred. All but
@@ -1513,7 +1692,10 @@
     int slack;
     delivered_at[cycle] = epoch_delivered;
     delivered_data_at[cycle] = epoch_delivered_data;
+    transfers_at[cycle] = transfer_count;
+    if (transfers_at.exists(cycle - 2 * TIMER_BOUND)) transfers_at.delete(cycle - 2 * TIMER_BOUND);
     if (base_revision) return;
+    watch_stopped_lines();
     lag = cycle - THRESHOLD_LAG;
     slack = RETURN_UNIT * threshold_high() - 1;
     if (slack < 0) slack = 0;
@@ -2187,6 +2369,12 @@
   task automatic final_checks();
     if (capturing) fail($sformatf("TLP %0d never ended on the rd_ ports", started_count - 1));
 
+    // The trials must cross the raise, or none met its first cycle
+    if (zero_raises && !base_revision && !line_returns && (raise_at_once == 0 || raise_by_timer == 0)) begin
+      fail($sformatf("%0d raise trials returned at once and %0d by the idle timer, so none met the raise",
+                     raise_at_once, raise_by_timer));
+    end
+
     if (run_mode == "exact") begin
       if (delivered_count < expected_tlps.size()) begin
         fail($sformatf("%0d of %0d TLPs delivered, first missing seq %0d", delivered_count, expected_tlps.size(),
@@ -2244,6 +2432,15 @@
     end else begin
       $display("RETURNS %0d in all, threshold %0d at the end, %0d cycles outside the return bounds, %0d line returns timed, %0d in the run of line pairs",
                total_returns, threshold_now, bound_failures, line_returns_checked, line_pair_returns);
+      if (line_returns) begin
+        $display("RETURNS %0d with no header, as revision C's rule allows", empty_returns);
+      end else begin
+        $display("RETURNS %0d with no header, %0d fired by lines counted, %0d TLPs held to a stopped line count, %0d behind a return that started the count again",
+                 empty_returns, early_checked, stopped_checked, stopped_restarted);
+      end
+      if (zero_raises && !line_returns) begin
+        $display("RETURNS %0d raise trials returned at once, %0d by the idle timer", raise_at_once, raise_by_timer);
+      end
     end
     if (header_credits >= 0) begin
       $display("ACCOUNT %0d headers and %0d data credits with a loop of %0d cycles: at most %0d and %0d outstanding, %0d cycles over",
@@ -2311,6 +2508,7 @@
     end
     if (segment_asked) print_segment();
     if (run_mode == "exact" && latency_checked > 0) $display("FIGURE commit_latency %0d", latency_worst);
+    if (!base_revision) $display("FIGURE empty_credit_returns %0d", empty_returns);
     $display("FIGURE cycles %0d", cycle + 1);
   endtask
 
