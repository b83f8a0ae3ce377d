Deliberate test bug: rd_select picks the SRAM output by bit 1 of the slot in
place of its parity bit.
--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -390,7 +390,7 @@
   assign from_slot = staged_view[candidate_slot];
   assign from_sram = reading[candidate_slot];
   assign issue     = candidate & room & (from_slot | from_sram);
-  assign rd_select = from_slot ? {1'b0, candidate_slot} : {1'b1, (SLOT_W-1)'(0), candidate_slot[0]};
+  assign rd_select = from_slot ? {1'b0, candidate_slot} : {1'b1, (SLOT_W-1)'(0), candidate_slot[1]};
 
   // ==========================================================================
   // Fetches for the next cycle
