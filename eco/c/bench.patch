diff -ruN a/tb/rxdll_tb.sv b/tb/rxdll_tb.sv
--- a/tb/rxdll_tb.sv
+++ b/tb/rxdll_tb.sv
@@ -66,6 +66,10 @@
   localparam int         TIMER_BOUND      = 66;
   localparam int         RETURN_UNIT      = 4;
 
+  // Lines that the reader can retire in one cycle: a line it finishes and
+  // up to two lines with nothing to present behind it
+  localparam int         RETIRES          = 3;
+
   // A CONTROL write is taken to act at any time from its request to this
   // many cycles after its answer
   localparam int         THRESHOLD_SETTLE = 8;
@@ -254,6 +258,12 @@
   logic [15:0]  control_at_value[$];
   bit           isolated_returns = 1'b0;
 
+  // Cycles in which every TLP goes out on one line and frees one more line
+  // that holds only its LCRC DW
+  int           line_pairs_from = -1;
+  int           line_pairs_to = -1;
+  int           line_pair_returns = 0;
+
   // Expected indices of the first and last TLP of the 32-byte segment
   int           segment_first = -1;
   int           segment_last = -1;
@@ -459,6 +469,10 @@
             ok = parse_int(words[2], control_start) && control_start < 'h10000;
           end else if (ok && words[1] == "isolated_returns") begin
             isolated_returns = 1'b1;
+          end else if (ok && words[1] == "line_pairs_from") begin
+            ok = parse_int(words[2], line_pairs_from);
+          end else if (ok && words[1] == "line_pairs_to") begin
+            ok = parse_int(words[2], line_pairs_to);
           end else if (ok && words[1] == "segment_first") begin
             ok = parse_int(words[2], segment_first);
           end else if (ok && words[1] == "segment_last") begin
@@ -1449,8 +1463,8 @@
     end
   endtask
 
-  // A return below the threshold's headers needs the threshold's lines,
-  // at most one a cycle, or the idle timer, which runs longer still. Inside
+  // A return below the threshold's headers needs the threshold's lines, at
+  // most RETIRES a cycle, or the idle timer, which runs longer still. Inside
   // a long TLP that goes out a line a cycle, with no beat written that could
   // delay a read, the lines alone return, exactly one cycle after the
   // threshold's lines. A return of a lone TLP comes when the timer expires.
@@ -1459,7 +1473,7 @@
     if (!base_revision) begin
       low = threshold_low();
       if (last_return_cycle >= 0 && tx_credit_headers < RETURN_UNIT * low
-          && cycle - last_return_cycle < RETURN_UNIT * low + 1) begin
+          && cycle - last_return_cycle < (RETURN_UNIT * low + RETIRES - 1) / RETIRES + 1) begin
         fail($sformatf("cycle %0d: return of %0d headers %0d cycles after the last one, threshold %0d",
                        cycle, tx_credit_headers, cycle - last_return_cycle, low));
       end
@@ -1472,6 +1486,15 @@
                          cycle, cycle - last_return_cycle, low));
         end
       end
+      // Two lines a TLP reach the threshold's lines after 2T TLPs, and the
+      // return takes at most one more header, freed in its own cycle
+      if (cycle >= line_pairs_from && cycle <= line_pairs_to) begin
+        line_pair_returns++;
+        if (tx_credit_headers > RETURN_UNIT * threshold_high() / 2 + 1) begin
+          fail($sformatf("cycle %0d: return of %0d headers where each TLP frees two lines, threshold %0d",
+                         cycle, tx_credit_headers, threshold_high()));
+        end
+      end
       if (isolated_returns && cycle - first_transfer_since_return != TIMER_BOUND) begin
         fail($sformatf("cycle %0d: return %0d cycles after the first transfer since the last one, expected %0d",
                        cycle, cycle - first_transfer_since_return, TIMER_BOUND));
@@ -2193,6 +2216,7 @@
     end
     if (in_epoch) close_epoch(1'b1);
     if (total_returns == 0) fail("no credit return seen");
+    if (line_pairs_from >= 0 && line_pair_returns == 0) fail("no credit return in the run of line pairs");
     if (pass_count == 0) fail("no ring frame passed through");
     if (ring_plans.size() > 0) check_pulses();
 
@@ -2218,8 +2242,8 @@
     if (base_revision) begin
       $display("RETURNS %0d in all, base revision", total_returns);
     end else begin
-      $display("RETURNS %0d in all, threshold %0d at the end, %0d cycles outside the return bounds, %0d line returns timed",
-               total_returns, threshold_now, bound_failures, line_returns_checked);
+      $display("RETURNS %0d in all, threshold %0d at the end, %0d cycles outside the return bounds, %0d line returns timed, %0d in the run of line pairs",
+               total_returns, threshold_now, bound_failures, line_returns_checked, line_pair_returns);
     end
     if (header_credits >= 0) begin
       $display("ACCOUNT %0d headers and %0d data credits with a loop of %0d cycles: at most %0d and %0d outstanding, %0d cycles over",
