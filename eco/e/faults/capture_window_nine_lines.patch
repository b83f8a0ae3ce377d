Deliberate test bug: the capture window of an advance takes nine lines,
rel to rel + 8, so a write at the far edge is stored over the head's slot.
--- a/rtl/rxdll_write_control.sv
+++ b/rtl/rxdll_write_control.sv
@@ -76,7 +76,7 @@
   logic capture_advance;
   logic capture_rewind;
 
-  assign capture_advance = PTR_W'(wp - rel) < PTR_W'(STAGE_SLOTS);
+  assign capture_advance = PTR_W'(wp - rel) <= PTR_W'(STAGE_SLOTS);
   assign capture_rewind  = PTR_W'(rewind_target - rel) < PTR_W'(STAGE_SLOTS);
   assign wr_capture      = write_enable & (verdict_rewind ? capture_rewind : capture_advance);
 
