--- a/tb/rxdll_tb.sv
+++ b/tb/rxdll_tb.sv
@@ -257,6 +257,7 @@
   int           control_at_cycle[$];
   logic [15:0]  control_at_value[$];
   bit           isolated_returns = 1'b0;
+  bit           latency_returns = 1'b0;
 
   // Revision C's return rule, under which lines alone fire a return with no
   // header. Such returns are then counted, not failed.
@@ -477,6 +478,8 @@
             ok = parse_int(words[2], control_start) && control_start < 'h10000;
           end else if (ok && words[1] == "isolated_returns") begin
             isolated_returns = 1'b1;
+          end else if (ok && words[1] == "latency_returns") begin
+            latency_returns = 1'b1;
           end else if (ok && words[1] == "zero_raises") begin
             zero_raises = 1'b1;
           end else if (ok && words[1] == "line_pairs_from") begin
@@ -2453,12 +2456,14 @@
     print_figures();
   endtask
 
-  // After the longest wait the bound must hold again for a run of TLPs
+  // After the longest wait the bound must hold again for a run of TLPs. A
+  // case that asks for it is held to this too, because TLPs behind a backlog
+  // that never shrinks are all excused as waiting behind earlier lines.
   task automatic check_backlog();
     int worst;
     int worst_index;
     int checked_after;
-    if (test_name != "backlog") return;
+    if (test_name != "backlog" && !latency_returns) return;
     worst = -1;
     worst_index = 0;
     foreach (first_line_cycle[j]) begin
