--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -84,7 +84,7 @@
       tx_credit_headers <= headers_sum;
       tx_credit_data    <= data_sum;
     end else begin
-      lines_waiting     <= lines_reached ? lines_waiting : lines_sum;
+      lines_waiting     <= (lines_waiting > threshold) ? lines_waiting : lines_sum;
       headers_waiting   <= headers_sum[5:0];
       data_waiting      <= data_sum;
       tx_credit_valid   <= 1'b0;
