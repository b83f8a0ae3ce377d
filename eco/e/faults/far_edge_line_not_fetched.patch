Deliberate test bug: a line written at the window's far edge, rel + 8, in the
cycle of a retire is marked staged as if captured, so it is never fetched.
--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -336,7 +336,8 @@
       stale[k]        = rewound & target_in_window
                       & ((slot_offset[k] > target_offset) | ((slot_offset[k] == target_offset) & ~captured_q));
       freed[k]        = (slot_offset[k] < SLOT_W'(skipped_q)) | (retire & (slot_offset[k] == SLOT_W'(skipped_q)));
-      captured_now[k] = wr_capture & (write_line[SLOT_W-1:0] == SLOT_W'(k));
+      captured_now[k] = (wr_capture | ((wr_en_even | wr_en_odd) & retire & (write_line - head == LINE_W'(STAGE_SLOTS))))
+                      & (write_line[SLOT_W-1:0] == SLOT_W'(k));
     end
   end
 
