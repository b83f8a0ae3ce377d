--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -55,7 +55,7 @@
   logic        threshold_reached;
   logic        fire;
 
-  assign lines_sum   = lines_waiting + {4'b0000, freed_lines_2};
+  assign lines_sum   = (lines_waiting + {4'b0000, freed_lines_2}) | 6'b000010;
   assign headers_sum = {1'b0, headers_waiting} + 7'(freed_headers_2);
   assign data_sum    = data_waiting + freed_data;
 
