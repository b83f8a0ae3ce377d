diff -ruN a/rtl/rxdll_credit.sv b/rtl/rxdll_credit.sv
--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -37,10 +37,11 @@
     end
   end
 
-  // Return at the threshold or when the idle timer expires. A count waits
-  // below 60 and takes up to 3 more before the return, so it holds up to 62
-  // and the headers returned reach 65. The line sum is kept only below the
-  // threshold.
+  // Return at the threshold or when the idle timer expires, and only while a
+  // header waits, so that no return is empty. A count waits below 60 and
+  // takes up to 3 more before the return, so it holds up to 62 and the
+  // headers returned reach 65. Lines that reach the threshold with no header
+  // waiting stop counting until the next return.
   logic [5:0]  lines_waiting;
   logic [5:0]  headers_waiting;
   logic [10:0] data_waiting;
@@ -49,7 +50,8 @@
   logic [6:0]  headers_sum;
   logic [10:0] data_sum;
   logic [5:0]  threshold;
-  logic        waiting;
+  logic        headers_pending;
+  logic        lines_reached;
   logic        threshold_reached;
   logic        fire;
 
@@ -61,9 +63,10 @@
   // behind the data credit adder in the same cycle. Data credits are freed
   // with their headers, so a header count of zero means no data waits.
   assign threshold         = {credit_threshold, 2'b00};
-  assign waiting           = (lines_waiting != 6'd0) | (headers_waiting != 6'd0);
-  assign threshold_reached = (lines_waiting >= threshold) | (headers_waiting >= threshold);
-  assign fire              = waiting & (threshold_reached | (&idle_timer));
+  assign headers_pending   = (headers_waiting != 6'd0);
+  assign lines_reached     = (lines_waiting >= threshold);
+  assign threshold_reached = lines_reached | (headers_waiting >= threshold);
+  assign fire              = headers_pending & (threshold_reached | (&idle_timer));
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
@@ -81,7 +84,7 @@
       tx_credit_headers <= headers_sum;
       tx_credit_data    <= data_sum;
     end else begin
-      lines_waiting     <= lines_sum;
+      lines_waiting     <= lines_reached ? lines_waiting : lines_sum;
       headers_waiting   <= headers_sum[5:0];
       data_waiting      <= data_sum;
       tx_credit_valid   <= 1'b0;
@@ -90,10 +93,10 @@
     end
   end
 
-  // Idle timer: cycles since the oldest waiting credit was counted. A return
+  // Idle timer: cycles since the oldest waiting header was counted. A return
   // empties the counts, so the timer clears in the cycle after it.
   always_ff @(posedge core_clk) begin
-    if (!reset_n || !waiting) begin
+    if (!reset_n || !headers_pending) begin
       idle_timer <= 6'd0;
     end else begin
       idle_timer <= idle_timer + 6'd1;
