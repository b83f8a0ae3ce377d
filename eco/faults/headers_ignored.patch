Deliberate test bug: headers_ignored
--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -59,7 +59,7 @@
   // with their headers, so a header count of zero means no data waits.
   assign threshold         = {credit_threshold, 2'b00};
   assign waiting           = (lines_waiting != 6'd0) | (headers_waiting != 6'd0);
-  assign threshold_reached = (lines_waiting >= threshold) | (headers_waiting >= threshold);
+  assign threshold_reached = (lines_waiting >= threshold);
   assign fire              = waiting & (threshold_reached | (&idle_timer));
 
   always_ff @(posedge core_clk) begin
