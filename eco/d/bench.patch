diff -ruN a/tb/rxdll_tb.sv b/tb/rxdll_tb.sv
--- a/tb/rxdll_tb.sv
+++ b/tb/rxdll_tb.sv
@@ -256,6 +256,10 @@
   logic [15:0]  control_at_value[$];
   bit           isolated_returns = 1'b0;
 
+  // Revision C's return rule, under which lines alone fire a return with no
+  // header. Such returns are then counted, not failed.
+  bit           line_returns = 1'b0;
+
   // Cycles in which every TLP goes out on one line and frees one more line
   // that holds only its LCRC DW
   int           line_pairs_from = -1;
@@ -875,6 +879,7 @@
   longint      delivered_data_at[int];
   int          last_return_cycle = -1;
   int          first_transfer_since_return = -1;
+  int          first_end_since_return = -1;
   int          last_return_headers = -1;
 
   // Unbroken run of transfers inside one TLP, which retire a line a cycle
@@ -883,6 +888,21 @@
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
 
   // Threshold in force: threshold_now, or anything between it and
   // threshold_other before cycle threshold_settled
@@ -952,6 +972,7 @@
       base_revision = 1'b1;
       control_reset = CONTROL_BASE;
     end
+    if ($test$plusargs("line_returns")) line_returns = 1'b1;
     void'($urandom(seed));
 
     load_stimulus({case_dir, "/", test_name, ".stim"});
@@ -1076,6 +1097,7 @@
     if (stray) fail($sformatf("cycle %0d: non-zero DW outside any TLP", cycle));
     last_transfer_cycle = cycle;
     if (first_transfer_since_return < 0) first_transfer_since_return = cycle;
+    if (first_end_since_return < 0 && rd_end != '0) first_end_since_return = cycle;
     if (rd_start != '0 || rd_end != '0 || plain_last != cycle - 1) plain_from = -1;
     if (rd_start == '0 && rd_end == '0) begin
       if (plain_from < 0) plain_from = cycle;
@@ -1269,6 +1291,13 @@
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
 
@@ -1280,6 +1309,7 @@
     reset_low = reset_low_from[0];
     foreach (reset_low_from[k]) if (reset_low_from[k] <= cycle) reset_low = reset_low_from[k];
     threshold_now = 1;
+    threshold_moved = cycle;
     if (control_write_sent >= 0 && (control_write_answered < 0 || control_write_answered >= reset_low)) begin
       threshold_other = control_write_value;
       threshold_settled = 32'h7FFF_FFFF;
@@ -1305,6 +1335,7 @@
     if (frame[31:28] != ring_node_id || frame[23:16] != ADDR_CONTROL || !frame[26]) return;
     control_write_sent = cycle;
     control_write_answered = -1;
+    threshold_moved = cycle;
     control_write_value = int'(frame[11:8]);
     threshold_other = control_write_value;
     threshold_settled = 32'h7FFF_FFFF;
@@ -1313,6 +1344,7 @@
   task automatic threshold_answer(input logic [31:0] frame);
     bit reset_since;
     if (frame[23:16] != ADDR_CONTROL) return;
+    threshold_moved = cycle;
     if (frame[26]) begin
       reset_since = 1'b0;
       foreach (reset_low_from[k]) begin
@@ -1431,6 +1463,13 @@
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
@@ -1493,14 +1532,77 @@
                          cycle, tx_credit_headers, threshold_high()));
         end
       end
-      if (isolated_returns && cycle - first_transfer_since_return != TIMER_BOUND) begin
+      if (isolated_returns && line_returns && cycle - first_transfer_since_return != TIMER_BOUND) begin
         fail($sformatf("cycle %0d: return %0d cycles after the first transfer since the last one, expected %0d",
                        cycle, cycle - first_transfer_since_return, TIMER_BOUND));
       end
+      if (isolated_returns && !line_returns) check_header_timer();
     end
     last_return_cycle = cycle;
     last_return_headers = tx_credit_headers;
     first_transfer_since_return = -1;
+    first_end_since_return = -1;
+    transfers_at_return = transfer_count;
+    window_start = cycle;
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
@@ -1512,6 +1614,7 @@
     delivered_at[cycle] = epoch_delivered;
     delivered_data_at[cycle] = epoch_delivered_data;
     if (base_revision) return;
+    watch_stopped_lines();
     lag = cycle - THRESHOLD_LAG;
     slack = RETURN_UNIT * threshold_high() - 1;
     if (slack < 0) slack = 0;
@@ -2191,6 +2294,8 @@
     end else begin
       $display("RETURNS %0d in all, threshold %0d at the end, %0d cycles outside the return bounds, %0d line returns timed, %0d in the run of line pairs",
                total_returns, threshold_now, bound_failures, line_returns_checked, line_pair_returns);
+      $display("RETURNS %0d with no header (%s), %0d TLPs held to a stopped line count, %0d behind a return that started the count again",
+               empty_returns, line_returns ? "revision C's rule" : "none allowed", stopped_checked, stopped_restarted);
     end
     if (header_credits >= 0) begin
       $display("ACCOUNT %0d headers and %0d data credits with a loop of %0d cycles: at most %0d and %0d outstanding, %0d cycles over",
@@ -2258,6 +2363,7 @@
     end
     if (segment_asked) print_segment();
     if (run_mode == "exact" && latency_checked > 0) $display("FIGURE commit_latency %0d", latency_worst);
+    if (!base_revision) $display("FIGURE empty_credit_returns %0d", empty_returns);
     $display("FIGURE cycles %0d", cycle + 1);
   endtask
 
