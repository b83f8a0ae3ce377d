--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -425,7 +425,7 @@
   end
 
   assign write_next        = {wr_en_odd, wr_en_even};
-  assign open_in_base      = open_first_line[LINE_W-1:2] == window_base;
+  assign open_in_base      = 1'b1;
   assign open_in_base_next = open_first_line[LINE_W-1:2] == window_base_next;
 
   always_comb begin
