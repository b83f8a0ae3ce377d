--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -508,7 +508,8 @@
       fetch_odd_for[outcome]      = wanted[1] | wanted[3];
       pick_even_for[outcome]      = wanted[2] & (~wanted[0] | (rank[2] < rank[0]));
       pick_odd_for[outcome]       = wanted[3] & (~wanted[1] | (rank[3] < rank[1]));
-      even_base_next_for[outcome] = ((pick_even_for[outcome] ? 2'd2 : 2'd0) < fetch_slot)
+      even_base_next_for[outcome] = ((pick_even_for[outcome] ? 2'd2 : 2'd0)
+                                     < (outcome == 2 ? {fetch_slot[1], 1'b0} : fetch_slot))
                                   || freed[pick_even_for[outcome] ? 2 : 0];
       odd_base_next_for[outcome]  = ((pick_odd_for[outcome] ? 2'd3 : 2'd1) < fetch_slot)
                                   || freed[pick_odd_for[outcome] ? 3 : 1];
