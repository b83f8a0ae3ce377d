diff -ruN a/rtl/rxdll.sv b/rtl/rxdll.sv
--- a/rtl/rxdll.sv
+++ b/rtl/rxdll.sv
@@ -81,6 +81,7 @@
   logic                         wr_en_even;
   logic                         wr_en_odd;
   logic [SRAM_ADDR_W-1:0]       wr_addr;
+  logic [LINE_W-1:0]            write_line;
   logic [CHECKERS-1:0]          cq_push;
   logic [CHECKERS*DW_ADDR_W-1:0] cq_push_first;
   logic [CHECKERS*DW_ADDR_W-1:0] cq_push_last;
@@ -92,6 +93,8 @@
   logic                         open_valid;
   logic [DW_ADDR_W-1:0]         open_first;
   logic [LINE_W-1:0]            open_last_line;
+  logic                         written_empty;
+  logic                         open_line_empty;
   logic [PTR_W-1:0]             rel;
 
   logic [11:0]                  next_rcv_seq;
@@ -410,6 +413,7 @@
     .wr_en_even              (wr_en_even),
     .wr_en_odd               (wr_en_odd),
     .wr_addr                 (wr_addr),
+    .write_line              (write_line),
     .cq_push                 (cq_push),
     .cq_push_first           (cq_push_first),
     .cq_push_last            (cq_push_last),
@@ -420,6 +424,8 @@
     .open_valid              (open_valid),
     .open_first              (open_first),
     .open_last_line          (open_last_line),
+    .written_empty           (written_empty),
+    .open_line_empty         (open_line_empty),
     .next_rcv_seq            (next_rcv_seq),
     .nak_scheduled           (nak_scheduled),
     .nak_request             (nak_request),
@@ -450,12 +456,14 @@
     .open_valid          (open_valid),
     .open_first          (open_first),
     .open_last_line      (open_last_line),
+    .written_empty       (written_empty),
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
@@ -31,6 +32,8 @@
   output logic                            open_valid,
   output logic [DW_ADDR_W-1:0]            open_first,
   output logic [LINE_W-1:0]               open_last_line,
+  output logic                            written_empty,
+  output logic                            open_line_empty,
 
   output logic [11:0]                     next_rcv_seq,
   output logic                            nak_scheduled,
@@ -214,6 +217,7 @@
     .wr_en_even            (wr_en_even),
     .wr_en_odd             (wr_en_odd),
     .wr_addr               (wr_addr),
+    .write_line            (write_line),
     .cq_push               (cq_push),
     .cq_push_first         (cq_push_first),
     .cq_push_last          (cq_push_last),
@@ -223,7 +227,9 @@
     .rewound               (rewound),
     .open_valid            (open_valid),
     .open_first            (open_first),
-    .open_last_line        (open_last_line)
+    .open_last_line        (open_last_line),
+    .written_empty         (written_empty),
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
@@ -16,13 +16,15 @@
   input  logic [LINE_W-1:0]                 open_last_line,
   input  logic                              wr_en_even,
   input  logic                              wr_en_odd,
-  input  logic [SRAM_ADDR_W-1:0]            wr_addr,
+  input  logic [LINE_W-1:0]                 write_line,
   input  logic [CHECKERS:0]                 window_valid,
   input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_first,
   input  logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_last,
   input  logic [1:0]                        occupancy,
+  input  logic                              written_empty,
+  input  logic                              open_line_empty,
   output logic [SEG_W-1:0]                  pop,
-  output logic                              retire,
+  output logic [1:0]                        retire_count,
   output logic                              present,
   output logic [DWS-1:0]                    present_mask,
   output logic [DWS-1:0]                    present_start,
@@ -74,6 +76,10 @@
   // Staging slot k holds the line of the window [rel, rel+3] with low bits k
   logic [3:0]        staged;
 
+  // Mark k is set once the line of [rel, rel+7] with low bits k is final and
+  // has nothing to present
+  logic [7:0]        empty_mark;
+
   assign head      = rel[LINE_W-1:0];
   assign head_slot = rel[1:0];
 
@@ -189,8 +195,21 @@
     end
   end
 
-  // At most one line retires per cycle, with or without a presentation
-  assign retire = head_written & ~pending_head & (confirm | ~committed_head);
+  // The head line retires with or without a presentation, and the marked
+  // lines right after it retire with it. At most two empty lines follow
+  // each other, since a kept line holds an accepted TLP or one left open.
+  logic       retire;
+  logic [2:0] head_index;
+  logic       skip_one;
+  logic       skip_two;
+  logic [1:0] advance;
+
+  assign retire       = head_written & ~pending_head & (confirm | ~committed_head);
+  assign head_index   = head[2:0];
+  assign skip_one     = empty_mark[head_index + 3'd1];
+  assign skip_two     = skip_one & empty_mark[head_index + 3'd2];
+  assign advance      = 2'd1 + 2'(skip_one) + 2'(skip_two);
+  assign retire_count = retire ? advance : 2'd0;
 
   // The first entry that survives the pops spans into the next line when
   // it covers part of the head line
@@ -214,11 +233,14 @@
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
@@ -235,10 +257,16 @@
   logic       readback_odd;
   logic [1:0] even_slot;
   logic [1:0] odd_slot;
-  logic [LINE_W-1:0] target_offset;
+  logic [LINE_W-1:0] write_distance;
+  logic [3:0] target_distance;
+  logic       target_near;
+  logic [1:0] retired_q;
+  logic [2:0] target_offset;
   logic       target_in_window;
+  logic       target_in_marks;
   logic [1:0] slot_offset [4];
   logic [3:0] stale;
+  logic [3:0] covered;
   logic [3:0] freed;
 
   assign readback_even = follow_q & wrote & ~wrote_line[0];
@@ -246,26 +274,43 @@
   assign even_slot     = readback_even ? wrote_line[1:0] : fetch_even_slot_q;
   assign odd_slot      = readback_odd ? wrote_line[1:0] : fetch_odd_slot_q;
 
-  // A rewind makes every staged or fetched line at or after its target stale
-  assign target_offset    = wrote_line - head;
-  assign target_in_window = target_offset < LINE_W'(4);
+  // A rewind makes every staged or fetched line at or after its target
+  // stale. The target's distance from the head is registered with the
+  // write, against the head before that cycle's retire, so only small
+  // compares remain here.
+  assign write_distance   = write_line - head;
+  assign target_offset    = target_distance[2:0] - {1'b0, retired_q};
+  assign target_in_window = target_near & ~target_distance[3] & (target_distance[2:0] >= {1'b0, retired_q})
+                          & (target_distance[2:0] <= {1'b0, retired_q} + 3'd3);
+  assign target_in_marks  = target_near & (target_distance >= {2'b00, retired_q})
+                          & (target_distance <= {2'b00, retired_q} + 4'd7);
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       slot_offset[k] = 2'(k) - head_slot;
       stale[k]       = rewound & target_in_window & (slot_offset[k] >= target_offset[1:0]);
-      freed[k]       = retire & (2'(k) == head_slot);
+      covered[k]     = (slot_offset[k] == 2'd0) | ((slot_offset[k] == 2'd1) & skip_one)
+                     | ((slot_offset[k] == 2'd2) & skip_two);
+      freed[k]       = retire & covered[k];
     end
   end
 
   // A readback may land outside the window, where its slot belongs to
   // another line. The line read back after a rewind is the target itself
-  // and stays good.
+  // and stays good. A rewind that wrote nothing leaves the target's old
+  // content, so a read of the target is dropped as well.
+  logic even_beyond;
+  logic odd_beyond;
+
+  assign even_beyond      = (slot_offset[even_slot] > target_offset[1:0])
+                          | (~wrote & (slot_offset[even_slot] == target_offset[1:0]));
+  assign odd_beyond       = (slot_offset[odd_slot] > target_offset[1:0])
+                          | (~wrote & (slot_offset[odd_slot] == target_offset[1:0]));
   assign stage_even_store = (readback_even ? target_in_window : fetch_even_q)
-                          & ~(rewound & target_in_window & (slot_offset[even_slot] > target_offset[1:0]))
+                          & ~(rewound & target_in_window & even_beyond)
                           & ~freed[even_slot];
   assign stage_odd_store  = (readback_odd ? target_in_window : fetch_odd_q)
-                          & ~(rewound & target_in_window & (slot_offset[odd_slot] > target_offset[1:0]))
+                          & ~(rewound & target_in_window & odd_beyond)
                           & ~freed[odd_slot];
   assign stage_even_slot  = even_slot;
   assign stage_odd_slot   = odd_slot;
@@ -311,23 +356,26 @@
   logic [3:0]         written;
   logic [3:0]         wanted;
   logic [2:0]         rank [4];
+  logic [3:0]         marked;
   logic               pick_even;
   logic               pick_odd;
 
   assign window_base      = head[LINE_W-1:2];
   assign window_base_next = window_base + 1'b1;
 
-  // Lines written and not staged, in the window after this cycle's retire.
-  // A read in flight is asked again only when the write at the next edge
-  // takes its SRAM.
+  // Lines written, not staged and not marked, in the window after this
+  // cycle's retire. Of the slots freed, only the head's is asked for at
+  // once, so the fetch address keeps its two bases. A read in flight is
+  // asked again only when the write at the next edge takes its SRAM.
   logic [1:0] write_next;
 
   assign write_next = {wr_en_odd, wr_en_even};
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      written[k]   = freed[k] ? ~|wp_at : ~|(wp_at[3:0] & ~(4'hE << slot_offset[k]));
-      wanted[k]    = written[k] & ~staged_next[k] & ~(reading[k] & ~write_next[k[0]]);
+      marked[k]    = empty_mark[{head_index[2] ^ (2'(k) < head_slot), 2'(k)}];
+      written[k]   = freed[k] ? (slot_offset[k] == 2'd0) & ~|wp_at[4:0] : ~|(wp_at[3:0] & ~(4'hE << slot_offset[k]));
+      wanted[k]    = written[k] & (freed[k] | ~marked[k]) & ~staged_next[k] & ~(reading[k] & ~write_next[k[0]]);
       rank[k]      = freed[k] ? 3'd4 : {1'b0, slot_offset[k]};
     end
   end
@@ -346,39 +394,73 @@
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
+  // rewind they are stale. Only a compare and a few gates follow the write
+  // line, since the path goes on across the spine to the bank registers.
+  logic [LINE_W-1:0] window_line [8];
+  logic [4:0]        wanted_at;
+  logic [6:0]        follow_at;
+  logic [7:0]        write_at;
+  logic              retire_two;
+  logic              retire_three;
 
   always_comb begin
-    for (int j = 0; j < 5; j++) begin
+    for (int j = 0; j < 8; j++) begin
       window_line[j] = head + LINE_W'(j);
     end
-    for (int j = 0; j < 3; j++) begin
+    for (int j = 0; j < 5; j++) begin
       wanted_at[j] = wanted[head_slot + 2'(j)];
     end
   end
 
-  // Position j counts from the head before this cycle's retire
+  // Position j counts from the head before this cycle's retire. The window
+  // after it runs from the lines retired to three lines beyond them.
+  assign retire_two   = retire & skip_one;
+  assign retire_three = retire & skip_two;
+
   assign follow_at[0] = ~retire;
-  assign follow_at[1] = 1'b1;
-  assign follow_at[2] = retire | ~wanted_at[0];
-  assign follow_at[3] = ~wanted_at[1];
-  assign follow_at[4] = retire & ~wanted_at[2];
+  assign follow_at[1] = ~retire_two;
+  assign follow_at[2] = ~retire_three & (retire | ~wanted_at[0]);
+  assign follow_at[3] = retire_two | ~wanted_at[1];
+  assign follow_at[4] = retire & (retire_three | ~wanted_at[2]);
+  assign follow_at[5] = retire_two & ~wanted_at[3];
+  assign follow_at[6] = retire_three & ~wanted_at[4];
 
+  // Position 7 only places a mark
   always_comb begin
-    for (int j = 0; j < 5; j++) begin
+    for (int j = 0; j < 8; j++) begin
       write_at[j] = write_line == window_line[j];
     end
   end
 
-  assign rd_follow = (wr_en_even | wr_en_odd) & |(write_at & follow_at);
+  assign rd_follow = (wr_en_even | wr_en_odd) & |(write_at[6:0] & follow_at);
+
+  // ==========================================================================
+  // Empty line marks
+  // ==========================================================================
+
+  // The write stage reports a line in the cycle before it becomes final, so
+  // the mark is set by the edge from which the line may be skipped. A line
+  // more than seven lines ahead of the head then is not marked and retires
+  // at the head alone. Marks are cleared as their lines retire, and from a
+  // rewind's target on, as staged lines are.
+  logic [LINE_W-1:0] open_offset;
+  logic [7:0]        marking;
+  logic [7:0]        empty_mark_next;
+
+  assign open_offset = open_first_line - head;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      logic [2:0] offset;
+      offset             = 3'(i) - head_index;
+      marking[i]         = (written_empty & |write_at & (write_line[2:0] == 3'(i)))
+                         | (open_line_empty & (open_offset < LINE_W'(8)) & (open_first_line[2:0] == 3'(i)));
+      empty_mark_next[i] = (empty_mark[i] & ~(rewound & target_in_marks & (offset >= target_offset))) | marking[i];
+      if ((offset == 3'd0) | ((offset == 3'd1) & skip_one) | ((offset == 3'd2) & skip_two)) begin
+        empty_mark_next[i] = empty_mark_next[i] & ~retire;
+      end
+    end
+  end
 
   // ==========================================================================
   // Registers
@@ -399,11 +481,12 @@
       wr_en_even_q <= 1'b0;
       wr_en_odd_q  <= 1'b0;
       staged       <= '0;
+      empty_mark   <= '0;
     end else begin
       if (retire) begin
-        rel         <= rel + PTR_W'(1);
-        head_before <= head;
-        head_after  <= head_after + LINE_W'(1);
+        rel         <= rel + PTR_W'(advance);
+        head_before <= skip_two ? head_after + LINE_W'(1) : (skip_one ? head_after : head);
+        head_after  <= head_after + LINE_W'(advance);
       end
       continuing   <= continuing_next;
       issue_q      <= issue;
@@ -415,10 +498,14 @@
       wr_en_even_q <= wr_en_even;
       wr_en_odd_q  <= wr_en_odd;
       staged       <= staged_next;
+      empty_mark   <= empty_mark_next;
     end
   end
 
   always_ff @(posedge core_clk) begin
+    target_distance   <= write_distance[3:0];
+    target_near       <= ~|write_distance[LINE_W-1:4];
+    retired_q         <= retire_count;
     from_sram_q       <= ~from_slot;
     from_odd_q        <= candidate_slot[0];
     fetch_even_slot_q <= pick_even ? 2'd2 : 2'd0;
diff -ruN a/rtl/rxdll_reader.sv b/rtl/rxdll_reader.sv
--- a/rtl/rxdll_reader.sv
+++ b/rtl/rxdll_reader.sv
@@ -18,12 +18,14 @@
   input  logic [DW_ADDR_W-1:0]          open_first,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [LINE_W-1:0]             open_last_line,
+  input  logic                          written_empty,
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
@@ -53,7 +55,7 @@
   logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_first;
   logic [(CHECKERS+1)*DW_ADDR_W-1:0] window_last;
   logic [SEG_W-1:0]                  pop;
-  logic                              retire;
+  logic [1:0]                        retire_count;
   logic                              present;
   logic [DWS-1:0]                    present_mask;
   logic [DWS-1:0]                    present_start;
@@ -86,13 +88,15 @@
     .open_last_line     (open_last_line),
     .wr_en_even         (wr_en_even),
     .wr_en_odd          (wr_en_odd),
-    .wr_addr            (wr_addr),
+    .write_line         (write_line),
     .window_valid       (window_valid),
     .window_first       (window_first),
     .window_last        (window_last),
     .occupancy          (occupancy),
+    .written_empty      (written_empty),
+    .open_line_empty    (open_line_empty),
     .pop                (pop),
-    .retire             (retire),
+    .retire_count       (retire_count),
     .present            (present),
     .present_mask       (present_mask),
     .present_start      (present_start),
@@ -153,7 +157,7 @@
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
   logic [2:0]                check_overflow_failed;
   logic [2:0]                check_overflow_nullified;
   logic [2:0]                check_overflow_aborted;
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
@@ -325,7 +327,7 @@
       count_aborted           <= check_valid ? aborted : 3'd0;
       count_checker_overflows <= check_valid ? checker_overflows : 3'd0;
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
@@ -34,7 +35,9 @@
   output logic                            rewound,
   output logic                            open_valid,
   output logic [DW_ADDR_W-1:0]            open_first,
-  output logic [LINE_W-1:0]               open_last_line
+  output logic [LINE_W-1:0]               open_last_line,
+  output logic                            written_empty,
+  output logic                            open_line_empty
 );
 
   // ==========================================================================
@@ -45,7 +48,6 @@
   logic [PTR_W-1:0]   rewind_target;
   logic [PTR_W-1:0]   rewind_target_next;
   logic [PTR_W-1:0]   write_pointer;
-  logic [LINE_W-1:0]  write_line;
   logic               write_enable;
 
   // A held beat is never written, not even at a rewind target. With the
@@ -94,6 +96,23 @@
   end
 
   // ==========================================================================
+  // Lines with nothing to present
+  // ==========================================================================
+
+  // An accepted TLP presents DWs in the line unless only its LCRC DW, at
+  // DW 0, is there. A line is reported once no rewind can reach it: the
+  // line written now when no TLP stays open, and otherwise the open TLP's
+  // first line at that TLP's verdict.
+  logic accepted_presents;
+  logic open_empty_if_accepted;
+  logic open_empty_if_failed;
+
+  assign accepted_presents = (verdict_accept[0] & (|verdict_last_dw[3:0])) | (|verdict_accept[CHECKERS-1:1]);
+  assign written_empty     = write_enable & ~accepted_presents & ~verdict_open_after;
+  assign open_line_empty   = verdict_valid & verdict_carried
+                           & ((verdict_accept[0] & open_empty_if_accepted) | (verdict_rewind & open_empty_if_failed));
+
+  // ==========================================================================
   // Edge 5: pointer, open TLP record
   // ==========================================================================
 
@@ -139,6 +158,10 @@
       open_last_line     <= write_line + LINE_W'(verdict_open_span);
       rewind_target      <= write_pointer + PTR_W'(verdict_shared);
       rewind_target_next <= write_pointer + PTR_W'(verdict_shared) + PTR_W'(1);
+      // The token alone at DW 15, or a kept TLP's LCRC DW that the rewind
+      // target leaves behind
+      open_empty_if_accepted <= ~accepted_presents & (&verdict_open_first_dw);
+      open_empty_if_failed   <= (|verdict_accept) & ~accepted_presents;
     end
   end
 
