--- a/rtl/rxdll_verdict.sv
+++ b/rtl/rxdll_verdict.sv
@@ -327,7 +327,7 @@
       count_aborted           <= check_valid ? aborted : 3'd0;
       count_checker_overflows <= check_valid ? checker_overflows : 3'd0;
       count_hold_drops        <= hold_drops;
-      set_overflow            <= hold & check_in_tlp;
+      set_overflow            <= hold;
     end
   end
 
