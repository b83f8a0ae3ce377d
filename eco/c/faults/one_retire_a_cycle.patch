--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -235,7 +235,7 @@
                        & ~(window_valid[WINDOW-1] & (last_at_head[WINDOW-1] | last_at_after[WINDOW-1]));
 
   assign retire       = head_written & ~pending_head & (confirm | ~committed_head);
-  assign skip_one     = empty_one;
+  assign skip_one     = 1'b0;
   assign skip_two     = empty_one & empty_two;
   assign advance      = 2'd1 + 2'(skip_one) + 2'(skip_two);
   assign retire_count = retire ? advance : 2'd0;
