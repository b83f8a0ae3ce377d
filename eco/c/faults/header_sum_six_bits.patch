--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -78,7 +78,7 @@
       headers_waiting   <= 6'd0;
       data_waiting      <= 11'd0;
       tx_credit_valid   <= 1'b1;
-      tx_credit_headers <= headers_sum;
+      tx_credit_headers <= {1'b0, headers_sum[5:0]};
       tx_credit_data    <= data_sum;
     end else begin
       lines_waiting     <= lines_sum;
