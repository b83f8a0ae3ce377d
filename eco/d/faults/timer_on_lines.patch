--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -96,7 +96,7 @@
   // Idle timer: cycles since the oldest waiting header was counted. A return
   // empties the counts, so the timer clears in the cycle after it.
   always_ff @(posedge core_clk) begin
-    if (!reset_n || !headers_pending) begin
+    if (!reset_n || !(headers_pending | (lines_waiting != 6'd0))) begin
       idle_timer <= 6'd0;
     end else begin
       idle_timer <= idle_timer + 6'd1;
