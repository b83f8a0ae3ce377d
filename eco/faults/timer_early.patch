Deliberate test bug: timer_early
--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -60,7 +60,7 @@
   assign threshold         = {credit_threshold, 2'b00};
   assign waiting           = (lines_waiting != 6'd0) | (headers_waiting != 6'd0);
   assign threshold_reached = (lines_waiting >= threshold) | (headers_waiting >= threshold);
-  assign fire              = waiting & (threshold_reached | (&idle_timer));
+  assign fire              = waiting & (threshold_reached | (idle_timer >= 6'd62));
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
