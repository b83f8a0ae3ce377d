Deliberate test bug: field_not_written
--- a/rtl/rxdll_core_registers.sv
+++ b/rtl/rxdll_core_registers.sv
@@ -97,7 +97,7 @@
       credit_threshold <= 4'h1;
     end else if (register_write && access_address == CONTROL_ADDRESS) begin
       ack_latency      <= access_write_data[7:0];
-      credit_threshold <= access_write_data[11:8];
+      credit_threshold <= credit_threshold;
     end
   end
 
