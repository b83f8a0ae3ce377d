--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -66,7 +66,7 @@
   assign headers_pending   = (headers_waiting != 6'd0);
   assign lines_reached     = (lines_waiting >= threshold);
   assign threshold_reached = lines_reached | (headers_waiting >= threshold);
-  assign fire              = headers_pending & (threshold_reached | (&idle_timer));
+  assign fire              = (headers_pending | (lines_waiting != 6'd0)) & (threshold_reached | (&idle_timer));
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
