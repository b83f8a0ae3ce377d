diff -ruN a/rtl/rxdll.sv b/rtl/rxdll.sv
--- a/rtl/rxdll.sv
+++ b/rtl/rxdll.sv
@@ -83,6 +83,7 @@
   logic                         wr_en_even;
   logic                         wr_en_odd;
   logic [SRAM_ADDR_W-1:0]       wr_addr;
+  logic [LINE_W-1:0]            write_line;
   logic [CHECKERS-1:0]          cq_push;
   logic [CHECKERS*DW_ADDR_W-1:0] cq_push_first;
   logic [CHECKERS*DW_ADDR_W-1:0] cq_push_last;
@@ -94,6 +95,7 @@
   logic                         open_valid;
   logic [DW_ADDR_W-1:0]         open_first;
   logic [LINE_W-1:0]            open_last_line;
+  logic                         open_line_empty;
   logic [PTR_W-1:0]             rel;
 
   logic [11:0]                  next_rcv_seq;
@@ -412,6 +414,7 @@
     .wr_en_even              (wr_en_even),
     .wr_en_odd               (wr_en_odd),
     .wr_addr                 (wr_addr),
+    .write_line              (write_line),
     .cq_push                 (cq_push),
     .cq_push_first           (cq_push_first),
     .cq_push_last            (cq_push_last),
@@ -422,6 +425,7 @@
     .open_valid              (open_valid),
     .open_first              (open_first),
     .open_last_line          (open_last_line),
+    .open_line_empty         (open_line_empty),
     .next_rcv_seq            (next_rcv_seq),
     .nak_scheduled           (nak_scheduled),
     .nak_request             (nak_request),
@@ -452,12 +456,13 @@
     .open_valid          (open_valid),
     .open_first          (open_first),
     .open_last_line      (open_last_line),
+    .open_line_empty     (open_line_empty),
     .cq_push             (cq_push),
     .cq_push_first       (cq_push_first),
     .cq_push_last        (cq_push_last),
     .wr_en_even          (wr_en_even),
     .wr_en_odd           (wr_en_odd),
-    .wr_addr             (wr_addr),
+    .write_line          (write_line),
     .rd_column           (rd_column),
     .rd_ready            (rd_ready),
     .credit_threshold    (credit_threshold),
diff -ruN a/rtl/rxdll_check.sv b/rtl/rxdll_check.sv
--- a/rtl/rxdll_check.sv
+++ b/rtl/rxdll_check.sv
@@ -20,6 +20,7 @@
   output logic                            wr_en_even,
   output logic                            wr_en_odd,
   output logic [SRAM_ADDR_W-1:0]          wr_addr,
+  output logic [LINE_W-1:0]               write_line,
   output logic [CHECKERS-1:0]             cq_push,
   output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_first,
   output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_last,
@@ -31,6 +32,7 @@
   output logic                            open_valid,
   output logic [DW_ADDR_W-1:0]            open_first,
   output logic [LINE_W-1:0]               open_last_line,
+  output logic                            open_line_empty,
 
   output logic [11:0]                     next_rcv_seq,
   output logic                            nak_scheduled,
@@ -214,6 +216,7 @@
     .wr_en_even            (wr_en_even),
     .wr_en_odd             (wr_en_odd),
     .wr_addr               (wr_addr),
+    .write_line            (write_line),
     .cq_push               (cq_push),
     .cq_push_first         (cq_push_first),
     .cq_push_last          (cq_push_last),
@@ -223,7 +226,8 @@
     .rewound               (rewound),
     .open_valid            (open_valid),
     .open_first            (open_first),
-    .open_last_line        (open_last_line)
+    .open_last_line        (open_last_line),
+    .open_line_empty       (open_line_empty)
   );
 
   // ==========================================================================
diff -ruN a/rtl/rxdll_credit.sv b/rtl/rxdll_credit.sv
--- a/rtl/rxdll_credit.sv
+++ b/rtl/rxdll_credit.sv
@@ -8,7 +8,7 @@
   input  logic             core_clk,
   input  logic             reset_n,
   input  logic [3:0]       credit_threshold,
-  input  logic             freed_line,
+  input  logic [1:0]       freed_lines,
   input  logic [SEG_W-1:0] freed_headers,
   input  logic [10:0]      freed_data,
   output logic             tx_credit_valid,
@@ -18,40 +18,43 @@
 
   // Lines and headers wait two cycles for the data credits of the same
   // presentation, which are decoded from its header DWs
-  logic             freed_line_1;
-  logic             freed_line_2;
+  logic [1:0]       freed_lines_1;
+  logic [1:0]       freed_lines_2;
   logic [SEG_W-1:0] freed_headers_1;
   logic [SEG_W-1:0] freed_headers_2;
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
-      freed_line_1    <= 1'b0;
-      freed_line_2    <= 1'b0;
+      freed_lines_1   <= 2'd0;
+      freed_lines_2   <= 2'd0;
       freed_headers_1 <= '0;
       freed_headers_2 <= '0;
     end else begin
-      freed_line_1    <= freed_line;
-      freed_line_2    <= freed_line_1;
+      freed_lines_1   <= freed_lines;
+      freed_lines_2   <= freed_lines_1;
       freed_headers_1 <= freed_headers;
       freed_headers_2 <= freed_headers_1;
     end
   end
 
-  // Return at the threshold or when the idle timer expires
+  // Return at the threshold or when the idle timer expires. A count waits
+  // below 60 and takes up to 3 more before the return, so it holds up to 62
+  // and the headers returned reach 65. The line sum is kept only below the
+  // threshold.
   logic [5:0]  lines_waiting;
   logic [5:0]  headers_waiting;
   logic [10:0] data_waiting;
   logic [5:0]  idle_timer;
   logic [5:0]  lines_sum;
-  logic [5:0]  headers_sum;
+  logic [6:0]  headers_sum;
   logic [10:0] data_sum;
   logic [5:0]  threshold;
   logic        waiting;
   logic        threshold_reached;
   logic        fire;
 
-  assign lines_sum   = lines_waiting + {5'b00000, freed_line_2};
-  assign headers_sum = headers_waiting + 6'(freed_headers_2);
+  assign lines_sum   = lines_waiting + {4'b0000, freed_lines_2};
+  assign headers_sum = {1'b0, headers_waiting} + 7'(freed_headers_2);
   assign data_sum    = data_waiting + freed_data;
 
   // The decision uses registered counts only, so that nothing is added
@@ -75,11 +78,11 @@
       headers_waiting   <= 6'd0;
       data_waiting      <= 11'd0;
       tx_credit_valid   <= 1'b1;
-      tx_credit_headers <= 7'(headers_sum);
+      tx_credit_headers <= headers_sum;
       tx_credit_data    <= data_sum;
     end else begin
       lines_waiting     <= lines_sum;
-      headers_waiting   <= headers_sum;
+      headers_waiting   <= headers_sum[5:0];
       data_waiting      <= data_sum;
       tx_credit_valid   <= 1'b0;
       tx_credit_headers <= 7'd0;
diff -ruN a/rtl/rxdll_read_control.sv b/rtl/rxdll_read_control.sv
--- a/rtl/rxdll_read_control.sv
+++ b/rtl/rxdll_read_control.sv
@@ -16,13 +16,14 @@
   input  logic [LINE_W-1:0]                 open_last_line,
   input  logic                              wr_en_even,
   input  logic                              wr_en_odd,
-  input  logic [SRAM_ADDR_W-1:0]            wr_addr,
+  input  logic [LINE_W-1:0]                 write_line,
   input  logic [CHECKERS:0]                 window_valid,
   input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_first,
   input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_last,
   input  logic [1:0]                        occupancy,
+  input  logic                              open_line_empty,
   output logic [SEG_W-1:0]                  pop,
-  output logic                              retire,
+  output logic [1:0]                        retire_count,
   output logic                              present,
   output logic [DWS-1:0]                    present_mask,
   output logic [DWS-1:0]                    present_start,
@@ -50,9 +51,16 @@
   logic [LINE_W-1:0] head;
   logic [LINE_W-1:0] head_before;
   logic [LINE_W-1:0] head_after;
+  logic [LINE_W-1:0] head_after_two;
   logic [1:0]        head_slot;
   logic              continuing;
 
+  // The fetch window trails the head by the lines skipped at the last edge
+  logic [PTR_W-1:0]  fetch_rel;
+  logic [LINE_W-1:0] fetch_head;
+  logic [1:0]        fetch_slot;
+  logic [1:0]        skipped_q;
+
   // Line on rd_column this cycle
   logic              issue_q;
   logic              from_sram_q;
@@ -71,18 +79,24 @@
   logic              wr_en_even_q;
   logic              wr_en_odd_q;
 
-  // Staging slot k holds the line of the window [rel, rel+3] with low bits k
+  // Staging slot k holds the line of the window [fetch_rel, fetch_rel+3]
+  // with low bits k
   logic [3:0]        staged;
 
-  assign head      = rel[LINE_W-1:0];
-  assign head_slot = rel[1:0];
+  assign head       = rel[LINE_W-1:0];
+  assign head_slot  = rel[1:0];
+  assign fetch_head = fetch_rel[LINE_W-1:0];
+  assign fetch_slot = fetch_rel[1:0];
 
   // ==========================================================================
   // Commit window against the head line
   // ==========================================================================
 
   logic [WINDOW-1:0] first_at_head;
+  logic [WINDOW-1:0] first_at_after;
+  logic [WINDOW-1:0] first_at_two;
   logic [WINDOW-1:0] last_at_head;
+  logic [WINDOW-1:0] last_at_after;
   logic [WINDOW-1:0] stp_at_end;
   logic [WINDOW-1:0] lcrc_at_start;
   logic [3:0]        first_dw [WINDOW];
@@ -94,14 +108,17 @@
     for (int e = 0; e < WINDOW; e++) begin
       logic [LINE_W-1:0] first_line;
       logic [LINE_W-1:0] last_line;
-      first_line       = window_first[e*DW_ADDR_W + 4 +: LINE_W];
-      last_line        = window_last[e*DW_ADDR_W + 4 +: LINE_W];
-      first_dw[e]      = window_first[e*DW_ADDR_W +: 4];
-      last_dw[e]       = window_last[e*DW_ADDR_W +: 4];
-      stp_at_end[e]    = &first_dw[e];
-      lcrc_at_start[e] = ~|last_dw[e];
-      first_at_head[e] = stp_at_end[e] ? (first_line == head_before) : (first_line == head);
-      last_at_head[e]  = lcrc_at_start[e] ? (last_line == head_after) : (last_line == head);
+      first_line        = window_first[e*DW_ADDR_W + 4 +: LINE_W];
+      last_line         = window_last[e*DW_ADDR_W + 4 +: LINE_W];
+      first_dw[e]       = window_first[e*DW_ADDR_W +: 4];
+      last_dw[e]        = window_last[e*DW_ADDR_W +: 4];
+      stp_at_end[e]     = &first_dw[e];
+      lcrc_at_start[e]  = ~|last_dw[e];
+      first_at_head[e]  = stp_at_end[e] ? (first_line == head_before) : (first_line == head);
+      first_at_after[e] = stp_at_end[e] ? (first_line == head) : (first_line == head_after);
+      first_at_two[e]   = stp_at_end[e] ? (first_line == head_after) : (first_line == head_after_two);
+      last_at_head[e]   = lcrc_at_start[e] ? (last_line == head_after) : (last_line == head);
+      last_at_after[e]  = lcrc_at_start[e] ? (last_line == head_after_two) : (last_line == head_after);
     end
   end
 
@@ -112,7 +129,7 @@
   // The line on rd_column was selected a cycle ahead. Whether it goes out is
   // decided now, against the same commit window and open record as its mask,
   // so a TLP resolved at this edge is already included.
-  logic [4:0]        wp_at;
+  logic [3:0]        wp_at;
   logic head_written;
   logic after_written;
   logic committed_head;
@@ -127,7 +144,7 @@
 
   // Where wp lies against the head, by equality rather than a subtract
   always_comb begin
-    for (int j = 0; j < 5; j++) begin
+    for (int j = 0; j < 4; j++) begin
       wp_at[j] = wp == rel + PTR_W'(j);
     end
   end
@@ -189,8 +206,48 @@
     end
   end
 
-  // At most one line retires per cycle, with or without a presentation
-  assign retire = head_written & ~pending_head & (confirm | ~committed_head);
+  // The head line retires with or without a presentation, and the one or
+  // two lines after it retire with it when they are final and hold nothing
+  // to present. At most two such lines follow each other, since a kept line
+  // holds an accepted TLP or one left open.
+  //
+  // A line is final once it is written and the open TLP's token lies beyond
+  // it, since a rewind never targets a line before that token. It holds
+  // nothing to present when no commit window entry starts at or before it
+  // and ends at or after it. A window whose four entries all end before the
+  // line leaves the next entries unknown, so the line counts as used then.
+  logic              retire;
+  logic [WINDOW-1:0] covers_one;
+  logic [WINDOW-1:0] covers_two;
+  logic              open_at_after;
+  logic              open_at_two;
+  logic              empty_one;
+  logic              empty_two;
+  logic              skip_one;
+  logic              skip_two;
+  logic [1:0]        advance;
+
+  always_comb begin
+    for (int e = 0; e < WINDOW; e++) begin
+      logic starts_by_one;
+      starts_by_one  = (e == 0 && continuing) | first_at_head[e] | first_at_after[e];
+      covers_one[e]  = window_valid[e] & ~last_at_head[e] & starts_by_one;
+      covers_two[e]  = window_valid[e] & ~last_at_head[e] & ~last_at_after[e] & (starts_by_one | first_at_two[e]);
+    end
+  end
+
+  assign open_at_after = open_valid & (open_first_line == head_after);
+  assign open_at_two   = open_valid & (open_first_line == head_after_two);
+  assign empty_one     = after_written & ~pending_head & ~open_at_after & ~|covers_one
+                       & ~(window_valid[WINDOW-1] & last_at_head[WINDOW-1]);
+  assign empty_two     = after_written & ~wp_at[2] & ~pending_head & ~open_at_after & ~open_at_two & ~|covers_two
+                       & ~(window_valid[WINDOW-1] & (last_at_head[WINDOW-1] | last_at_after[WINDOW-1]));
+
+  assign retire       = head_written & ~pending_head & (confirm | ~committed_head);
+  assign skip_one     = empty_one;
+  assign skip_two     = empty_one & empty_two;
+  assign advance      = 2'd1 + 2'(skip_one) + 2'(skip_two);
+  assign retire_count = retire ? advance : 2'd0;
 
   // The first entry that survives the pops spans into the next line when
   // it covers part of the head line
@@ -214,11 +271,14 @@
   logic       candidate;
   logic [1:0] candidate_slot;
   logic       continuing_next;
+  logic       next_written;
+
+  assign next_written = ~wp_at[1] & (~skip_one | ~wp_at[2]) & (~skip_two | ~wp_at[3]);
 
   always_comb begin
     if (retire) begin
-      candidate       = after_written;
-      candidate_slot  = head_slot + 2'd1;
+      candidate       = after_written & next_written;
+      candidate_slot  = head_slot + advance;
       continuing_next = survivor_spans;
     end else begin
       candidate       = head_written;
@@ -235,9 +295,14 @@
   logic       readback_odd;
   logic [1:0] even_slot;
   logic [1:0] odd_slot;
-  logic [LINE_W-1:0] target_offset;
+  logic [LINE_W-1:0] write_distance;
+  logic [3:0] target_distance;
+  logic       target_near;
+  logic [1:0] retired_q;
+  logic [1:0] target_offset;
   logic       target_in_window;
   logic [1:0] slot_offset [4];
+  logic [1:0] leaving;
   logic [3:0] stale;
   logic [3:0] freed;
 
@@ -246,15 +311,27 @@
   assign even_slot     = readback_even ? wrote_line[1:0] : fetch_even_slot_q;
   assign odd_slot      = readback_odd ? wrote_line[1:0] : fetch_odd_slot_q;
 
-  // A rewind makes every staged or fetched line at or after its target stale
-  assign target_offset    = wrote_line - head;
-  assign target_in_window = target_offset < LINE_W'(4);
+  // Lines skipped at the last edge leave the fetch window at this one, with
+  // the head when it retires. A skip decided now stays off the paths to the
+  // banks, which then may spend a read on a line that is never presented.
+  // The head's retire comes last in each term below, as it does in the
+  // decode of the lines leaving.
+  assign leaving = skipped_q + 2'(retire);
+
+  // A rewind makes every staged or fetched line at or after its target
+  // stale. The target's distance from the fetch window is registered with
+  // the write, against the window before that cycle's edge, so only small
+  // compares remain here.
+  assign write_distance   = write_line - fetch_head;
+  assign target_offset    = target_distance[1:0] - retired_q;
+  assign target_in_window = target_near & ~target_distance[3] & (target_distance[2:0] >= {1'b0, retired_q})
+                          & (target_distance[2:0] <= {1'b0, retired_q} + 3'd3);
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      slot_offset[k] = 2'(k) - head_slot;
-      stale[k]       = rewound & target_in_window & (slot_offset[k] >= target_offset[1:0]);
-      freed[k]       = retire & (2'(k) == head_slot);
+      slot_offset[k] = 2'(k) - fetch_slot;
+      stale[k]       = rewound & target_in_window & (slot_offset[k] >= target_offset);
+      freed[k]       = (slot_offset[k] < skipped_q) | (retire & (slot_offset[k] == skipped_q));
     end
   end
 
@@ -265,10 +342,10 @@
   logic even_beyond;
   logic odd_beyond;
 
-  assign even_beyond      = (slot_offset[even_slot] > target_offset[1:0])
-                          | (~wrote & (slot_offset[even_slot] == target_offset[1:0]));
-  assign odd_beyond       = (slot_offset[odd_slot] > target_offset[1:0])
-                          | (~wrote & (slot_offset[odd_slot] == target_offset[1:0]));
+  assign even_beyond      = (slot_offset[even_slot] > target_offset)
+                          | (~wrote & (slot_offset[even_slot] == target_offset));
+  assign odd_beyond       = (slot_offset[odd_slot] > target_offset)
+                          | (~wrote & (slot_offset[odd_slot] == target_offset));
   assign stage_even_store = (readback_even ? target_in_window : fetch_even_q)
                           & ~(rewound & target_in_window & even_beyond)
                           & ~freed[even_slot];
@@ -317,76 +394,151 @@
   logic [LINE_W-3:0]  window_base;
   logic [LINE_W-3:0]  window_base_next;
   logic [3:0]         written;
-  logic [3:0]         wanted;
+  logic [3:0]         fetchable;
   logic [2:0]         rank [4];
+  logic [4:0]         fetch_wp_at;
+  logic [3:0]         open_empty_at;
+  logic               open_in_base;
+  logic               open_in_base_next;
   logic               pick_even;
   logic               pick_odd;
 
-  assign window_base      = head[LINE_W-1:2];
+  assign window_base      = fetch_head[LINE_W-1:2];
   assign window_base_next = window_base + 1'b1;
 
-  // Lines written and not staged, in the window after this cycle's retire.
-  // A read in flight is asked again only when the write at the next edge
-  // takes its SRAM.
+  // Lines written and not staged, in the fetch window after this edge. Of
+  // the slots freed, only the first is asked for at once, so the fetch
+  // address keeps its two bases. A read in flight is asked again only when
+  // the write at the next edge takes its SRAM.
+  //
+  // Lines with nothing to present are not asked for, since such a read
+  // would delay the next line of the same SRAM: the two lines after the
+  // head when final and empty, and the open TLP's first line when it holds
+  // only its token at DW 15, which is empty at an accept and written again
+  // at a rewind.
   logic [1:0] write_next;
 
-  assign write_next = {wr_en_odd, wr_en_even};
+  always_comb begin
+    for (int j = 0; j < 5; j++) begin
+      fetch_wp_at[j] = wp == fetch_rel + PTR_W'(j);
+    end
+  end
+
+  assign write_next        = {wr_en_odd, wr_en_even};
+  assign open_in_base      = open_first_line[LINE_W-1:2] == window_base;
+  assign open_in_base_next = open_first_line[LINE_W-1:2] == window_base_next;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      written[k]   = freed[k] ? ~|wp_at : ~|(wp_at[3:0] & ~(4'hE << slot_offset[k]));
-      wanted[k]    = written[k] & ~staged_next[k] & ~(reading[k] & ~write_next[k[0]]);
-      rank[k]      = freed[k] ? 3'd4 : {1'b0, slot_offset[k]};
+      open_empty_at[k] = open_valid & open_line_empty & (open_first_line[1:0] == 2'(k))
+                       & ((2'(k) < fetch_slot) ? open_in_base_next : open_in_base);
+      written[k]       = freed[k] ? (slot_offset[k] == 2'd0) & ~|fetch_wp_at
+                                  : ~|(fetch_wp_at[3:0] & ~(4'hE << slot_offset[k]));
+      fetchable[k]     = written[k] & ~staged_next[k] & ~(reading[k] & ~write_next[k[0]]);
+      rank[k]          = freed[k] ? 3'd4 : {1'b0, slot_offset[k]};
     end
   end
 
-  // Oldest wanted line of each parity
-  assign pick_even = wanted[2] & (~wanted[0] | (rank[2] < rank[0]));
-  assign pick_odd  = wanted[3] & (~wanted[1] | (rank[3] < rank[1]));
-
-  assign rd_fetch_even      = wanted[0] | wanted[2];
-  assign rd_fetch_odd       = wanted[1] | wanted[3];
-  assign rd_fetch_even_addr = {((pick_even ? 2'd2 : 2'd0) < head_slot || freed[pick_even ? 2 : 0])
-                               ? window_base_next : window_base, pick_even};
-  assign rd_fetch_odd_addr  = {((pick_odd ? 2'd3 : 2'd1) < head_slot || freed[pick_odd ? 3 : 1])
-                               ? window_base_next : window_base, pick_odd};
-
   // A readback takes the place of the fetch on its SRAM. It is asked for
   // when the line written at the next edge lands in the window and no older
   // line of that SRAM is wanted. Newer lines do not count, because after a
-  // rewind they are stale. Only a compare and a few gates follow wr_addr,
-  // since the path goes on across the spine to the bank registers.
-  logic [LINE_W-1:0] write_line;
-  logic [LINE_W-1:0] window_line [5];
-  logic [2:0]        wanted_at;
-  logic [4:0]        follow_at;
-  logic [4:0]        write_at;
-
-  assign write_line = {wr_addr, wr_en_odd};
-
-  always_comb begin
-    for (int j = 0; j < 5; j++) begin
-      window_line[j] = head + LINE_W'(j);
-    end
-    for (int j = 0; j < 3; j++) begin
-      wanted_at[j] = wanted[head_slot + 2'(j)];
+  // rewind they are stale. Only a compare and a few gates follow the write
+  // line, since the path goes on across the spine to the bank registers.
+  logic              leaving_one;
+  logic              leaving_two;
+  logic              leaving_three;
+
+  // Position j counts from the fetch window before this edge. The window
+  // after it runs from the lines leaving to three lines beyond them.
+  assign leaving_one   = retire | (|skipped_q);
+  assign leaving_two   = skipped_q[1] | (retire & skipped_q[0]);
+  assign leaving_three = retire & skipped_q[1];
+
+  // The write line is matched by its block of eight lines and its place in
+  // the block, so no adder follows the window on the way to the compare
+  logic [LINE_W-4:0] fetch_block_after;
+  logic              write_in_block;
+  logic              write_in_block_after;
+  logic [6:0]        write_at;
+
+  assign fetch_block_after    = fetch_head[LINE_W-1:3] + 1'b1;
+  assign write_in_block       = write_line[LINE_W-1:3] == fetch_head[LINE_W-1:3];
+  assign write_in_block_after = write_line[LINE_W-1:3] == fetch_block_after;
+
+  always_comb begin
+    for (int j = 0; j < 7; j++) begin
+      logic [3:0] place;
+      place       = {1'b0, fetch_head[2:0]} + 4'(j);
+      write_at[j] = (write_line[2:0] == place[2:0]) & (place[3] ? write_in_block_after : write_in_block);
     end
   end
 
-  // Position j counts from the head before this cycle's retire
-  assign follow_at[0] = ~retire;
-  assign follow_at[1] = 1'b1;
-  assign follow_at[2] = retire | ~wanted_at[0];
-  assign follow_at[3] = ~wanted_at[1];
-  assign follow_at[4] = retire & ~wanted_at[2];
+  // Requests for each outcome of the emptiness decision
+  //
+  // The emptiness of the two lines after the head comes from the commit
+  // window compares late in the cycle. The requests, the address bases and
+  // the readback are therefore formed for each of its four outcomes, bit 0
+  // for the line after the head and bit 1 for the one after that, and the
+  // decision selects among them last.
+  logic [3:0] fetch_even_for;
+  logic [3:0] fetch_odd_for;
+  logic [3:0] pick_even_for;
+  logic [3:0] pick_odd_for;
+  logic [3:0] even_base_next_for;
+  logic [3:0] odd_base_next_for;
+  logic [3:0] follow_for;
+
+  always_comb begin
+    for (int outcome = 0; outcome < 4; outcome++) begin
+      logic [1:0] empty_now;
+      logic [3:0] wanted;
+      logic [4:0] wanted_at;
+      logic [6:0] follow_at;
+
+      empty_now = 2'(outcome);
+      for (int k = 0; k < 4; k++) begin
+        logic masked;
+        masked    = ((2'(k) - head_slot == 2'd1) & empty_now[0]) | ((2'(k) - head_slot == 2'd2) & empty_now[1])
+                  | open_empty_at[k];
+        wanted[k] = fetchable[k] & (freed[k] | ~masked);
+      end
 
-  always_comb begin
-    for (int j = 0; j < 5; j++) begin
-      write_at[j] = write_line == window_line[j];
+      // Oldest wanted line of each parity
+      fetch_even_for[outcome]     = wanted[0] | wanted[2];
+      fetch_odd_for[outcome]      = wanted[1] | wanted[3];
+      pick_even_for[outcome]      = wanted[2] & (~wanted[0] | (rank[2] < rank[0]));
+      pick_odd_for[outcome]       = wanted[3] & (~wanted[1] | (rank[3] < rank[1]));
+      even_base_next_for[outcome] = ((pick_even_for[outcome] ? 2'd2 : 2'd0) < fetch_slot)
+                                  || freed[pick_even_for[outcome] ? 2 : 0];
+      odd_base_next_for[outcome]  = ((pick_odd_for[outcome] ? 2'd3 : 2'd1) < fetch_slot)
+                                  || freed[pick_odd_for[outcome] ? 3 : 1];
+
+      // Readback
+      for (int j = 0; j < 5; j++) begin
+        wanted_at[j] = wanted[fetch_slot + 2'(j)];
+      end
+      follow_at[0] = ~leaving_one;
+      follow_at[1] = ~leaving_two;
+      follow_at[2] = ~leaving_three & (leaving_one | ~wanted_at[0]);
+      follow_at[3] = leaving_two | ~wanted_at[1];
+      follow_at[4] = leaving_one & (leaving_three | ~wanted_at[2]);
+      follow_at[5] = leaving_two & ~wanted_at[3];
+      follow_at[6] = leaving_three & ~wanted_at[4];
+      follow_for[outcome] = |(write_at & follow_at);
     end
   end
 
-  assign rd_follow = (wr_en_even | wr_en_odd) & |(write_at & follow_at);
+  // Late select
+  logic [1:0] emptiness;
+
+  assign emptiness          = {empty_two, empty_one};
+  assign pick_even          = pick_even_for[emptiness];
+  assign pick_odd           = pick_odd_for[emptiness];
+  assign rd_fetch_even      = fetch_even_for[emptiness];
+  assign rd_fetch_odd       = fetch_odd_for[emptiness];
+  assign rd_fetch_even_addr = {even_base_next_for[emptiness] ? window_base_next : window_base, pick_even};
+  assign rd_fetch_odd_addr  = {odd_base_next_for[emptiness] ? window_base_next : window_base, pick_odd};
+  assign rd_follow          = (wr_en_even | wr_en_odd) & follow_for[emptiness];
 
   // ==========================================================================
   // Registers
@@ -394,39 +546,48 @@
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
-      rel          <= '0;
-      head_before  <= '1;
-      head_after   <= LINE_W'(1);
-      continuing   <= 1'b0;
-      issue_q      <= 1'b0;
-      follow_q     <= 1'b0;
-      fetch_even_q <= 1'b0;
-      fetch_odd_q  <= 1'b0;
-      even_store_q <= 1'b0;
-      odd_store_q  <= 1'b0;
-      wr_en_even_q <= 1'b0;
-      wr_en_odd_q  <= 1'b0;
-      staged       <= '0;
+      rel            <= '0;
+      head_before    <= '1;
+      head_after     <= LINE_W'(1);
+      head_after_two <= LINE_W'(2);
+      fetch_rel      <= '0;
+      skipped_q      <= 2'd0;
+      continuing     <= 1'b0;
+      issue_q        <= 1'b0;
+      follow_q       <= 1'b0;
+      fetch_even_q   <= 1'b0;
+      fetch_odd_q    <= 1'b0;
+      even_store_q   <= 1'b0;
+      odd_store_q    <= 1'b0;
+      wr_en_even_q   <= 1'b0;
+      wr_en_odd_q    <= 1'b0;
+      staged         <= '0;
     end else begin
       if (retire) begin
-        rel         <= rel + PTR_W'(1);
-        head_before <= head;
-        head_after  <= head_after + LINE_W'(1);
+        rel            <= rel + PTR_W'(advance);
+        head_before    <= skip_two ? head_after_two : (skip_one ? head_after : head);
+        head_after     <= head_after + LINE_W'(advance);
+        head_after_two <= head_after_two + LINE_W'(advance);
       end
-      continuing   <= continuing_next;
-      issue_q      <= issue;
-      follow_q     <= rd_follow;
-      fetch_even_q <= rd_fetch_even;
-      fetch_odd_q  <= rd_fetch_odd;
-      even_store_q <= stage_even_store;
-      odd_store_q  <= stage_odd_store;
-      wr_en_even_q <= wr_en_even;
-      wr_en_odd_q  <= wr_en_odd;
-      staged       <= staged_next;
+      fetch_rel      <= rel + PTR_W'(retire);
+      skipped_q      <= retire_count - 2'(retire);
+      continuing     <= continuing_next;
+      issue_q        <= issue;
+      follow_q       <= rd_follow;
+      fetch_even_q   <= rd_fetch_even;
+      fetch_odd_q    <= rd_fetch_odd;
+      even_store_q   <= stage_even_store;
+      odd_store_q    <= stage_odd_store;
+      wr_en_even_q   <= wr_en_even;
+      wr_en_odd_q    <= wr_en_odd;
+      staged         <= staged_next;
     end
   end
 
   always_ff @(posedge core_clk) begin
+    target_distance   <= write_distance[3:0];
+    target_near       <= ~|write_distance[LINE_W-1:4];
+    retired_q         <= leaving;
     from_sram_q       <= ~from_slot;
     from_odd_q        <= candidate_slot[0];
     fetch_even_slot_q <= pick_even ? 2'd2 : 2'd0;
diff -ruN a/rtl/rxdll_reader.sv b/rtl/rxdll_reader.sv
--- a/rtl/rxdll_reader.sv
+++ b/rtl/rxdll_reader.sv
@@ -18,12 +18,13 @@
   input  logic [DW_ADDR_W-1:0]          open_first,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [LINE_W-1:0]             open_last_line,
+  input  logic                          open_line_empty,
   input  logic [CHECKERS-1:0]           cq_push,
   input  logic [CHECKERS*DW_ADDR_W-1:0] cq_push_first,
   input  logic [CHECKERS*DW_ADDR_W-1:0] cq_push_last,
   input  logic                          wr_en_even,
   input  logic                          wr_en_odd,
-  input  logic [SRAM_ADDR_W-1:0]        wr_addr,
+  input  logic [LINE_W-1:0]             write_line,
   input  logic [BANKS*64-1:0]           rd_column,
   input  logic                          rd_ready,
   input  logic [3:0]                    credit_threshold,
@@ -53,7 +54,7 @@
   logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_first;
   logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_last;
   logic [SEG_W-1:0]                  pop;
-  logic                              retire;
+  logic [1:0]                        retire_count;
   logic                              present;
   logic [DWS-1:0]                    present_mask;
   logic [DWS-1:0]                    present_start;
@@ -86,13 +87,14 @@
     .open_last_line     (open_last_line),
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
-    .wr_addr            (wr_addr),
+    .write_line         (write_line),
     .window_valid       (window_valid),
     .window_first       (window_first),
     .window_last        (window_last),
     .occupancy          (occupancy),
+    .open_line_empty    (open_line_empty),
     .pop                (pop),
-    .retire             (retire),
+    .retire_count       (retire_count),
     .present            (present),
     .present_mask       (present_mask),
     .present_start      (present_start),
@@ -153,7 +155,7 @@
     .core_clk          (core_clk),
     .reset_n           (reset_n),
     .credit_threshold  (credit_threshold),
-    .freed_line        (retire),
+    .freed_lines       (retire_count),
     .freed_headers     (pop),
     .freed_data        (freed_data),
     .tx_credit_valid   (tx_credit_valid),
diff -ruN a/rtl/rxdll_verdict.sv b/rtl/rxdll_verdict.sv
--- a/rtl/rxdll_verdict.sv
+++ b/rtl/rxdll_verdict.sv
@@ -77,6 +77,7 @@
   logic [3:0]                check_overflow_failed;
   logic [3:0]                check_overflow_nullified;
   logic [3:0]                check_overflow_aborted;
+  logic                      check_in_tlp;
   logic                      check_open_after;
   logic                      check_open_new;
   logic                      check_open_overflow;
@@ -121,6 +122,7 @@
     check_overflow_failed    <= overflow_ends - nullified_count;
     check_overflow_nullified <= nullified_count;
     check_overflow_aborted   <= aborted_count;
+    check_in_tlp             <= segment_active[0];
     check_open_after         <= open_after;
     check_open_new           <= open_new;
     check_open_overflow      <= open_overflow;
@@ -326,7 +328,7 @@
       count_aborted           <= check_valid ? aborted : 4'd0;
       count_checker_overflows <= check_valid ? checker_overflows : 4'd0;
       count_hold_drops        <= hold_drops;
-      set_overflow            <= hold;
+      set_overflow            <= hold & check_in_tlp;
     end
   end
 
diff -ruN a/rtl/rxdll_write_control.sv b/rtl/rxdll_write_control.sv
--- a/rtl/rxdll_write_control.sv
+++ b/rtl/rxdll_write_control.sv
@@ -24,6 +24,7 @@
   output logic                            wr_en_even,
   output logic                            wr_en_odd,
   output logic [SRAM_ADDR_W-1:0]          wr_addr,
+  output logic [LINE_W-1:0]               write_line,
   output logic [CHECKERS-1:0]             cq_push,
   output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_first,
   output logic [CHECKERS*DW_ADDR_W-1:0]   cq_push_last,
@@ -34,7 +35,8 @@
   output logic                            rewound,
   output logic                            open_valid,
   output logic [DW_ADDR_W-1:0]            open_first,
-  output logic [LINE_W-1:0]               open_last_line
+  output logic [LINE_W-1:0]               open_last_line,
+  output logic                            open_line_empty
 );
 
   // ==========================================================================
@@ -45,7 +47,6 @@
   logic [PTR_W-1:0]   rewind_target;
   logic [PTR_W-1:0]   rewind_target_next;
   logic [PTR_W-1:0]   write_pointer;
-  logic [LINE_W-1:0]  write_line;
   logic               write_enable;
 
   // A held beat is never written, not even at a rewind target. With the
@@ -94,6 +95,16 @@
   end
 
   // ==========================================================================
+  // Lines with nothing to present
+  // ==========================================================================
+
+  // An accepted TLP presents DWs in the line unless only its LCRC DW, at
+  // DW 0, is there
+  logic accepted_presents;
+
+  assign accepted_presents = (verdict_accept[0] & (|verdict_last_dw[3:0])) | (|verdict_accept[CHECKERS-1:1]);
+
+  // ==========================================================================
   // Edge 5: pointer, open TLP record
   // ==========================================================================
 
@@ -139,6 +150,9 @@
       open_last_line     <= write_line + LINE_W'(verdict_open_span);
       rewind_target      <= write_pointer + PTR_W'(verdict_shared);
       rewind_target_next <= write_pointer + PTR_W'(verdict_shared) + PTR_W'(1);
+      // The token at DW 15 and no presented DW of a kept TLP: the line shows
+      // nothing whatever the verdict, unless a rewind writes it again
+      open_line_empty    <= ~accepted_presents & (&verdict_open_first_dw);
     end
   end
 
