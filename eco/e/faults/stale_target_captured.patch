Deliberate test bug: a rewind marks its target stale even when write capture
stored the target's rewrite, so the target is fetched again.
--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -334,7 +334,7 @@
     for (int k = 0; k < STAGE_SLOTS; k++) begin
       slot_offset[k]  = SLOT_W'(k) - fetch_slot;
       stale[k]        = rewound & target_in_window
-                      & ((slot_offset[k] > target_offset) | ((slot_offset[k] == target_offset) & ~captured_q));
+                      & ((slot_offset[k] > target_offset) | (slot_offset[k] == target_offset));
       freed[k]        = (slot_offset[k] < SLOT_W'(skipped_q)) | (retire & (slot_offset[k] == SLOT_W'(skipped_q)));
       captured_now[k] = wr_capture & (write_line[SLOT_W-1:0] == SLOT_W'(k));
     end
