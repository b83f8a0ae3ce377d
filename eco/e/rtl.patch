diff --git a/rtl/rxdll.sv b/rtl/rxdll.sv
--- a/rtl/rxdll.sv
+++ b/rtl/rxdll.sv
@@ -115,16 +115,16 @@ module rxdll
   logic                         set_header_overflow;
   logic                         buffer_empty;
 
-  logic                         rd_follow;
+  logic                         wr_capture;
   logic                         rd_fetch_even;
   logic [SRAM_ADDR_W-1:0]       rd_fetch_even_addr;
   logic                         rd_fetch_odd;
   logic [SRAM_ADDR_W-1:0]       rd_fetch_odd_addr;
   logic                         stage_even_store;
-  logic [1:0]                   stage_even_slot;
+  logic [SLOT_W-1:0]            stage_even_slot;
   logic                         stage_odd_store;
-  logic [1:0]                   stage_odd_slot;
-  logic [2:0]                   rd_select;
+  logic [SLOT_W-1:0]            stage_odd_slot;
+  logic [SLOT_W:0]              rd_select;
 
   logic [7:0]                   ack_latency;
   logic [3:0]                   credit_threshold;
@@ -147,7 +147,7 @@ module rxdll
   end
 
   // South row, west to east
-  rxdll_bank u_bank0 (
+  rxdll_bank_e u_bank0 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[0]),
     .pcs_valid          (pcs_valid),
@@ -160,7 +160,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -176,7 +176,7 @@ module rxdll
     .scan_out           (bank_scan_out[0])
   );
 
-  rxdll_bank u_bank1 (
+  rxdll_bank_e u_bank1 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[1]),
     .pcs_valid          (pcs_valid),
@@ -189,7 +189,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -205,7 +205,7 @@ module rxdll
     .scan_out           (bank_scan_out[1])
   );
 
-  rxdll_bank u_bank2 (
+  rxdll_bank_e u_bank2 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[2]),
     .pcs_valid          (pcs_valid),
@@ -218,7 +218,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -234,7 +234,7 @@ module rxdll
     .scan_out           (bank_scan_out[2])
   );
 
-  rxdll_bank u_bank3 (
+  rxdll_bank_e u_bank3 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[3]),
     .pcs_valid          (pcs_valid),
@@ -247,7 +247,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -264,7 +264,7 @@ module rxdll
   );
 
   // North row, west to east
-  rxdll_bank u_bank4 (
+  rxdll_bank_e u_bank4 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[4]),
     .pcs_valid          (pcs_valid),
@@ -277,7 +277,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -293,7 +293,7 @@ module rxdll
     .scan_out           (bank_scan_out[4])
   );
 
-  rxdll_bank u_bank5 (
+  rxdll_bank_e u_bank5 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[5]),
     .pcs_valid          (pcs_valid),
@@ -306,7 +306,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -322,7 +322,7 @@ module rxdll
     .scan_out           (bank_scan_out[5])
   );
 
-  rxdll_bank u_bank6 (
+  rxdll_bank_e u_bank6 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[6]),
     .pcs_valid          (pcs_valid),
@@ -335,7 +335,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -351,7 +351,7 @@ module rxdll
     .scan_out           (bank_scan_out[6])
   );
 
-  rxdll_bank u_bank7 (
+  rxdll_bank_e u_bank7 (
     .core_clk           (core_clk),
     .core_rst_n         (bank_reset_n[7]),
     .pcs_valid          (pcs_valid),
@@ -364,7 +364,7 @@ module rxdll
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
@@ -414,6 +414,7 @@ module rxdll
     .wr_en_even              (wr_en_even),
     .wr_en_odd               (wr_en_odd),
     .wr_addr                 (wr_addr),
+    .wr_capture              (wr_capture),
     .write_line              (write_line),
     .cq_push                 (cq_push),
     .cq_push_first           (cq_push_first),
@@ -463,11 +464,11 @@ module rxdll
     .wr_en_even          (wr_en_even),
     .wr_en_odd           (wr_en_odd),
     .write_line          (write_line),
+    .wr_capture          (wr_capture),
     .rd_column           (rd_column),
     .rd_ready            (rd_ready),
     .credit_threshold    (credit_threshold),
     .scan_en             (scan_en),
-    .rd_follow           (rd_follow),
     .rd_fetch_even       (rd_fetch_even),
     .rd_fetch_even_addr  (rd_fetch_even_addr),
     .rd_fetch_odd        (rd_fetch_odd),
diff --git a/rtl/rxdll_bank.sv b/rtl/rxdll_bank_e.sv
similarity index 90%
rename from rtl/rxdll_bank.sv
rename to rtl/rxdll_bank_e.sv
--- a/rtl/rxdll_bank.sv
+++ b/rtl/rxdll_bank_e.sv
@@ -1,8 +1,9 @@
 // ============================================================================
-// rxdll_bank.sv : one hardened bank partition of the staging buffer
+// rxdll_bank_e.sv : one hardened bank partition of the staging buffer, the
+// revision E stepping (rxdll_bank_e)
 // ============================================================================
 
-module rxdll_bank
+module rxdll_bank_e
   import rxdll_pkg::*;
 (
   input  logic                        core_clk,
@@ -19,17 +20,17 @@ module rxdll_bank
   input  logic                        wr_en_even,
   input  logic                        wr_en_odd,
   input  logic [SRAM_ADDR_W-1:0]      wr_addr,
+  input  logic                        wr_capture,
 
-  input  logic                        rd_follow,
   input  logic                        rd_fetch_even,
   input  logic [SRAM_ADDR_W-1:0]      rd_fetch_even_addr,
   input  logic                        rd_fetch_odd,
   input  logic [SRAM_ADDR_W-1:0]      rd_fetch_odd_addr,
   input  logic                        stage_even_store,
-  input  logic [1:0]                  stage_even_slot,
+  input  logic [SLOT_W-1:0]           stage_even_slot,
   input  logic                        stage_odd_store,
-  input  logic [1:0]                  stage_odd_slot,
-  input  logic [2:0]                  rd_select,
+  input  logic [SLOT_W-1:0]           stage_odd_slot,
+  input  logic [SLOT_W:0]             rd_select,
   output logic [63:0]                 rd_column,
 
   input  logic                        scan_en,
@@ -95,7 +96,7 @@ module rxdll_bank
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .wr_addr            (wr_addr),
-    .rd_follow          (rd_follow),
+    .wr_capture         (wr_capture),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
diff --git a/rtl/rxdll_bank_store.sv b/rtl/rxdll_bank_store.sv
--- a/rtl/rxdll_bank_store.sv
+++ b/rtl/rxdll_bank_store.sv
@@ -1,5 +1,6 @@
 // ============================================================================
-// rxdll_bank_store.sv : column pipeline, SRAM pair and staging queue
+// rxdll_bank_store.sv : column pipeline, SRAM pair and staging window with
+// write capture (revision E)
 // ============================================================================
 
 module rxdll_bank_store
@@ -13,17 +14,17 @@ module rxdll_bank_store
   input  logic                   wr_en_even,
   input  logic                   wr_en_odd,
   input  logic [SRAM_ADDR_W-1:0] wr_addr,
+  input  logic                   wr_capture,
 
-  input  logic                   rd_follow,
   input  logic                   rd_fetch_even,
   input  logic [SRAM_ADDR_W-1:0] rd_fetch_even_addr,
   input  logic                   rd_fetch_odd,
   input  logic [SRAM_ADDR_W-1:0] rd_fetch_odd_addr,
   input  logic                   stage_even_store,
-  input  logic [1:0]             stage_even_slot,
+  input  logic [SLOT_W-1:0]      stage_even_slot,
   input  logic                   stage_odd_store,
-  input  logic [1:0]             stage_odd_slot,
-  input  logic [2:0]             rd_select,
+  input  logic [SLOT_W-1:0]      stage_odd_slot,
+  input  logic [SLOT_W:0]        rd_select,
   output logic [63:0]            rd_column
 );
 
@@ -45,26 +46,23 @@ module rxdll_bank_store
   // Registered read controls
   // --------------------------------------------------------------------------
 
-  logic                   follow;
   logic                   fetch_even;
   logic [SRAM_ADDR_W-1:0] fetch_even_addr;
   logic                   fetch_odd;
   logic [SRAM_ADDR_W-1:0] fetch_odd_addr;
   logic                   store_even;
-  logic [1:0]             store_even_slot;
+  logic [SLOT_W-1:0]      store_even_slot;
   logic                   store_odd;
-  logic [1:0]             store_odd_slot;
-  logic [2:0]             select;
+  logic [SLOT_W-1:0]      store_odd_slot;
+  logic [SLOT_W:0]        select;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
-      follow     <= 1'b0;
       fetch_even <= 1'b0;
       fetch_odd  <= 1'b0;
       store_even <= 1'b0;
       store_odd  <= 1'b0;
     end else begin
-      follow     <= rd_follow;
       fetch_even <= rd_fetch_even;
       fetch_odd  <= rd_fetch_odd;
       store_even <= stage_even_store;
@@ -81,40 +79,18 @@ module rxdll_bank_store
   end
 
   // --------------------------------------------------------------------------
-  // Last write, for readback
+  // Port arbitration: write, then fetch
   // --------------------------------------------------------------------------
 
-  logic                   wrote_even;
-  logic                   wrote_odd;
-  logic [SRAM_ADDR_W-1:0] wrote_addr;
+  // Every line that the staging window needs and that write capture does not
+  // store is fetched, so revision E has no readback of the line just written.
+  // The write enables arrive late from the top, so they are kept as the last
+  // gate before the SRAM pins.
+  logic read_even;
+  logic read_odd;
 
-  always_ff @(posedge core_clk) begin
-    wrote_even <= wr_en_even;
-    wrote_odd  <= wr_en_odd;
-    wrote_addr <= wr_addr;
-  end
-
-  // --------------------------------------------------------------------------
-  // Port arbitration: write, then readback, then fetch
-  // --------------------------------------------------------------------------
-
-  logic                   readback_even;
-  logic                   readback_odd;
-  logic                   read_even;
-  logic                   read_odd;
-  logic [SRAM_ADDR_W-1:0] read_even_addr;
-  logic [SRAM_ADDR_W-1:0] read_odd_addr;
-
-  assign readback_even = follow & wrote_even;
-  assign readback_odd  = follow & wrote_odd;
-
-  assign read_even_addr = readback_even ? wrote_addr : fetch_even_addr;
-  assign read_odd_addr  = readback_odd  ? wrote_addr : fetch_odd_addr;
-
-  // The write enables arrive late from the top, so they are kept as the
-  // last gate before the SRAM pins.
-  assign read_even = ~wr_en_even & (readback_even | fetch_even);
-  assign read_odd  = ~wr_en_odd  & (readback_odd  | fetch_odd);
+  assign read_even = ~wr_en_even & fetch_even;
+  assign read_odd  = ~wr_en_odd  & fetch_odd;
 
   logic                   even_ce;
   logic [SRAM_ADDR_W-1:0] even_addr;
@@ -122,9 +98,9 @@ module rxdll_bank_store
   logic [SRAM_ADDR_W-1:0] odd_addr;
 
   assign even_ce   = wr_en_even | read_even;
-  assign even_addr = wr_en_even ? wr_addr : read_even_addr;
+  assign even_addr = wr_en_even ? wr_addr : fetch_even_addr;
   assign odd_ce    = wr_en_odd | read_odd;
-  assign odd_addr  = wr_en_odd ? wr_addr : read_odd_addr;
+  assign odd_addr  = wr_en_odd ? wr_addr : fetch_odd_addr;
 
   // --------------------------------------------------------------------------
   // SRAM pair
@@ -161,26 +137,38 @@ module rxdll_bank_store
   end
 
   // --------------------------------------------------------------------------
-  // Staging queue
+  // Staging window
   // --------------------------------------------------------------------------
 
+  // Slot k holds the window's line whose low bits are k. A slot is loaded
+  // from the SRAM output that fetched its line, or, at a write edge, from the
+  // write data when the top marks the write with wr_capture. The line's low
+  // bits are its parity and the low bits of the SRAM address. A capture wins
+  // over a fetched line that lands in the same slot at the same edge: that
+  // line is the old copy of a rewind's target, or a line that left the
+  // window.
   logic [63:0]            slot [STAGE_SLOTS];
   logic [STAGE_SLOTS-1:0] slot_from_even;
   logic [STAGE_SLOTS-1:0] slot_from_odd;
+  logic [STAGE_SLOTS-1:0] slot_captured;
   logic [STAGE_SLOTS-1:0] slot_clk;
 
   // When both SRAMs name the same slot, the even line is stored.
   always_comb begin
     for (int s = 0; s < STAGE_SLOTS; s++) begin
-      slot_from_even[s] = store_even & even_fresh & (store_even_slot == 2'(s));
-      slot_from_odd[s]  = store_odd  & odd_fresh  & (store_odd_slot  == 2'(s));
+      logic [SLOT_W-1:0] slot_index;
+      slot_index        = SLOT_W'(s);
+      slot_from_even[s] = store_even & even_fresh & (store_even_slot == slot_index);
+      slot_from_odd[s]  = store_odd  & odd_fresh  & (store_odd_slot  == slot_index);
+      slot_captured[s]  = wr_capture & (slot_index[0] ? wr_en_odd : wr_en_even)
+                        & (wr_addr[SLOT_W-2:0] == slot_index[SLOT_W-1:1]);
     end
   end
 
   for (genvar s = 0; s < STAGE_SLOTS; s++) begin : g_slot
     rxdll_clock_gate slot_gate (
       .clk       (core_clk),
-      .enable    (slot_from_even[s] | slot_from_odd[s]),
+      .enable    (slot_captured[s] | slot_from_even[s] | slot_from_odd[s]),
       .scan_en   (scan_en),
       .gated_clk (slot_clk[s])
     );
@@ -188,7 +176,11 @@ module rxdll_bank_store
     logic [63:0] line;
 
     always_ff @(posedge slot_clk[s]) begin
-      line <= slot_from_even[s] ? even_rdata : odd_rdata;
+      if (slot_captured[s]) begin
+        line <= write_data;
+      end else begin
+        line <= slot_from_even[s] ? even_rdata : odd_rdata;
+      end
     end
 
     assign slot[s] = line;
@@ -198,16 +190,24 @@ module rxdll_bank_store
   // Read output select
   // --------------------------------------------------------------------------
 
+  // The select is registered a cycle ahead: its top bit picks an SRAM output
+  // by its low bit, else its low bits pick a slot. The slots are selected
+  // first, so the SRAM outputs pass through one AND-OR level.
+  logic [63:0] slot_column;
+  logic        pick_even;
+  logic        pick_odd;
+
   always_comb begin
-    case (select)
-      3'd0:    rd_column = slot[0];
-      3'd1:    rd_column = slot[1];
-      3'd2:    rd_column = slot[2];
-      3'd3:    rd_column = slot[3];
-      3'd4:    rd_column = even_rdata;
-      3'd5:    rd_column = odd_rdata;
-      default: rd_column = '0;
-    endcase
+    slot_column = '0;
+    for (int s = 0; s < STAGE_SLOTS; s++) begin
+      if (!select[SLOT_W] && select[SLOT_W-1:0] == SLOT_W'(s)) begin
+        slot_column = slot[s];
+      end
+    end
   end
 
+  assign pick_even = select[SLOT_W] & ~select[0];
+  assign pick_odd  = select[SLOT_W] & select[0];
+  assign rd_column = slot_column | ({64{pick_even}} & even_rdata) | ({64{pick_odd}} & odd_rdata);
+
 endmodule
diff --git a/rtl/rxdll_check.sv b/rtl/rxdll_check.sv
--- a/rtl/rxdll_check.sv
+++ b/rtl/rxdll_check.sv
@@ -20,6 +20,7 @@ module rxdll_check
   output logic                            wr_en_even,
   output logic                            wr_en_odd,
   output logic [SRAM_ADDR_W-1:0]          wr_addr,
+  output logic                            wr_capture,
   output logic [LINE_W-1:0]               write_line,
   output logic [CHECKERS-1:0]             cq_push,
   output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_first,
@@ -216,6 +217,8 @@ module rxdll_check
     .wr_en_even            (wr_en_even),
     .wr_en_odd             (wr_en_odd),
     .wr_addr               (wr_addr),
+    .rel                   (rel),
+    .wr_capture            (wr_capture),
     .write_line            (write_line),
     .cq_push               (cq_push),
     .cq_push_first         (cq_push_first),
diff --git a/rtl/rxdll_pkg.sv b/rtl/rxdll_pkg.sv
--- a/rtl/rxdll_pkg.sv
+++ b/rtl/rxdll_pkg.sv
@@ -14,7 +14,8 @@ package rxdll_pkg;
   localparam int SRAM_ADDR_W      = 8;
   localparam int COMMIT_DEPTH     = 128;
   localparam int DW_ADDR_W        = 13;
-  localparam int STAGE_SLOTS      = 4;
+  localparam int STAGE_SLOTS      = 8;
+  localparam int SLOT_W           = $clog2(STAGE_SLOTS);
   localparam int SEG_W            = $clog2(CHECKERS + 1);
 
   // Scan
diff --git a/rtl/rxdll_read_control.sv b/rtl/rxdll_read_control.sv
--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -1,5 +1,6 @@
 // ============================================================================
-// rxdll_read_control.sv : head line, presentation, fetch and staging control
+// rxdll_read_control.sv : head line, presentation, fetch and staging control,
+// with write capture into a staging window of STAGE_SLOTS lines (revision E)
 // ============================================================================
 
 module rxdll_read_control
@@ -17,6 +18,7 @@ module rxdll_read_control
   input  logic                              wr_en_even,
   input  logic                              wr_en_odd,
   input  logic [LINE_W-1:0]                 write_line,
+  input  logic                              wr_capture,
   input  logic [CHECKERS:0]                 window_valid,
   input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_first,
   input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_last,
@@ -28,16 +30,15 @@ module rxdll_read_control
   output logic [DWS-1:0]                    present_mask,
   output logic [DWS-1:0]                    present_start,
   output logic [DWS-1:0]                    present_end,
-  output logic                              rd_follow,
   output logic                              rd_fetch_even,
   output logic [SRAM_ADDR_W-1:0]            rd_fetch_even_addr,
   output logic                              rd_fetch_odd,
   output logic [SRAM_ADDR_W-1:0]            rd_fetch_odd_addr,
   output logic                              stage_even_store,
-  output logic [1:0]                        stage_even_slot,
+  output logic [SLOT_W-1:0]                 stage_even_slot,
   output logic                              stage_odd_store,
-  output logic [1:0]                        stage_odd_slot,
-  output logic [2:0]                        rd_select,
+  output logic [SLOT_W-1:0]                 stage_odd_slot,
+  output logic [SLOT_W:0]                   rd_select,
   output logic [PTR_W-1:0]                  rel
 );
 
@@ -52,13 +53,13 @@ module rxdll_read_control
   logic [LINE_W-1:0] head_before;
   logic [LINE_W-1:0] head_after;
   logic [LINE_W-1:0] head_after_two;
-  logic [1:0]        head_slot;
+  logic [SLOT_W-1:0] head_slot;
   logic              continuing;
 
   // The fetch window trails the head by the lines skipped at the last edge
   logic [PTR_W-1:0]  fetch_rel;
   logic [LINE_W-1:0] fetch_head;
-  logic [1:0]        fetch_slot;
+  logic [SLOT_W-1:0] fetch_slot;
   logic [1:0]        skipped_q;
 
   // Line on rd_column this cycle
@@ -67,26 +68,26 @@ module rxdll_read_control
   logic              from_odd_q;
 
   // Reads acting this cycle, and stores acting this cycle
-  logic              follow_q;
   logic              fetch_even_q;
   logic              fetch_odd_q;
-  logic [1:0]        fetch_even_slot_q;
-  logic [1:0]        fetch_odd_slot_q;
+  logic [SLOT_W-1:0] fetch_even_slot_q;
+  logic [SLOT_W-1:0] fetch_odd_slot_q;
   logic              even_store_q;
   logic              odd_store_q;
-  logic [1:0]        even_slot_q;
-  logic [1:0]        odd_slot_q;
+  logic [SLOT_W-1:0] even_slot_q;
+  logic [SLOT_W-1:0] odd_slot_q;
+  logic              captured_q;
   logic              wr_en_even_q;
   logic              wr_en_odd_q;
 
-  // Staging slot k holds the line of the window [fetch_rel, fetch_rel+3]
-  // with low bits k
-  logic [3:0]        staged;
+  // Staging slot k holds the line of the window
+  // [fetch_rel, fetch_rel + STAGE_SLOTS - 1] with low bits k
+  logic [STAGE_SLOTS-1:0] staged;
 
   assign head       = rel[LINE_W-1:0];
-  assign head_slot  = rel[1:0];
+  assign head_slot  = rel[SLOT_W-1:0];
   assign fetch_head = fetch_rel[LINE_W-1:0];
-  assign fetch_slot = fetch_rel[1:0];
+  assign fetch_slot = fetch_rel[SLOT_W-1:0];
 
   // ==========================================================================
   // Commit window against the head line
@@ -268,8 +269,8 @@ module rxdll_read_control
 
   // Any written head line is selected, since a verdict at the next edge may
   // make it presentable
-  logic       candidate;
-  logic [1:0] candidate_slot;
+  logic              candidate;
+  logic [SLOT_W-1:0] candidate_slot;
   logic       continuing_next;
   logic       next_written;
 
@@ -278,7 +279,7 @@ module rxdll_read_control
   always_comb begin
     if (retire) begin
       candidate       = after_written & next_written;
-      candidate_slot  = head_slot + advance;
+      candidate_slot  = head_slot + SLOT_W'(advance);
       continuing_next = survivor_spans;
     end else begin
       candidate       = head_written;
@@ -291,25 +292,24 @@ module rxdll_read_control
   // Reads acting this cycle and their stores
   // ==========================================================================
 
-  logic       readback_even;
-  logic       readback_odd;
-  logic [1:0] even_slot;
-  logic [1:0] odd_slot;
-  logic [LINE_W-1:0] write_distance;
-  logic [3:0] target_distance;
-  logic       target_near;
-  logic [1:0] retired_q;
-  logic [1:0] target_offset;
-  logic       target_in_window;
-  logic [1:0] slot_offset [4];
-  logic [1:0] leaving;
-  logic [3:0] stale;
-  logic [3:0] freed;
-
-  assign readback_even = follow_q & wrote & ~wrote_line[0];
-  assign readback_odd  = follow_q & wrote & wrote_line[0];
-  assign even_slot     = readback_even ? wrote_line[1:0] : fetch_even_slot_q;
-  assign odd_slot      = readback_odd ? wrote_line[1:0] : fetch_odd_slot_q;
+  logic [SLOT_W-1:0]      even_slot;
+  logic [SLOT_W-1:0]      odd_slot;
+  logic [LINE_W-1:0]      write_distance;
+  logic [3:0]             target_distance;
+  logic                   target_near;
+  logic [1:0]             retired_q;
+  logic [SLOT_W-1:0]      target_offset;
+  logic                   target_in_window;
+  logic [SLOT_W-1:0]      slot_offset [STAGE_SLOTS];
+  logic [1:0]             leaving;
+  logic [STAGE_SLOTS-1:0] stale;
+  logic [STAGE_SLOTS-1:0] freed;
+  logic [STAGE_SLOTS-1:0] captured_now;
+
+  // Every line that the window needs and that write capture does not store
+  // is fetched, so the stores come from the fetches alone
+  assign even_slot = fetch_even_slot_q;
+  assign odd_slot  = fetch_odd_slot_q;
 
   // Lines skipped at the last edge leave the fetch window at this one, with
   // the head when it retires. A skip decided now stays off the paths to the
@@ -318,27 +318,30 @@ module rxdll_read_control
   // decode of the lines leaving.
   assign leaving = skipped_q + 2'(retire);
 
-  // A rewind makes every staged or fetched line at or after its target
-  // stale. The target's distance from the fetch window is registered with
-  // the write, against the window before that cycle's edge, so only small
-  // compares remain here.
+  // A rewind makes every staged or fetched line after its target stale, and
+  // the target too unless write capture stored its rewrite. The target's
+  // distance from the fetch window is registered with the write, against the
+  // window before that cycle's edge, so only small compares remain here.
   assign write_distance   = write_line - fetch_head;
-  assign target_offset    = target_distance[1:0] - retired_q;
-  assign target_in_window = target_near & ~target_distance[3] & (target_distance[2:0] >= {1'b0, retired_q})
-                          & (target_distance[2:0] <= {1'b0, retired_q} + 3'd3);
+  assign target_offset    = SLOT_W'(target_distance - {2'b00, retired_q});
+  assign target_in_window = target_near & (target_distance >= {2'b00, retired_q})
+                          & (target_distance <= {2'b00, retired_q} + 4'(STAGE_SLOTS - 1));
 
+  // The line written at the next edge goes into its slot when the write is
+  // captured. It lies in the window of rel, so its slot holds no line that
+  // the window keeps after this edge.
   always_comb begin
-    for (int k = 0; k < 4; k++) begin
-      slot_offset[k] = 2'(k) - fetch_slot;
-      stale[k]       = rewound & target_in_window & (slot_offset[k] >= target_offset);
-      freed[k]       = (slot_offset[k] < skipped_q) | (retire & (slot_offset[k] == skipped_q));
+    for (int k = 0; k < STAGE_SLOTS; k++) begin
+      slot_offset[k]  = SLOT_W'(k) - fetch_slot;
+      stale[k]        = rewound & target_in_window
+                      & ((slot_offset[k] > target_offset) | ((slot_offset[k] == target_offset) & ~captured_q));
+      freed[k]        = (slot_offset[k] < SLOT_W'(skipped_q)) | (retire & (slot_offset[k] == SLOT_W'(skipped_q)));
+      captured_now[k] = wr_capture & (write_line[SLOT_W-1:0] == SLOT_W'(k));
     end
   end
 
-  // A readback may land outside the window, where its slot belongs to
-  // another line. The line read back after a rewind is the target itself
-  // and stays good. A rewind that wrote nothing leaves the target's old
-  // content, so a read of the target is dropped as well.
+  // A read after a rewind that wrote nothing would give the target's old
+  // content, so its store is dropped with those of the lines after it
   logic even_beyond;
   logic odd_beyond;
 
@@ -346,12 +349,8 @@ module rxdll_read_control
                           | (~wrote & (slot_offset[even_slot] == target_offset));
   assign odd_beyond       = (slot_offset[odd_slot] > target_offset)
                           | (~wrote & (slot_offset[odd_slot] == target_offset));
-  assign stage_even_store = (readback_even ? target_in_window : fetch_even_q)
-                          & ~(rewound & target_in_window & even_beyond)
-                          & ~freed[even_slot];
-  assign stage_odd_store  = (readback_odd ? target_in_window : fetch_odd_q)
-                          & ~(rewound & target_in_window & odd_beyond)
-                          & ~freed[odd_slot];
+  assign stage_even_store = fetch_even_q & ~(rewound & target_in_window & even_beyond) & ~freed[even_slot];
+  assign stage_odd_store  = fetch_odd_q & ~(rewound & target_in_window & odd_beyond) & ~freed[odd_slot];
   assign stage_even_slot  = even_slot;
   assign stage_odd_slot   = odd_slot;
 
@@ -359,15 +358,21 @@ module rxdll_read_control
   // Staging slots
   // ==========================================================================
 
-  logic [3:0] stored;
-  logic [3:0] staged_next;
-  logic [3:0] reading;
+  // staged_view is the window as the issue and the fetches see it. A capture
+  // at the next edge joins only the registered state: it comes late with the
+  // verdict, and the line it stores is not yet written for the fetch and the
+  // issue, except a rewind's target, which a spare fetch may then read again.
+  logic [STAGE_SLOTS-1:0] stored;
+  logic [STAGE_SLOTS-1:0] staged_view;
+  logic [STAGE_SLOTS-1:0] staged_next;
+  logic [STAGE_SLOTS-1:0] reading;
 
   always_comb begin
-    for (int k = 0; k < 4; k++) begin
-      stored[k]       = (even_read_ok & (even_slot_q == 2'(k))) | (odd_read_ok & (odd_slot_q == 2'(k)));
-      staged_next[k]  = (staged[k] | stored[k]) & ~stale[k] & ~freed[k];
-      reading[k]      = (stage_even_store & (even_slot == 2'(k))) | (stage_odd_store & (odd_slot == 2'(k)));
+    for (int k = 0; k < STAGE_SLOTS; k++) begin
+      stored[k]      = (even_read_ok & (even_slot_q == SLOT_W'(k))) | (odd_read_ok & (odd_slot_q == SLOT_W'(k)));
+      staged_view[k] = (staged[k] | stored[k]) & ~stale[k] & ~freed[k];
+      staged_next[k] = staged_view[k] | captured_now[k];
+      reading[k]     = (stage_even_store & (even_slot == SLOT_W'(k))) | (stage_odd_store & (odd_slot == SLOT_W'(k)));
     end
   end
 
@@ -382,28 +387,30 @@ module rxdll_read_control
 
   // Lines issued now and last cycle may both still arrive at the east end
   assign room      = ({1'b0, occupancy} + {2'b00, issue_q}) <= 3'd2;
-  assign from_slot = staged_next[candidate_slot];
+  assign from_slot = staged_view[candidate_slot];
   assign from_sram = reading[candidate_slot];
   assign issue     = candidate & room & (from_slot | from_sram);
-  assign rd_select = from_slot ? {1'b0, candidate_slot} : {2'b10, candidate_slot[0]};
+  assign rd_select = from_slot ? {1'b0, candidate_slot} : {1'b1, (SLOT_W-1)'(0), candidate_slot[0]};
 
   // ==========================================================================
-  // Fetches and readback for the next cycle
+  // Fetches for the next cycle
   // ==========================================================================
 
-  logic [LINE_W-3:0]  window_base;
-  logic [LINE_W-3:0]  window_base_next;
-  logic [3:0]         written;
-  logic [3:0]         fetchable;
-  logic [2:0]         rank [4];
-  logic [4:0]         fetch_wp_at;
-  logic [3:0]         open_empty_at;
-  logic               open_in_base;
-  logic               open_in_base_next;
-  logic               pick_even;
-  logic               pick_odd;
-
-  assign window_base      = fetch_head[LINE_W-1:2];
+  localparam int HALF = STAGE_SLOTS / 2;
+
+  logic [LINE_W-SLOT_W-1:0] window_base;
+  logic [LINE_W-SLOT_W-1:0] window_base_next;
+  logic [STAGE_SLOTS-1:0]   written;
+  logic [STAGE_SLOTS-1:0]   fetchable;
+  logic [SLOT_W:0]          rank [STAGE_SLOTS];
+  logic [STAGE_SLOTS:0]     fetch_wp_at;
+  logic [STAGE_SLOTS-1:0]   open_empty_at;
+  logic                     open_in_base;
+  logic                     open_in_base_next;
+  logic [SLOT_W-2:0]        pick_even;
+  logic [SLOT_W-2:0]        pick_odd;
+
+  assign window_base      = fetch_head[LINE_W-1:SLOT_W];
   assign window_base_next = window_base + 1'b1;
 
   // Lines written and not staged, in the fetch window after this edge. Of
@@ -419,112 +426,82 @@ module rxdll_read_control
   logic [1:0] write_next;
 
   always_comb begin
-    for (int j = 0; j < 5; j++) begin
+    for (int j = 0; j <= STAGE_SLOTS; j++) begin
       fetch_wp_at[j] = wp == fetch_rel + PTR_W'(j);
     end
   end
 
   assign write_next        = {wr_en_odd, wr_en_even};
-  assign open_in_base      = open_first_line[LINE_W-1:2] == window_base;
-  assign open_in_base_next = open_first_line[LINE_W-1:2] == window_base_next;
+  assign open_in_base      = open_first_line[LINE_W-1:SLOT_W] == window_base;
+  assign open_in_base_next = open_first_line[LINE_W-1:SLOT_W] == window_base_next;
 
   always_comb begin
-    for (int k = 0; k < 4; k++) begin
-      open_empty_at[k] = open_valid & open_line_empty & (open_first_line[1:0] == 2'(k))
-                       & ((2'(k) < fetch_slot) ? open_in_base_next : open_in_base);
-      written[k]       = freed[k] ? (slot_offset[k] == 2'd0) & ~|fetch_wp_at
-                                  : ~|(fetch_wp_at[3:0] & ~(4'hE << slot_offset[k]));
-      fetchable[k]     = written[k] & ~staged_next[k] & ~(reading[k] & ~write_next[k[0]]);
-      rank[k]          = freed[k] ? 3'd4 : {1'b0, slot_offset[k]};
-    end
-  end
-
-  // A readback takes the place of the fetch on its SRAM. It is asked for
-  // when the line written at the next edge lands in the window and no older
-  // line of that SRAM is wanted. Newer lines do not count, because after a
-  // rewind they are stale. Only a compare and a few gates follow the write
-  // line, since the path goes on across the spine to the bank registers.
-  logic              leaving_one;
-  logic              leaving_two;
-  logic              leaving_three;
-
-  // Position j counts from the fetch window before this edge. The window
-  // after it runs from the lines leaving to three lines beyond them.
-  assign leaving_one   = retire | (|skipped_q);
-  assign leaving_two   = skipped_q[1] | (retire & skipped_q[0]);
-  assign leaving_three = retire & skipped_q[1];
-
-  // The write line is matched by its block of eight lines and its place in
-  // the block, so no adder follows the window on the way to the compare
-  logic [LINE_W-4:0] fetch_block_after;
-  logic              write_in_block;
-  logic              write_in_block_after;
-  logic [6:0]        write_at;
-
-  assign fetch_block_after    = fetch_head[LINE_W-1:3] + 1'b1;
-  assign write_in_block       = write_line[LINE_W-1:3] == fetch_head[LINE_W-1:3];
-  assign write_in_block_after = write_line[LINE_W-1:3] == fetch_block_after;
-
-  always_comb begin
-    for (int j = 0; j < 7; j++) begin
-      logic [3:0] place;
-      place       = {1'b0, fetch_head[2:0]} + 4'(j);
-      write_at[j] = (write_line[2:0] == place[2:0]) & (place[3] ? write_in_block_after : write_in_block);
+    for (int k = 0; k < STAGE_SLOTS; k++) begin
+      logic at_or_before;
+      open_empty_at[k] = open_valid & open_line_empty & (open_first_line[SLOT_W-1:0] == SLOT_W'(k))
+                       & ((SLOT_W'(k) < fetch_slot) ? open_in_base_next : open_in_base);
+      at_or_before = 1'b0;
+      for (int j = 0; j < STAGE_SLOTS; j++) begin
+        if (SLOT_W'(j) <= slot_offset[k]) at_or_before = at_or_before | fetch_wp_at[j];
+      end
+      written[k]   = freed[k] ? (slot_offset[k] == '0) & ~|fetch_wp_at : ~at_or_before;
+      fetchable[k] = written[k] & ~staged_view[k] & ~(reading[k] & ~write_next[k % 2]);
+      rank[k]      = freed[k] ? (SLOT_W+1)'(STAGE_SLOTS) : {1'b0, slot_offset[k]};
     end
   end
 
   // Requests for each outcome of the emptiness decision
   //
   // The emptiness of the two lines after the head comes from the commit
-  // window compares late in the cycle. The requests, the address bases and
-  // the readback are therefore formed for each of its four outcomes, bit 0
-  // for the line after the head and bit 1 for the one after that, and the
-  // decision selects among them last.
-  logic [3:0] fetch_even_for;
-  logic [3:0] fetch_odd_for;
-  logic [3:0] pick_even_for;
-  logic [3:0] pick_odd_for;
-  logic [3:0] even_base_next_for;
-  logic [3:0] odd_base_next_for;
-  logic [3:0] follow_for;
+  // window compares late in the cycle. The requests and the address bases
+  // are therefore formed for each of its four outcomes, bit 0 for the line
+  // after the head and bit 1 for the one after that, and the decision
+  // selects among them last.
+  logic [3:0]        fetch_even_for;
+  logic [3:0]        fetch_odd_for;
+  logic [SLOT_W-2:0] pick_even_for [4];
+  logic [SLOT_W-2:0] pick_odd_for [4];
+  logic [3:0]        even_base_next_for;
+  logic [3:0]        odd_base_next_for;
 
   always_comb begin
     for (int outcome = 0; outcome < 4; outcome++) begin
-      logic [1:0] empty_now;
-      logic [3:0] wanted;
-      logic [4:0] wanted_at;
-      logic [6:0] follow_at;
+      logic [1:0]             empty_now;
+      logic [STAGE_SLOTS-1:0] wanted;
 
       empty_now = 2'(outcome);
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < STAGE_SLOTS; k++) begin
         logic masked;
-        masked    = ((2'(k) - head_slot == 2'd1) & empty_now[0]) | ((2'(k) - head_slot == 2'd2) & empty_now[1])
+        masked    = (((SLOT_W'(k) - head_slot) == SLOT_W'(1)) & empty_now[0])
+                  | (((SLOT_W'(k) - head_slot) == SLOT_W'(2)) & empty_now[1])
                   | open_empty_at[k];
         wanted[k] = fetchable[k] & (freed[k] | ~masked);
       end
 
-      // Oldest wanted line of each parity
-      fetch_even_for[outcome]     = wanted[0] | wanted[2];
-      fetch_odd_for[outcome]      = wanted[1] | wanted[3];
-      pick_even_for[outcome]      = wanted[2] & (~wanted[0] | (rank[2] < rank[0]));
-      pick_odd_for[outcome]       = wanted[3] & (~wanted[1] | (rank[3] < rank[1]));
-      even_base_next_for[outcome] = ((pick_even_for[outcome] ? 2'd2 : 2'd0) < fetch_slot)
-                                  || freed[pick_even_for[outcome] ? 2 : 0];
-      odd_base_next_for[outcome]  = ((pick_odd_for[outcome] ? 2'd3 : 2'd1) < fetch_slot)
-                                  || freed[pick_odd_for[outcome] ? 3 : 1];
-
-      // Readback
-      for (int j = 0; j < 5; j++) begin
-        wanted_at[j] = wanted[fetch_slot + 2'(j)];
+      // Oldest wanted line of each parity. The ranks of wanted lines differ,
+      // since only one freed slot can be written.
+      fetch_even_for[outcome] = 1'b0;
+      fetch_odd_for[outcome]  = 1'b0;
+      pick_even_for[outcome]  = '0;
+      pick_odd_for[outcome]   = '0;
+      for (int i = 0; i < HALF; i++) begin
+        logic oldest_even;
+        logic oldest_odd;
+        oldest_even = wanted[2*i];
+        oldest_odd  = wanted[2*i+1];
+        for (int m = 0; m < HALF; m++) begin
+          if (m != i) begin
+            oldest_even = oldest_even & (~wanted[2*m] | (rank[2*i] < rank[2*m]));
+            oldest_odd  = oldest_odd & (~wanted[2*m+1] | (rank[2*i+1] < rank[2*m+1]));
+          end
+        end
+        fetch_even_for[outcome] = fetch_even_for[outcome] | wanted[2*i];
+        fetch_odd_for[outcome]  = fetch_odd_for[outcome] | wanted[2*i+1];
+        if (oldest_even) pick_even_for[outcome] = pick_even_for[outcome] | (SLOT_W-1)'(i);
+        if (oldest_odd) pick_odd_for[outcome] = pick_odd_for[outcome] | (SLOT_W-1)'(i);
       end
-      follow_at[0] = ~leaving_one;
-      follow_at[1] = ~leaving_two;
-      follow_at[2] = ~leaving_three & (leaving_one | ~wanted_at[0]);
-      follow_at[3] = leaving_two | ~wanted_at[1];
-      follow_at[4] = leaving_one & (leaving_three | ~wanted_at[2]);
-      follow_at[5] = leaving_two & ~wanted_at[3];
-      follow_at[6] = leaving_three & ~wanted_at[4];
-      follow_for[outcome] = |(write_at & follow_at);
+      even_base_next_for[outcome] = ({pick_even_for[outcome], 1'b0} < fetch_slot) | freed[{pick_even_for[outcome], 1'b0}];
+      odd_base_next_for[outcome]  = ({pick_odd_for[outcome], 1'b1} < fetch_slot) | freed[{pick_odd_for[outcome], 1'b1}];
     end
   end
 
@@ -538,7 +515,6 @@ module rxdll_read_control
   assign rd_fetch_odd       = fetch_odd_for[emptiness];
   assign rd_fetch_even_addr = {even_base_next_for[emptiness] ? window_base_next : window_base, pick_even};
   assign rd_fetch_odd_addr  = {odd_base_next_for[emptiness] ? window_base_next : window_base, pick_odd};
-  assign rd_follow          = (wr_en_even | wr_en_odd) & follow_for[emptiness];
 
   // ==========================================================================
   // Registers
@@ -554,13 +530,13 @@ module rxdll_read_control
       skipped_q      <= 2'd0;
       continuing     <= 1'b0;
       issue_q        <= 1'b0;
-      follow_q       <= 1'b0;
       fetch_even_q   <= 1'b0;
       fetch_odd_q    <= 1'b0;
       even_store_q   <= 1'b0;
       odd_store_q    <= 1'b0;
       wr_en_even_q   <= 1'b0;
       wr_en_odd_q    <= 1'b0;
+      captured_q     <= 1'b0;
       staged         <= '0;
     end else begin
       if (retire) begin
@@ -573,13 +549,13 @@ module rxdll_read_control
       skipped_q      <= retire_count - 2'(retire);
       continuing     <= continuing_next;
       issue_q        <= issue;
-      follow_q       <= rd_follow;
       fetch_even_q   <= rd_fetch_even;
       fetch_odd_q    <= rd_fetch_odd;
       even_store_q   <= stage_even_store;
       odd_store_q    <= stage_odd_store;
       wr_en_even_q   <= wr_en_even;
       wr_en_odd_q    <= wr_en_odd;
+      captured_q     <= wr_capture;
       staged         <= staged_next;
     end
   end
@@ -590,10 +566,16 @@ module rxdll_read_control
     retired_q         <= leaving;
     from_sram_q       <= ~from_slot;
     from_odd_q        <= candidate_slot[0];
-    fetch_even_slot_q <= pick_even ? 2'd2 : 2'd0;
-    fetch_odd_slot_q  <= pick_odd ? 2'd3 : 2'd1;
+    fetch_even_slot_q <= {pick_even, 1'b0};
+    fetch_odd_slot_q  <= {pick_odd, 1'b1};
     even_slot_q       <= even_slot;
     odd_slot_q        <= odd_slot;
   end
 
+  // A write captured at the next edge never stores the head that retires at
+  // it, since the head retires only once it is written and its TLP is not
+  // open
+  assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1) !(wr_capture && retire && write_line == head))
+    else $error("read control: a captured line retires at its own write edge");
+
 endmodule
diff --git a/rtl/rxdll_reader.sv b/rtl/rxdll_reader.sv
--- a/rtl/rxdll_reader.sv
+++ b/rtl/rxdll_reader.sv
@@ -25,19 +25,19 @@ module rxdll_reader
   input  logic                          wr_en_even,
   input  logic                          wr_en_odd,
   input  logic [LINE_W-1:0]             write_line,
+  input  logic                          wr_capture,
   input  logic [BANKS*64-1:0]           rd_column,
   input  logic                          rd_ready,
   input  logic [3:0]                    credit_threshold,
-  output logic                          rd_follow,
   output logic                          rd_fetch_even,
   output logic [SRAM_ADDR_W-1:0]        rd_fetch_even_addr,
   output logic                          rd_fetch_odd,
   output logic [SRAM_ADDR_W-1:0]        rd_fetch_odd_addr,
   output logic                          stage_even_store,
-  output logic [1:0]                    stage_even_slot,
+  output logic [SLOT_W-1:0]             stage_even_slot,
   output logic                          stage_odd_store,
-  output logic [1:0]                    stage_odd_slot,
-  output logic [2:0]                    rd_select,
+  output logic [SLOT_W-1:0]             stage_odd_slot,
+  output logic [SLOT_W:0]               rd_select,
   output logic                          rd_valid,
   output logic [BANKS*64-1:0]           rd_data,
   output logic [DWS-1:0]                rd_start,
@@ -88,6 +88,7 @@ module rxdll_reader
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
     .write_line         (write_line),
+    .wr_capture         (wr_capture),
     .window_valid       (window_valid),
     .window_first       (window_first),
     .window_last        (window_last),
@@ -99,7 +100,6 @@ module rxdll_reader
     .present_mask       (present_mask),
     .present_start      (present_start),
     .present_end        (present_end),
-    .rd_follow          (rd_follow),
     .rd_fetch_even      (rd_fetch_even),
     .rd_fetch_even_addr (rd_fetch_even_addr),
     .rd_fetch_odd       (rd_fetch_odd),
diff --git a/rtl/rxdll_write_control.sv b/rtl/rxdll_write_control.sv
--- a/rtl/rxdll_write_control.sv
+++ b/rtl/rxdll_write_control.sv
@@ -24,6 +24,8 @@ module rxdll_write_control
   output logic                            wr_en_even,
   output logic                            wr_en_odd,
   output logic [SRAM_ADDR_W-1:0]          wr_addr,
+  input  logic [PTR_W-1:0]                rel,
+  output logic                            wr_capture,
   output logic [LINE_W-1:0]               write_line,
   output logic [CHECKERS-1:0]             cq_push,
   output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_first,
@@ -65,6 +67,19 @@ module rxdll_write_control
   assign wr_en_odd  = write_enable & write_line[0];
   assign wr_addr    = write_line[LINE_W-1:1];
 
+  // Write capture (revision E): the line written at the next edge is stored
+  // into its staging slot when it lies in the window of the release pointer,
+  // rel to rel + STAGE_SLOTS - 1. Both candidates come from registered
+  // pointers, the write pointer for an advance and the rewind target for a
+  // rewind, and the loop's own select picks one, as it picks the line. The
+  // loop's registers and logic are unchanged.
+  logic capture_advance;
+  logic capture_rewind;
+
+  assign capture_advance = PTR_W'(wp - rel) < PTR_W'(STAGE_SLOTS);
+  assign capture_rewind  = PTR_W'(rewind_target - rel) < PTR_W'(STAGE_SLOTS);
+  assign wr_capture      = write_enable & (verdict_rewind ? capture_rewind : capture_advance);
+
   // Commit queue entries, packed from entry 0
   always_comb begin
     logic [SEG_W-1:0] slot;
diff --git a/tb/rxdll_tb.f b/tb/rxdll_tb.f
--- a/tb/rxdll_tb.f
+++ b/tb/rxdll_tb.f
@@ -1,7 +1,7 @@
 rtl/rxdll_pkg.sv
 rtl/rxdll.sv
 rtl/rxdll_acknak.sv
-rtl/rxdll_bank.sv
+rtl/rxdll_bank_e.sv
 rtl/rxdll_bank_lcrc.sv
 rtl/rxdll_bank_store.sv
 rtl/rxdll_check.sv
