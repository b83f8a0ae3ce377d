--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -229,7 +229,7 @@
 
   assign open_at_after = open_valid & (open_first_line == head_after);
   assign open_at_two   = open_valid & (open_first_line == head_after_two);
-  assign empty_one     = after_written & ~pending_head & ~open_at_after & ~|covers_one
+  assign empty_one     = after_written & ~pending_head & ~(open_at_after & ~open_line_empty) & ~|covers_one
                        & ~(window_valid[WINDOW-1] & last_at_head[WINDOW-1]);
   assign empty_two     = after_written & ~wp_at[2] & ~pending_head & ~open_at_after & ~open_at_two & ~|covers_two
                        & ~(window_valid[WINDOW-1] & (last_at_head[WINDOW-1] | last_at_after[WINDOW-1]));
