diff -ruN a/tb/rxdll_tb.sv b/tb/rxdll_tb.sv
--- a/tb/rxdll_tb.sv
+++ b/tb/rxdll_tb.sv
@@ -51,11 +51,28 @@
   localparam logic [7:0] ADDR_HOLD_DROPS  = 8'h0A;
   localparam logic [7:0] ADDR_UNMAPPED    = 8'h0C;
   localparam logic [15:0] ID_VALUE        = 16'h5244;
-  localparam logic [15:0] CONTROL_RESET   = 16'h0010;
 
-  // Writing the reserved credit-threshold field as well leaves CONTROL at
-  // its reset value, so the ring writes never move the ACK timing.
+  // The ring writes set the credit threshold to 15 and leave the ACK latency
+  // at its reset value, so they never move the ACK timing. In the base
+  // revision the threshold field reads 0 and ignores writes.
   localparam logic [15:0] CONTROL_WRITE   = 16'h0F10;
+  localparam logic [15:0] CONTROL_BASE    = 16'h0010;
+  localparam logic [15:0] CONTROL_ECO     = 16'h0110;
+
+  // Credit return bounds of the ECO revision, from the transfer of a line
+  // whose credits were freed to the return that must carry them: at the
+  // threshold, and when the idle timer expires
+  localparam int         THRESHOLD_LAG    = 3;
+  localparam int         TIMER_BOUND      = 66;
+  localparam int         RETURN_UNIT      = 4;
+
+  // A CONTROL write is taken to act at any time from its request to this
+  // many cycles after its answer
+  localparam int         THRESHOLD_SETTLE = 8;
+
+  // Cycles before a line return from which the reader must have kept up
+  // with rd_ready high and no beat written, for lines to retire a cycle each
+  localparam int         LINE_SETTLE      = 16;
 
   // A write that must never take effect, with an ACK latency that would move
   // every later ACK if it did
@@ -228,6 +245,15 @@
   int           data_credits = -1;
   int           credit_loop = -1;
 
+  // Revision and CONTROL writes of the case: one before the traffic, and
+  // others at given cycles
+  bit           base_revision = 1'b0;
+  logic [15:0]  control_reset = CONTROL_ECO;
+  int           control_start = -1;
+  int           control_at_cycle[$];
+  logic [15:0]  control_at_value[$];
+  bit           isolated_returns = 1'b0;
+
   // Expected indices of the first and last TLP of the 32-byte segment
   int           segment_first = -1;
   int           segment_last = -1;
@@ -429,6 +455,10 @@
             ok = parse_int(words[2], data_credits);
           end else if (ok && words[1] == "credit_loop") begin
             ok = parse_int(words[2], credit_loop);
+          end else if (ok && words[1] == "control") begin
+            ok = parse_int(words[2], control_start) && control_start < 'h10000;
+          end else if (ok && words[1] == "isolated_returns") begin
+            isolated_returns = 1'b1;
           end else if (ok && words[1] == "segment_first") begin
             ok = parse_int(words[2], segment_first);
           end else if (ok && words[1] == "segment_last") begin
@@ -437,6 +467,17 @@
             ok = 1'b0;
           end
         end
+        "C": begin
+          int write_cycle;
+          int write_value;
+          ok = words.size() == 3;
+          if (ok) ok = parse_int(words[1], write_cycle);
+          if (ok) ok = parse_int(words[2], write_value) && write_value < 'h10000;
+          if (ok) begin
+            control_at_cycle.push_back(write_cycle);
+            control_at_value.push_back(16'(write_value));
+          end
+        end
         default: ok = 1'b0;
       endcase
       if (!ok) fail($sformatf("%s: unparsed line %0d", path, line_number));
@@ -489,6 +530,13 @@
     return !core_pin(cycle_number - 4);
   endfunction
 
+  function automatic bit beat_within(input int first, input int last);
+    for (int n = first; n <= last; n++) begin
+      if (beat_valid(n)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic bit ready_held(input int first, input int last);
     for (int n = first; n <= last; n++) begin
       if (!ready_pin(n)) return 1'b0;
@@ -809,6 +857,30 @@
   // Kept TLPs held to a cut-off deadline
   int          cutoff_checked = 0;
 
+  // Return bounds: totals delivered by cycle in the epoch, the last return,
+  // the first transfer after it, and every return of the run
+  int          delivered_at[int];
+  longint      delivered_data_at[int];
+  int          last_return_cycle = -1;
+  int          first_transfer_since_return = -1;
+  int          last_return_headers = -1;
+
+  // Unbroken run of transfers inside one TLP, which retire a line a cycle
+  int          plain_from = -1;
+  int          plain_last = -1;
+  int          line_returns_checked = 0;
+  int          run_return_cycles[$];
+  int          bound_failures = 0;
+
+  // Threshold in force: threshold_now, or anything between it and
+  // threshold_other before cycle threshold_settled
+  int          threshold_now = 1;
+  int          threshold_other = 1;
+  int          threshold_settled = 0;
+  int          control_write_sent = -1;
+  int          control_write_answered = -1;
+  int          control_write_value = 1;
+
   // ==========================================================================
   // Stimulus driver
   // ==========================================================================
@@ -862,6 +934,12 @@
     // With the synchronizers bypassed the design must behave the same, only
     // leaving reset earlier
     if ($test$plusargs("test_mode")) test_mode = 1'b1;
+
+    // The base revision's CONTROL, and none of the ECO's return bounds
+    if ($test$plusargs("base_revision")) begin
+      base_revision = 1'b1;
+      control_reset = CONTROL_BASE;
+    end
     void'($urandom(seed));
 
     load_stimulus({case_dir, "/", test_name, ".stim"});
@@ -924,6 +1002,7 @@
         if (rd_valid === 1'b1 && rd_ready === 1'b1) take_transfer();
         watch_acknak();
         watch_credits();
+        watch_return_bounds();
         watch_account();
       end else begin
         if (in_epoch) close_epoch(1'b0);
@@ -984,6 +1063,12 @@
     if (capturing) capture_transfers++;
     if (stray) fail($sformatf("cycle %0d: non-zero DW outside any TLP", cycle));
     last_transfer_cycle = cycle;
+    if (first_transfer_since_return < 0) first_transfer_since_return = cycle;
+    if (rd_start != '0 || rd_end != '0 || plain_last != cycle - 1) plain_from = -1;
+    if (rd_start == '0 && rd_end == '0) begin
+      if (plain_from < 0) plain_from = cycle;
+      plain_last = cycle;
+    end
     settle_claims();
   endtask
 
@@ -1167,6 +1252,78 @@
     account_index = 0;
     account_headers = 0;
     account_data = 0;
+    delivered_at.delete();
+    delivered_data_at.delete();
+    last_return_cycle = -1;
+    last_return_headers = -1;
+    first_transfer_since_return = -1;
+    threshold_after_reset();
+  endtask
+
+  // The core reset sets the threshold to 1. A CONTROL write answered after
+  // the reset began may have acted before or after it, so either value
+  // holds until CONTROL is read.
+  task automatic threshold_after_reset();
+    int reset_low;
+    reset_low = reset_low_from[0];
+    foreach (reset_low_from[k]) if (reset_low_from[k] <= cycle) reset_low = reset_low_from[k];
+    threshold_now = 1;
+    if (control_write_sent >= 0 && (control_write_answered < 0 || control_write_answered >= reset_low)) begin
+      threshold_other = control_write_value;
+      threshold_settled = 32'h7FFF_FFFF;
+    end else begin
+      threshold_other = 1;
+      threshold_settled = cycle;
+    end
+  endtask
+
+  function automatic int threshold_low();
+    if (cycle < threshold_settled && threshold_other < threshold_now) return threshold_other;
+    return threshold_now;
+  endfunction
+
+  function automatic int threshold_high();
+    if (cycle < threshold_settled && threshold_other > threshold_now) return threshold_other;
+    return threshold_now;
+  endfunction
+
+  // CONTROL as the ring master sees it: a write from its request, and the
+  // field of every served answer
+  task automatic threshold_request(input logic [31:0] frame);
+    if (frame[31:28] != ring_node_id || frame[23:16] != ADDR_CONTROL || !frame[26]) return;
+    control_write_sent = cycle;
+    control_write_answered = -1;
+    control_write_value = int'(frame[11:8]);
+    threshold_other = control_write_value;
+    threshold_settled = 32'h7FFF_FFFF;
+  endtask
+
+  task automatic threshold_answer(input logic [31:0] frame);
+    bit reset_since;
+    if (frame[23:16] != ADDR_CONTROL) return;
+    if (frame[26]) begin
+      reset_since = 1'b0;
+      foreach (reset_low_from[k]) begin
+        if (reset_low_from[k] >= control_write_sent && reset_low_from[k] <= cycle) reset_since = 1'b1;
+      end
+      control_write_answered = cycle;
+      if (frame[25]) begin
+        threshold_other = threshold_now;
+        threshold_settled = cycle + THRESHOLD_SETTLE;
+      end else if (reset_since) begin
+        threshold_now = int'(frame[11:8]);
+        threshold_other = 1;
+        threshold_settled = 32'h7FFF_FFFF;
+      end else begin
+        threshold_other = threshold_now;
+        threshold_now = int'(frame[11:8]);
+        threshold_settled = cycle + THRESHOLD_SETTLE;
+      end
+    end else if (!frame[25]) begin
+      threshold_other = threshold_now;
+      threshold_now = int'(frame[11:8]);
+      threshold_settled = cycle + THRESHOLD_SETTLE;
+    end
   endtask
 
   // At the end of an epoch every delivered TLP's credits are returned but
@@ -1178,7 +1335,12 @@
     longint held_back;
     bit     quiet;
     in_epoch = 1'b0;
-    quiet = run_end || (last_transfer_cycle < cycle - QUIET_CYCLES && ready_held(cycle - QUIET_CYCLES, cycle));
+    if (base_revision) begin
+      quiet = run_end || (last_transfer_cycle < cycle - QUIET_CYCLES && ready_held(cycle - QUIET_CYCLES, cycle));
+    end else begin
+      quiet = run_end || (last_transfer_cycle < cycle - TIMER_BOUND - QUIET_CYCLES
+                          && ready_held(cycle - TIMER_BOUND - QUIET_CYCLES, cycle));
+    end
     if (run_end) begin
       settle_claims();
       foreach (claim_headers[k]) begin
@@ -1198,6 +1360,15 @@
     end
     epochs_balanced++;
     unreturned = epoch_delivered - credit_headers;
+
+    // The idle timer returns every credit, so nothing stays behind
+    if (!base_revision) begin
+      if (unreturned != 0 || credit_data != epoch_delivered_data) begin
+        fail($sformatf("cycle %0d: %0d headers and %0d data credits returned for %0d TLPs and %0d data credits delivered",
+                       cycle, credit_headers, credit_data, epoch_delivered, epoch_delivered_data));
+      end
+      return;
+    end
     if (unreturned < 0 || unreturned > CREDIT_SLACK || unreturned > recent_credits.size()) begin
       fail($sformatf("cycle %0d: %0d headers returned for %0d TLPs delivered in the epoch", cycle, credit_headers,
                      epoch_delivered));
@@ -1249,6 +1420,8 @@
                      tx_credit_headers));
     end
     total_returns++;
+    run_return_cycles.push_back(cycle);
+    check_return_spacing();
     credit_headers += tx_credit_headers;
     credit_data += tx_credit_data;
     return_cycle.push_back(cycle);
@@ -1276,6 +1449,68 @@
     end
   endtask
 
+  // A return below the threshold's headers needs the threshold's lines,
+  // at most one a cycle, or the idle timer, which runs longer still. Inside
+  // a long TLP that goes out a line a cycle, with no beat written that could
+  // delay a read, the lines alone return, exactly one cycle after the
+  // threshold's lines. A return of a lone TLP comes when the timer expires.
+  task automatic check_return_spacing();
+    int low;
+    if (!base_revision) begin
+      low = threshold_low();
+      if (last_return_cycle >= 0 && tx_credit_headers < RETURN_UNIT * low
+          && cycle - last_return_cycle < RETURN_UNIT * low + 1) begin
+        fail($sformatf("cycle %0d: return of %0d headers %0d cycles after the last one, threshold %0d",
+                       cycle, tx_credit_headers, cycle - last_return_cycle, low));
+      end
+      if (last_return_headers == 0 && tx_credit_headers == 0 && low > 0 && low == threshold_high()
+          && plain_from >= 0 && plain_from <= last_return_cycle - 2 && plain_last >= cycle - 1
+          && ready_held(last_return_cycle - LINE_SETTLE, cycle) && !beat_within(last_return_cycle - LINE_SETTLE, cycle)) begin
+        line_returns_checked++;
+        if (cycle - last_return_cycle != RETURN_UNIT * low + 1) begin
+          fail($sformatf("cycle %0d: line return %0d cycles after the last one inside a TLP, threshold %0d",
+                         cycle, cycle - last_return_cycle, low));
+        end
+      end
+      if (isolated_returns && cycle - first_transfer_since_return != TIMER_BOUND) begin
+        fail($sformatf("cycle %0d: return %0d cycles after the first transfer since the last one, expected %0d",
+                       cycle, cycle - first_transfer_since_return, TIMER_BOUND));
+      end
+    end
+    last_return_cycle = cycle;
+    last_return_headers = tx_credit_headers;
+    first_transfer_since_return = -1;
+  endtask
+
+  // Credits of a TLP are freed before its last line is transferred. All but
+  // the threshold's headers less one come back within THRESHOLD_LAG cycles,
+  // and all of them within TIMER_BOUND cycles.
+  task automatic watch_return_bounds();
+    int lag;
+    int slack;
+    delivered_at[cycle] = epoch_delivered;
+    delivered_data_at[cycle] = epoch_delivered_data;
+    if (base_revision) return;
+    lag = cycle - THRESHOLD_LAG;
+    slack = RETURN_UNIT * threshold_high() - 1;
+    if (slack < 0) slack = 0;
+    if (delivered_at.exists(lag) && credit_headers < delivered_at[lag] - slack) begin
+      bound_failures++;
+      fail($sformatf("cycle %0d: %0d headers returned, %0d delivered by cycle %0d, threshold %0d", cycle,
+                     credit_headers, delivered_at[lag], lag, threshold_high()));
+    end
+    lag = cycle - TIMER_BOUND;
+    if (delivered_at.exists(lag)) begin
+      if (credit_headers < delivered_at[lag] || credit_data < delivered_data_at[lag]) begin
+        bound_failures++;
+        fail($sformatf("cycle %0d: %0d headers and %0d data credits returned, %0d and %0d delivered by cycle %0d",
+                       cycle, credit_headers, credit_data, delivered_at[lag], delivered_data_at[lag], lag));
+      end
+      delivered_at.delete(lag);
+      delivered_data_at.delete(lag);
+    end
+  endtask
+
   // The stimulus may have no more credits outstanding than the design's own
   // returns allow, each usable credit_loop cycles after its cycle
   task automatic watch_account();
@@ -1383,6 +1618,7 @@
       foreach (outstanding[k]) begin
         if (outstanding[k].frame[23:16] == frame[23:16] && outstanding[k].frame[26] == frame[26]) begin
           answers[outstanding[k].id] = frame;
+          threshold_answer(frame);
           outstanding.delete(k);
           return;
         end
@@ -1403,6 +1639,7 @@
       #(DRIVE_DELAY);
       ring_in_valid = 1'b1;
       ring_in_data = frames[k];
+      threshold_request(frames[k]);
       if (frames[k][31:28] == ring_node_id) begin
         ring_request_t request;
         request.id = next_request_id++;
@@ -1536,7 +1773,8 @@
       end
     end
     @(negedge ring_clk);
-    ring_expect(1'b0, ADDR_CONTROL, 16'h0, CONTROL_RESET, $sformatf("CONTROL read after %0d writes and a ring reset", writes));
+    ring_expect(1'b0, ADDR_CONTROL, 16'h0, control_kept(CONTROL_WRITE),
+                $sformatf("CONTROL read after %0d writes and a ring reset", writes));
   endtask
 
   // A CONTROL write that the node takes in the last ring cycle before it
@@ -1616,7 +1854,7 @@
       if (refused) repeat (4) @(negedge ring_clk);
     end
     if (refused) fail("ring: CONTROL still refused long after the core reset");
-    else if (result !== CONTROL_RESET) fail($sformatf("ring: CONTROL %04h after the core reset", result));
+    else if (result !== control_reset) fail($sformatf("ring: CONTROL %04h after the core reset", result));
   endtask
 
   // ==========================================================================
@@ -1703,8 +1941,8 @@
     quiet_from = low;
     while (quiet_from > 0 && !beat_valid(quiet_from)) quiet_from--;
     ring_idle_until(quiet_from + 120, 60);
-    ring_expect(1'b0, ADDR_CONTROL, 16'h0, CONTROL_RESET, "CONTROL read before the writes");
-    written = CONTROL_RESET;
+    ring_expect(1'b0, ADDR_CONTROL, 16'h0, control_reset, "CONTROL read before the writes");
+    written = control_reset;
     for (int k = 0; k < writes; k++) begin
       written = control_next++;
       ring_expect(1'b1, ADDR_CONTROL, written, written, "CONTROL write");
@@ -1715,7 +1953,7 @@
     end
 
     // Accesses over the pulse
-    alternative = CONTROL_RESET;
+    alternative = control_reset;
     if (access == "n") begin
 
       // Two requests in the first two ring cycles after the core domain
@@ -1739,7 +1977,7 @@
       end
       if (answer[25] && !refusal_allowed(low, high, sampled)) begin
         fail($sformatf("ring: CONTROL read in the first ring cycle after the core reset at cycle %0d refused", low));
-      end else if (!answer[25] && answer[15:0] !== CONTROL_RESET) begin
+      end else if (!answer[25] && answer[15:0] !== control_reset) begin
         fail($sformatf("ring: CONTROL %04h in the first ring cycle after the core reset at cycle %0d", answer[15:0], low));
       end
       if (!answer[25] && !second[25]) begin
@@ -1749,7 +1987,7 @@
       end else if (!second[25] && second[15:0] !== 16'h0) begin
         fail($sformatf("ring: ACCEPTED %04h before any traffic after the core reset at cycle %0d", second[15:0], low));
       end
-      pulse_read_control(low, high, CONTROL_RESET, CONTROL_RESET, after);
+      pulse_read_control(low, high, control_reset, control_reset, after);
     end else begin
 
       // Access accepted lead ring edges before the pin falls
@@ -1773,16 +2011,16 @@
         if (answer[15:0] !== sent) fail($sformatf("ring: write in flight answered with %04h, sent %04h", answer[15:0], sent));
       end else begin
         outcome = $sformatf("read in flight served %04h", answer[15:0]);
-        if (answer[15:0] === written && written !== CONTROL_RESET) pulse_old_value++;
-        if (answer[15:0] !== written && answer[15:0] !== CONTROL_RESET) begin
+        if (answer[15:0] === written && written !== control_reset) pulse_old_value++;
+        if (answer[15:0] !== written && answer[15:0] !== control_reset) begin
           fail($sformatf("ring: CONTROL read in flight over the core reset at cycle %0d gave %04h", low, answer[15:0]));
         end
       end
       while (core_edge_time(high + 4) > $realtime + RING_PERIOD / 2.0) @(negedge ring_clk);
-      pulse_read_control(low, high, CONTROL_RESET, alternative, after);
+      pulse_read_control(low, high, control_reset, alternative, after);
       if (after === sent && alternative === sent) begin
         pulse_late_write++;
-        ring_expect(1'b1, ADDR_CONTROL, CONTROL_RESET, CONTROL_RESET, "CONTROL write back to its reset value");
+        ring_expect(1'b1, ADDR_CONTROL, control_reset, control_reset, "CONTROL write back to its reset value");
       end
     end
     if (!seen && high - low <= 5) pulse_unseen++;
@@ -1815,7 +2053,7 @@
     ring_expect(1'b1, ADDR_UNMAPPED, 16'hA5C3, 16'hA5C3, "unmapped write");
     ring_expect(1'b0, ADDR_UNMAPPED, 16'h0, 16'h0, "unmapped read after a write");
     ring_expect(1'b1, ADDR_CONTROL, CONTROL_WRITE, CONTROL_WRITE, "CONTROL write");
-    ring_expect(1'b0, ADDR_CONTROL, 16'h0, CONTROL_RESET, "CONTROL read of the reserved field");
+    ring_expect(1'b0, ADDR_CONTROL, 16'h0, control_kept(CONTROL_WRITE), "CONTROL read of the threshold field");
     ring_expect(1'b1, ADDR_STATUS, 16'h0, 16'h0, "STATUS write of zero");
 
     // Second request while the first is outstanding
@@ -1850,6 +2088,32 @@
     end
   endtask
 
+  // The fields that a CONTROL write leaves in the register
+  function automatic logic [15:0] control_kept(input logic [15:0] value);
+    return base_revision ? {8'h00, value[7:0]} : {4'h0, value[11:0]};
+  endfunction
+
+  task automatic control_before_traffic();
+    int first_beat;
+    ring_expect(1'b1, ADDR_CONTROL, 16'(control_start), 16'(control_start), "CONTROL write before the traffic");
+    ring_expect(1'b0, ADDR_CONTROL, 16'h0, control_kept(16'(control_start)), "CONTROL read before the traffic");
+    first_beat = 0;
+    while (first_beat < stim_control.size() && !beat_valid(first_beat)) first_beat++;
+    if (cycle + THRESHOLD_SETTLE >= first_beat) begin
+      fail($sformatf("CONTROL written by cycle %0d, after the traffic began in cycle %0d", cycle, first_beat));
+    end
+  endtask
+
+  task automatic control_in_traffic();
+    foreach (control_at_cycle[k]) begin
+      ring_idle_until(control_at_cycle[k], 60);
+      ring_expect(1'b1, ADDR_CONTROL, control_at_value[k], control_at_value[k], "CONTROL write in the traffic");
+      $display("CONTROL %04h written at cycle %0d, asked for cycle %0d", control_at_value[k], cycle,
+               control_at_cycle[k]);
+      ring_expect(1'b0, ADDR_CONTROL, 16'h0, control_kept(control_at_value[k]), "CONTROL read in the traffic");
+    end
+  endtask
+
   task automatic ring_master();
     int ring_index;
     int core_index;
@@ -1859,8 +2123,10 @@
       return;
     end
     ring_wait_ready();
+    if (control_start >= 0) control_before_traffic();
     ring_idle_until(reset_high_from[0] + 60, 1000000);
     if (test_name == "registers") register_round();
+    control_in_traffic();
 
     // Resets after the first, in time order
     ring_index = 1;
@@ -1949,6 +2215,12 @@
     $display("CREDITS last epoch %0d headers and %0d data credits returned for %0d TLPs and %0d data credits delivered; %0d epochs balanced, %0d cut during delivery, %0d returns cut by a reset",
              credit_headers, credit_data, epoch_delivered, epoch_delivered_data, epochs_balanced, epochs_unbalanced,
              claims_cut);
+    if (base_revision) begin
+      $display("RETURNS %0d in all, base revision", total_returns);
+    end else begin
+      $display("RETURNS %0d in all, threshold %0d at the end, %0d cycles outside the return bounds, %0d line returns timed",
+               total_returns, threshold_now, bound_failures, line_returns_checked);
+    end
     if (header_credits >= 0) begin
       $display("ACCOUNT %0d headers and %0d data credits with a loop of %0d cycles: at most %0d and %0d outstanding, %0d cycles over",
                header_credits, data_credits, credit_loop, account_most_headers, account_most_data, account_over);
@@ -2003,6 +2275,7 @@
       end else begin
         beats_per_cycle = real'(transfer_count) / real'(last_transfer_cycle - first_transfer_cycle + 1);
         $display("FIGURE beats_per_cycle %0.3f", beats_per_cycle);
+        print_return_rate();
         if (beats_per_cycle < THROUGHPUT_FLOOR) begin
           fail($sformatf("%0.3f beats per cycle, below the link's %0.3f", beats_per_cycle, THROUGHPUT_FLOOR));
         end
@@ -2017,6 +2290,18 @@
     $display("FIGURE cycles %0d", cycle + 1);
   endtask
 
+  // Credit returns over the cycles from the first transfer to the last
+  task automatic print_return_rate();
+    int returns;
+    int span;
+    returns = 0;
+    foreach (run_return_cycles[k]) begin
+      if (run_return_cycles[k] >= first_transfer_cycle && run_return_cycles[k] <= last_transfer_cycle) returns++;
+    end
+    span = last_transfer_cycle - first_transfer_cycle + 1;
+    $display("FIGURE credit_returns_per_1000_cycles %0.1f", 1000.0 * real'(returns) / real'(span));
+  endtask
+
   // Transfers a cycle from the segment's first transfer to its last
   task automatic print_segment();
     int transfers;
