Deliberate test bug: the bank stores a captured line one slot pair above its
own, at {wr_addr[1:0] + 1, parity}.
--- a/rtl/rxdll_bank_store.sv
+++ b/rtl/rxdll_bank_store.sv
@@ -161,7 +161,7 @@
       slot_from_even[s] = store_even & even_fresh & (store_even_slot == slot_index);
       slot_from_odd[s]  = store_odd  & odd_fresh  & (store_odd_slot  == slot_index);
       slot_captured[s]  = wr_capture & (slot_index[0] ? wr_en_odd : wr_en_even)
-                        & (wr_addr[SLOT_W-2:0] == slot_index[SLOT_W-1:1]);
+                        & ((wr_addr[SLOT_W-2:0] + 1'b1) == slot_index[SLOT_W-1:1]);
     end
   end
 
