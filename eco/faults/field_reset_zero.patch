Deliberate test bug: field_reset_zero
--- a/rtl/rxdll_core_registers.sv
+++ b/rtl/rxdll_core_registers.sv
@@ -94,7 +94,7 @@
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       ack_latency      <= 8'h10;
-      credit_threshold <= 4'h1;
+      credit_threshold <= 4'h0;
     end else if (register_write && access_address == CONTROL_ADDRESS) begin
       ack_latency      <= access_write_data[7:0];
       credit_threshold <= access_write_data[11:8];
