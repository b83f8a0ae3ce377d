diff -ruN a/rtl/rxdll.sv b/rtl/rxdll.sv
--- a/rtl/rxdll.sv
+++ b/rtl/rxdll.sv
@@ -125,11 +125,7 @@
   logic [2:0]                   rd_select;
 
   logic [7:0]                   ack_latency;
-
-  // The credit threshold field is reserved in this revision and reads as 0.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0]                   credit_threshold;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic [BANK_SCAN_CHAINS-1:0]  bank_scan_in  [BANKS];
   logic [BANK_SCAN_CHAINS-1:0]  bank_scan_out [BANKS];
@@ -464,6 +460,7 @@
     .wr_addr             (wr_addr),
     .rd_column           (rd_column),
     .rd_ready            (rd_ready),
+    .credit_threshold    (credit_threshold),
     .scan_en             (scan_en),
     .rd_follow           (rd_follow),
     .rd_fetch_even       (rd_fetch_even),
diff -ruN a/rtl/rxdll_core_registers.sv b/rtl/rxdll_core_registers.sv
--- a/rtl/rxdll_core_registers.sv
+++ b/rtl/rxdll_core_registers.sv
@@ -10,7 +10,7 @@
   input  logic        access_request,
   input  logic        access_write,
   input  logic [7:0]  access_address,
-  input  logic [7:0]  access_write_data,
+  input  logic [11:0] access_write_data,
   output logic        access_acknowledge,
   output logic        access_refused,
   output logic [15:0] access_read_data,
@@ -113,15 +113,14 @@
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      ack_latency <= 8'h10;
+      ack_latency      <= 8'h10;
+      credit_threshold <= 4'h1;
     end else if (register_write && access_address == CONTROL_ADDRESS) begin
-      ack_latency <= access_write_data;
+      ack_latency      <= access_write_data[7:0];
+      credit_threshold <= access_write_data[11:8];
     end
   end
 
-  // Credit threshold field is reserved in the base revision
-  assign credit_threshold = 4'h0;
-
   // ----------------------------------------------------------------------------
   // STATUS
   // ----------------------------------------------------------------------------
@@ -171,7 +170,7 @@
   always_comb begin
     read_data = 16'h0000;
     case (access_address)
-      CONTROL_ADDRESS:      read_data = {8'h00, ack_latency};
+      CONTROL_ADDRESS:      read_data = {4'h0, credit_threshold, ack_latency};
       STATUS_ADDRESS:       read_data = {12'h000, buffer_empty, nak_scheduled, header_overflow, overflow};
       NEXT_RCV_SEQ_ADDRESS: read_data = {4'h0, next_rcv_seq};
       default: begin
diff -ruN a/rtl/rxdll_credit.sv b/rtl/rxdll_credit.sv
--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -7,6 +7,7 @@
 (
   input  logic             core_clk,
   input  logic             reset_n,
+  input  logic [3:0]       credit_threshold,
   input  logic             freed_line,
   input  logic [SEG_W-1:0] freed_headers,
   input  logic [10:0]      freed_data,
@@ -36,38 +37,49 @@
     end
   end
 
-  // Return at four lines or four headers
-  logic [1:0]  lines_waiting;
-  logic [1:0]  headers_waiting;
+  // Return at the threshold or when the idle timer expires
+  logic [5:0]  lines_waiting;
+  logic [5:0]  headers_waiting;
   logic [10:0] data_waiting;
-  logic [2:0]  lines_sum;
-  logic [2:0]  headers_sum;
+  logic [5:0]  idle_timer;
+  logic [5:0]  lines_sum;
+  logic [5:0]  headers_sum;
   logic [10:0] data_sum;
+  logic [5:0]  threshold;
+  logic        waiting;
+  logic        threshold_reached;
   logic        fire;
 
-  assign lines_sum   = {1'b0, lines_waiting} + {2'b00, freed_line_2};
-  assign headers_sum = {1'b0, headers_waiting} + 3'(freed_headers_2);
+  assign lines_sum   = lines_waiting + {5'b00000, freed_line_2};
+  assign headers_sum = headers_waiting + 6'(freed_headers_2);
   assign data_sum    = data_waiting + freed_data;
-  assign fire        = lines_sum[2] | headers_sum[2];
+
+  // The decision uses registered counts only, so that nothing is added
+  // behind the data credit adder in the same cycle. Data credits are freed
+  // with their headers, so a header count of zero means no data waits.
+  assign threshold         = {credit_threshold, 2'b00};
+  assign waiting           = (lines_waiting != 6'd0) | (headers_waiting != 6'd0);
+  assign threshold_reached = (lines_waiting >= threshold) | (headers_waiting >= threshold);
+  assign fire              = waiting & (threshold_reached | (&idle_timer));
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
-      lines_waiting     <= 2'd0;
-      headers_waiting   <= 2'd0;
+      lines_waiting     <= 6'd0;
+      headers_waiting   <= 6'd0;
       data_waiting      <= 11'd0;
       tx_credit_valid   <= 1'b0;
       tx_credit_headers <= 7'd0;
       tx_credit_data    <= 11'd0;
     end else if (fire) begin
-      lines_waiting     <= 2'd0;
-      headers_waiting   <= 2'd0;
+      lines_waiting     <= 6'd0;
+      headers_waiting   <= 6'd0;
       data_waiting      <= 11'd0;
       tx_credit_valid   <= 1'b1;
       tx_credit_headers <= 7'(headers_sum);
       tx_credit_data    <= data_sum;
     end else begin
-      lines_waiting     <= lines_sum[1:0];
-      headers_waiting   <= headers_sum[1:0];
+      lines_waiting     <= lines_sum;
+      headers_waiting   <= headers_sum;
       data_waiting      <= data_sum;
       tx_credit_valid   <= 1'b0;
       tx_credit_headers <= 7'd0;
@@ -75,4 +87,14 @@
     end
   end
 
+  // Idle timer: cycles since the oldest waiting credit was counted. A return
+  // empties the counts, so the timer clears in the cycle after it.
+  always_ff @(posedge core_clk) begin
+    if (!reset_n || !waiting) begin
+      idle_timer <= 6'd0;
+    end else begin
+      idle_timer <= idle_timer + 6'd1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rxdll_reader.sv b/rtl/rxdll_reader.sv
--- a/rtl/rxdll_reader.sv
+++ b/rtl/rxdll_reader.sv
@@ -26,6 +26,7 @@
   input  logic [SRAM_ADDR_W-1:0]        wr_addr,
   input  logic [BANKS*64-1:0]           rd_column,
   input  logic                          rd_ready,
+  input  logic [3:0]                    credit_threshold,
   output logic                          rd_follow,
   output logic                          rd_fetch_even,
   output logic [SRAM_ADDR_W-1:0]        rd_fetch_even_addr,
@@ -151,6 +152,7 @@
   rxdll_credit u_credit (
     .core_clk          (core_clk),
     .reset_n           (reset_n),
+    .credit_threshold  (credit_threshold),
     .freed_line        (retire),
     .freed_headers     (pop),
     .freed_data        (freed_data),
diff -ruN a/rtl/rxdll_registers.sv b/rtl/rxdll_registers.sv
--- a/rtl/rxdll_registers.sv
+++ b/rtl/rxdll_registers.sv
@@ -35,7 +35,7 @@
   logic        access_request;
   logic        access_write;
   logic [7:0]  access_address;
-  logic [7:0]  access_write_data;
+  logic [11:0] access_write_data;
   logic        access_acknowledge;
   logic        access_refused;
   logic [15:0] access_read_data;
diff -ruN a/rtl/rxdll_ring_node.sv b/rtl/rxdll_ring_node.sv
--- a/rtl/rxdll_ring_node.sv
+++ b/rtl/rxdll_ring_node.sv
@@ -14,7 +14,7 @@
   output logic        access_request,
   output logic        access_write,
   output logic [7:0]  access_address,
-  output logic [7:0]  access_write_data,
+  output logic [11:0] access_write_data,
   input  logic        access_acknowledge,
   input  logic        access_refused,
   input  logic [15:0] access_read_data
@@ -130,7 +130,7 @@
     end
   end
 
-  assign access_write_data = access_data[7:0];
+  assign access_write_data = access_data[11:0];
 
   // Request stays raised until the acknowledge is seen, whatever the core
   // reset does, because the core half answers every raised request.
