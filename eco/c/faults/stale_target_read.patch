--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -328,10 +328,8 @@
   logic even_beyond;
   logic odd_beyond;
 
-  assign even_beyond      = (slot_offset[even_slot] > target_offset)
-                          | (~wrote & (slot_offset[even_slot] == target_offset));
-  assign odd_beyond       = (slot_offset[odd_slot] > target_offset)
-                          | (~wrote & (slot_offset[odd_slot] == target_offset));
+  assign even_beyond      = slot_offset[even_slot] > target_offset;
+  assign odd_beyond       = slot_offset[odd_slot] > target_offset;
   assign stage_even_store = (readback_even ? target_in_window : fetch_even_q)
                           & ~(rewound & target_in_window & even_beyond)
                           & ~freed[even_slot];
