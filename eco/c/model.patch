diff -ruN a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -906,6 +906,286 @@
 
 
 # -----------------------------------------------------------------------------
+# Rewinds onto lines with nothing to present
+# -----------------------------------------------------------------------------
+
+# T opens at DW 15 and fails at DW end of its beats-th beat after that. Its
+# first line holds nothing else, or also an earlier TLP's LCRC DW at DW 0
+# ("shared", so that T rewinds to the line after it), or follows a line that
+# holds only such an LCRC DW ("after_lcrc"). After T in the same beat comes
+# C, so that the beat is written back at T's target, or a token at DW 15
+# that fails as well, or nothing, so that the write pointer only goes back.
+def empty_target_group(rng, beats, end, follow, before=None, stall=0):
+    script = [("align", 0), ("tlp", rng.randint(18, 40), None), ("settle",), ("align", 0)]
+    if stall:
+        script.append(("ready_low", stall))
+    if before == "after_lcrc":
+        script += [("align", 4), ("tlp", DWS - 3, None), ("align", 0)]
+    elif before == "shared":
+        script += [("align", 4), ("tlp", DWS - 3, None)]
+    script += [("align", DWS - 1), ("tlp", DWS * (beats - 1) + end + 2, "lcrc")]
+    if follow == "tlp":
+        script += [("tlp", rng.randint(18, 60), None)]
+    elif follow == "token":
+        script += [("align", DWS - 1), ("tlp", rng.randint(5, 40), rng.choice((None, "lcrc")))]
+    return script + [("align", 0), ("settle",)]
+
+
+def rewind_empty_script(rng):
+    script = []
+    for beats, end in ((1, 3), (1, 9), (2, 0), (2, 14), (3, 6), (6, 11)):
+        for follow in ("tlp", "token", None):
+            for before in (None, "after_lcrc", "shared"):
+                script += empty_target_group(rng, beats, end, follow, before)
+    for stall in (2, 5, 9, 14):
+        for before in (None, "after_lcrc"):
+            script += empty_target_group(rng, 2, 5, "tlp", before, stall)
+            script += empty_target_group(rng, 1, 4, "token", before, stall)
+    return script
+
+
+def case_rewind_empty_line(model):
+    script = rewind_empty_script(random.Random(16))
+    about = ("Failed TLPs whose rewind targets a line that holds only their token at DW 15, "
+             "written back, left or rewritten with another token")
+    return LinkPartner(model, 16, script=script), {"cycle_limit": 6000, "about": about,
+                                                    "check": check_rewind_empty_line}
+
+
+# Some rewind must target a line that holds only the failed TLP's token
+def check_rewind_empty_line(model, partner):
+    targets = [tlp for tlp in model.tlps
+               if tlp.first_dw == DWS - 1 and not tlp.shared and not tlp.accepted
+               and tlp.end_cycle is not None and tlp.end_cycle > tlp.start_cycle]
+    if len(targets) < 20:
+        raise RuntimeError(f"rewind_empty_line: only {len(targets)} failed TLPs open at DW 15")
+
+
+# -----------------------------------------------------------------------------
+# Lines freed together
+# -----------------------------------------------------------------------------
+
+# TLPs of 17 framed DWs from DW 0, each with idle DWs after it: a line to
+# present and a line that holds only the LCRC DW, which retire in one cycle.
+# A pause first lets the idle timer return what waits, so that at the reset
+# threshold every return falls due on two TLPs' lines and takes at most one
+# more header freed in its own cycle.
+LINE_PAIR_TLPS = 120
+LINE_PAIR_PAUSE = 100
+
+
+def line_pair_script():
+    script = [("pause", LINE_PAIR_PAUSE), ("align", 0), ("mark", "line_pairs")]
+    for _ in range(LINE_PAIR_TLPS):
+        script += [("tlp", DWS + 1, None), ("align", 0)]
+    return script + [("settle",)]
+
+
+# Line pairs after short stalls of rd_ready. Each TLP's first line is then
+# read from its SRAM in the cycle of the write to the same SRAM, so revision
+# C's reader presents one TLP every two cycles, as fast as they arrive, and
+# does not catch up (listed miss)
+def case_line_pairs_stalled(model):
+    script = [("align", 0)]
+    for index in range(80):
+        if index >= 20 and index % 10 == 0:
+            script.append(("ready_low", index // 10))
+        script += [("tlp", DWS + 1, None), ("align", 0)]
+    about = ("TLPs of 17 framed DWs from DW 0, a line to present and a line with only the LCRC DW "
+             "each, with rd_ready low for 2 to 7 cycles before every tenth from the twentieth")
+    return LinkPartner(model, 17, script=script + [("settle",)]), {"about": about}
+
+
+# The bench checks the returns from the first TLP's end until the timer has
+# returned the last one
+def line_pair_window(model, partner):
+    pairs = [tlp for tlp in model.tlps if tlp.start_cycle >= partner.marks["line_pairs"]]
+    if len(pairs) < LINE_PAIR_TLPS or any(len(tlp.dws) != DWS + 1 or tlp.first_dw for tlp in pairs):
+        raise RuntimeError("the run of line pairs holds other TLPs")
+    return pairs[0].end_cycle, pairs[-1].end_cycle + LINE_PAIR_PAUSE
+
+
+# -----------------------------------------------------------------------------
+# Line triples after stalls
+# -----------------------------------------------------------------------------
+
+# TLPs of 33 framed DWs from DW 0: two lines to present and a line that holds
+# only the LCRC DW. While rd_ready is low the head waits on a first line with
+# the second line after it empty, and the even SRAM's fetch of the line after
+# that lies in the next block of four lines, past the fetch window's slot.
+LINE_TRIPLE_TLPS = 60
+LINE_TRIPLE_EVERY = 5
+LINE_TRIPLE_STALLS = tuple(range(1, 13))
+
+
+def line_triple_script():
+    script = [("align", 0)]
+    for index in range(LINE_TRIPLE_TLPS):
+        if index % LINE_TRIPLE_EVERY == LINE_TRIPLE_EVERY - 1:
+            stall = LINE_TRIPLE_STALLS[index // LINE_TRIPLE_EVERY % len(LINE_TRIPLE_STALLS)]
+            script.append(("ready_low", stall))
+        script += [("tlp", 2 * DWS + 1, None), ("align", 0)]
+    return script + [("settle",)]
+
+
+def case_line_triples_stalled(model):
+    about = ("TLPs of 33 framed DWs from DW 0, two lines to present and a line with only the LCRC DW "
+             "each, with rd_ready low for 1 to 12 cycles before every fifth, so that a stalled head's "
+             "even fetch reads a line of the next block of four")
+    return LinkPartner(model, 18, script=line_triple_script()), {"about": about,
+                                                                 "check": check_line_triples}
+
+
+# Every TLP must leave its third line with only the LCRC DW
+def check_line_triples(model, partner):
+    triples = [tlp for tlp in model.tlps if len(tlp.dws) == 2 * DWS + 1 and tlp.first_dw == 0]
+    if len(triples) != len(model.tlps) or len(triples) < LINE_TRIPLE_TLPS:
+        raise RuntimeError("line_triples_stalled holds other TLPs")
+
+
+# -----------------------------------------------------------------------------
+# Token lines after stalls
+# -----------------------------------------------------------------------------
+
+# TLPs of 98 framed DWs whose STP token stands alone at DW 15, so that the
+# token line holds nothing to present and six lines to present follow it.
+# After a stall the reader is several lines behind, so the open TLP's token
+# line lies a block of four lines or more past the fetch window while a
+# middle line with the same two low bits still waits for its fetch.
+TOKEN_LINE_TLPS = 60
+TOKEN_LINE_EVERY = 5
+TOKEN_LINE_STALLS = tuple(range(1, 13))
+
+
+def token_line_script(lines=6):
+    script = [("align", DWS - 1)]
+    for index in range(TOKEN_LINE_TLPS):
+        if index % TOKEN_LINE_EVERY == TOKEN_LINE_EVERY - 1:
+            stall = TOKEN_LINE_STALLS[index // TOKEN_LINE_EVERY % len(TOKEN_LINE_STALLS)]
+            script.append(("ready_low", stall))
+        script += [("tlp", lines * DWS + 2, None), ("align", DWS - 1)]
+    return script + [("align", 0), ("settle",)]
+
+
+def case_token_lines_stalled(model):
+    about = ("TLPs of 98 framed DWs with the STP token alone at DW 15, a line with only the token and "
+             "six lines to present each, with rd_ready low for 1 to 12 cycles before every fifth, so "
+             "that a middle line is fetched while the open TLP's token line lies in a later block")
+    return LinkPartner(model, 19, script=token_line_script()), {"about": about,
+                                                               "check": check_token_lines}
+
+
+# Every TLP must open at DW 15 and span the given lines after its token line
+def check_token_line_shape(model, lines, name):
+    tokens = [tlp for tlp in model.tlps if len(tlp.dws) == lines * DWS + 2 and tlp.first_dw == DWS - 1]
+    if len(tokens) != len(model.tlps) or len(tokens) < TOKEN_LINE_TLPS:
+        raise RuntimeError(f"{name} holds other TLPs")
+
+
+def check_token_lines(model, partner):
+    check_token_line_shape(model, 6, "token_lines_stalled")
+
+
+# Three lines to present after each token line, so that every TLP takes four
+# lines and its first line lies in the odd SRAM. The odd lines to present
+# then need every read that the odd SRAM has free between its writes, and
+# after a stall a first line enters the staging window too late for the
+# read before its SRAM's next write. Revision C misses the 7-cycle bound by
+# one cycle (listed miss).
+def case_token_lines_3_stalled(model):
+    about = ("TLPs of 50 framed DWs with the STP token alone at DW 15, a line with only the token and "
+             "three lines to present each, so that every first line lies in the odd SRAM, with rd_ready "
+             "low for 1 to 12 cycles before every fifth")
+    return LinkPartner(model, 19, script=token_line_script(3)), {"about": about,
+                                                                "check": check_token_lines_3}
+
+
+def check_token_lines_3(model, partner):
+    check_token_line_shape(model, 3, "token_lines_3_stalled")
+
+
+# -----------------------------------------------------------------------------
+# Revision C's sign-off runs
+# -----------------------------------------------------------------------------
+
+# The bench takes twelve runs, so the cases of revision C's changes run inside
+# four of them, after the host's own stimulus. Each stream starts on a line
+# that is a multiple of eight, as in its own case, so that it meets the same
+# SRAMs, staging slots and skip marks.
+FOLD_LINES = 8
+FOLD_CYCLES = 3000
+
+
+def folded(host, streams):
+    def case(model):
+        partner, options = host(model)
+        for stream in streams:
+            partner.script.extend([("settle",), ("line_align", FOLD_LINES)] + stream())
+        options = dict(options)
+        options["cycle_limit"] = options.get("cycle_limit", CYCLE_LIMIT) + FOLD_CYCLES * len(streams)
+        return partner, options
+    return case
+
+
+def discard_stream_script(seed, count):
+    return lambda: discard_stream(random.Random(seed), count)
+
+
+# Memory reads as in credit_wrap, after the registers run has set
+# CONTROL[11:8] to 15. Without a credit account the link partner keeps the
+# reader bound's headers below the commit queue's margin.
+def credit_wrap_script():
+    rng = random.Random(24)
+    script = [("set", "credits", (400, 100))]
+    for _ in range(CREDIT_WRAP_BEATS):
+        reads = rng.choices((1, 2, 3), weights=(1, 1, 8))[0]
+        sizes = [5, 5, 6] if reads == 3 else [rng.choice((5, 6)) for _ in range(reads)]
+        rng.shuffle(sizes)
+        script += [("align", 0)] + [("tlp", size, None) for size in sizes]
+    return script + [("align", 0), ("settle",)]
+
+
+# held_idle first, with rd_ready low until its release, then the checker
+# overflow run, the rewinds onto lines with nothing to present and the line
+# pairs
+def checker_overflow_folded_partner(model):
+    host, _ = case_checker_overflow(model)
+    script = list(held_idle_partner(model).script) + list(host.script)
+    script += [("settle",), ("line_align", FOLD_LINES)] + rewind_empty_script(random.Random(16))
+    script += [("settle",)] + line_pair_script()
+    return LinkPartner(model, 4, script=script, ready=lambda cycle: cycle >= HELD_IDLE_RELEASE)
+
+
+def case_checker_overflow_folded(model):
+    probe = RxdllModel(checkers=model.checkers, buffer_lines=PTR_MOD)
+    probe_partner = checker_overflow_folded_partner(probe)
+    probe_partner.run(CYCLE_LIMIT + 3 * FOLD_CYCLES)
+    model.held_cycles = held_beats(probe, probe_partner)
+    model.buffer_lines = PTR_MOD
+    model.buffer = [[0] * DWS for _ in range(PTR_MOD)]
+
+    options = {"held_known": True, "cycle_limit": CYCLE_LIMIT + 3 * FOLD_CYCLES}
+
+    def check(model, partner):
+        check_held_idle(model, partner)
+        check_rewind_empty_line(model, partner)
+        options["line_pairs"] = line_pair_window(model, partner)
+
+    options["check"] = check
+    return checker_overflow_folded_partner(model), options
+
+
+SIGNOFF_FOLDS = {
+    "lcrc_errors": folded(case_lcrc_errors, [discard_stream_script(185, 30),
+                                             discard_stream_script(2795, 30), token_line_script]),
+    "sequence": folded(case_sequence, [discard_stream_script(10592, 40),
+                                       discard_stream_script(1936, 30), line_triple_script]),
+    "checker_overflow": case_checker_overflow_folded,
+    "registers": folded(case_registers, [credit_wrap_script]),
+}
+
+
+# -----------------------------------------------------------------------------
 # Directed cases of single beats
 # -----------------------------------------------------------------------------
 
@@ -974,12 +1254,18 @@
     "workload_threshold_2": workload_at(2),
     "workload_threshold_4": workload_at(4),
     "credit_wrap": case_credit_wrap,
+    "rewind_empty_line": case_rewind_empty_line,
+    "line_pairs_stalled": case_line_pairs_stalled,
+    "line_triples_stalled": case_line_triples_stalled,
+    "token_lines_stalled": case_token_lines_stalled,
+    "token_lines_3_stalled": case_token_lines_3_stalled,
     "rewind_writes_nothing": case_rewind_writes_nothing,
     "short_ends_cut": SHORT_ENDS_CUT,
     "short_ends_eight": SHORT_ENDS_EIGHT,
     "short_ends_nullified": SHORT_ENDS_NULLIFIED,
     "short_ends_mixed": SHORT_ENDS_MIXED,
 }
+CASE_BUILDERS.update(SIGNOFF_FOLDS)
 
 
 # -----------------------------------------------------------------------------
@@ -1049,6 +1335,9 @@
         lines.append(f"X control {options['control']:x}")
     if options.get("isolated_returns"):
         lines.append("X isolated_returns 1")
+    if "line_pairs" in options:
+        first, last = options["line_pairs"]
+        lines += [f"X line_pairs_from {first:x}", f"X line_pairs_to {last:x}"]
     for cycle, value in options.get("control_writes", ()):
         lines.append(f"C {cycle:x} {value:x}")
     if mode == "hold":
diff -ruN a/model/link_partner.py b/model/link_partner.py
--- a/model/link_partner.py
+++ b/model/link_partner.py
@@ -122,6 +122,8 @@
 #   ("ready_low", count)     rd_ready low for the next count cycles
 #   ("pause", count)         no valid beat for count cycles once the queue is sent
 #   ("set", name, value)     change a partner attribute (ready, gap, credits)
+#   ("line_align", lines)    once settled, TLPs of one line each until the write
+#                            pointer is a multiple of lines
 #
 # credits = (lines, headers) keeps the lines and headers in use, as the
 # model's reader bound counts them, below those limits. account = (headers,
@@ -472,6 +474,17 @@
                 return True
             return self._replay_timer(cycle)
 
+        # A stream that runs after other traffic meets the same SRAMs, staging
+        # slots and skip marks as it does alone when its first line is the
+        # same modulo the marks' window
+        if kind == "line_align":
+            if not self._settled(cycle):
+                return self._replay_timer(cycle)
+            self.script.popleft()
+            lines = (-self.model.wp) % item[1]
+            self.script.extendleft(reversed([("tlp", DWS, None)] * lines + [("settle",)]))
+            return True
+
         if kind == "wait_until":
             if cycle >= item[1]:
                 self.script.popleft()
diff -ruN a/model/murphi/README.rst b/model/murphi/README.rst
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -318,3 +318,89 @@
    rest of the beat with idle DWs. Without this, the model's link partner
    could not end a TLP while the reader waited for the same header, which
    no real link partner does.
+
+7. Revision C
+=============
+
+In revision C's patched copy ``pipeline.m`` holds revision C's reader and
+four buffer lines. ``make rev-c-model`` runs it, and ``make
+rev-c-model-mutants`` runs its wrong rules. The link model is the same in
+both revisions.
+
+7.1 Reader
+----------
+
+The head line retires by its own rule, and up to two lines after it retire
+at the same edge when each is written, final and holds nothing to present. A
+line is final once the open TLP's token lies beyond it, because a rewind
+targets the line of the failed TLP's token or the line after it. It holds
+nothing to present when no committed TLP has a presented DW in it. The reader
+decides this at every edge from the registered state, as the RTL does, so it
+keeps no mark that a rewind would have to clear. The properties are those of
+section 1.2, now with up to three lines retired at one edge.
+
+7.2 Size and reach
+------------------
+
+Three retires at one edge need the head and two lines with nothing to present
+behind it written while the next beat is not held, which three lines cannot
+hold. The buffer is therefore four lines, in a pointer space of eight. The
+other sizes are those of section 2.
+
+Runs of copies of the model with one added assertion showed the following
+reached: two retires at one edge with three lines, three retires with four
+lines, and a rewind onto a line that holds only the failed TLP's STP token.
+
+The model leaves out the commit queue window of the RTL, which judges a line
+from the first four entries and counts it as used when all four end before
+it. The model's commit queue holds four entries, so its window is the whole
+queue. It also leaves out a line that holds an earlier TLP's LCRC DW at DW 0
+and a token at DW 15, which its lines of four DWs and TLPs of three and six
+DWs cannot form, and the SRAM read in flight at a rewind that writes nothing,
+because a fetch and its staging store are one edge.
+
+7.3 Results and wrong rules
+---------------------------
+
+The run below was made with rumur 2025.02.02 and four threads by ``make
+rev-c-model``, whose limit is 1,800 s.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 18 18 42
+
+   * - Run
+     - States
+     - Time
+     - Result
+   * - pipeline, four lines
+     - 4,891,694
+     - 310 s
+     - No error found
+
+``make rev-c-model-mutants`` runs wrong rules 1 to 6 of section 5 on the
+four-line model and the three below. Each was caught by the property named
+beside it.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 10 45 45
+
+   * - Variant
+     - Wrong rule
+     - Result
+   * - pipeline 1 to 6
+     - As in section 5
+     - As in section 5; 2,571, 5,089, 36, 168, 10,173 and 209,590 states
+   * - pipeline 7
+     - A line that holds only the open TLP's STP token is taken as final
+     - Write pointer within the buffer, 2,938 states: the line retires and the
+       TLP's rewind then targets a released line
+   * - pipeline 8
+     - A line is taken as holding nothing to present when its DW 0 holds
+       nothing to present
+     - Buffer drains, 147 states: a committed TLP's DWs retire unpresented
+       and its entry never leaves the commit queue
+   * - pipeline 9
+     - The line at the write pointer is retired with the head
+     - Write pointer within the buffer, 170 states
diff -ruN a/model/murphi/pipeline.m b/model/murphi/pipeline.m
--- a/model/murphi/pipeline.m
+++ b/model/murphi/pipeline.m
@@ -9,8 +9,8 @@
 
 const
   DWS           : 4;
-  LINES         : 3;
-  PTR_SPACE     : 6;
+  LINES         : 4;
+  PTR_SPACE     : 8;
   CHECKERS      : 2;
   STAGE_SLOTS   : 2;
   COMMIT_DEPTH  : 4;
@@ -21,10 +21,14 @@
   PLACES        : 3;
   IDS           : 4;
   QUIET_LIMIT   : 2;
+  RETIRES       : 3;
 
   -- 0 design rules, 1 rewind by the earliest failed TLP (DR-8 before its fix),
   -- 2 one-line skid, 3 retire lines with pending DWs, 4 retire only presented
-  -- lines, 5 hold judged one line late, 6 a rewind in a held beat writes it
+  -- lines, 5 hold judged one line late, 6 a rewind in a held beat writes it,
+  -- 7 a line that holds only the open TLP's STP token is skipped, 8 a line is
+  -- skipped when its DW 0 has nothing to present, 9 the line at the write
+  -- pointer is skipped
   MUTANT        : 0;
 
 type
@@ -340,6 +344,19 @@
          & distance((open_first.line + span) % PTR_SPACE, line) < LINES + 2;
 end;
 
+-- A line after the head retires with the line before it when it is final,
+-- that is when the open TLP's token lies beyond it, since a rewind never
+-- targets a line before that token, and when no committed TLP has a
+-- presented DW in it
+function skipped(line : ptr_t) : boolean;
+begin
+  if MUTANT = 8 then
+    return !committed(line, 0) & pending_from(line) = DWS;
+  end;
+  return !unpresented(line, 0, DWS)
+         & (pending_from(line) = DWS | (MUTANT = 7 & pending_from(line) = DWS - 1));
+end;
+
 function drained() : boolean;
 begin
   return rel = wp & commit_count = 0 & port_count = 0 & !flight_valid
@@ -506,6 +523,9 @@
   old_wp       : ptr_t;
   old_rel      : ptr_t;
   moved        : boolean;
+  line         : ptr_t;
+  retired      : 0..RETIRES;
+  written      : 0..LINES;
 begin
   old_wp := wp;
   old_rel := rel;
@@ -729,7 +749,9 @@
     port_count := port_count + 1;
   end;
 
-  -- Reader: retire the head line
+  -- Reader: retire the head line, and with it up to RETIRES - 1 lines after
+  -- it that are final and hold nothing to present
+  retired := 0;
   if rel != wp then
     upto := pending_from(rel);
     if MUTANT = 3 then
@@ -737,20 +759,41 @@
     end;
     if upto = DWS & !unpresented(rel, head_done, DWS)
        & (MUTANT != 4 | head_done = DWS) then
-      -- A released line holds no value for the model, so reading one before it
-      -- is written again stops the check.
-      undefine buffer[rel % LINES];
-      if distance(fetch, rel) > 0 then
-        undefine stage[rel % STAGE_SLOTS];
+      retired := 1;
+    end;
+  end;
+  written := distance(wp, rel);
+  if MUTANT = 9 & written < LINES then
+    written := written + 1;
+  end;
+  for k : 1..RETIRES-1 do
+    line := (rel + k) % PTR_SPACE;
+    if retired = k & k < written then
+      if skipped(line) then
+        retired := k + 1;
       end;
-      rel := next_ptr(rel);
-      moved := true;
-      head_done := 0;
-      if distance(fetch, old_rel) = 0 then
-        fetch := rel;
+    end;
+  end;
+
+  -- A released line holds no value for the model, so reading one before it
+  -- is written again stops the check.
+  for k : 0..RETIRES-1 do
+    if k < retired then
+      line := (rel + k) % PTR_SPACE;
+      undefine buffer[line % LINES];
+      if distance(fetch, rel) > k then
+        undefine stage[line % STAGE_SLOTS];
       end;
     end;
   end;
+  if retired > 0 then
+    rel := (rel + retired) % PTR_SPACE;
+    moved := true;
+    head_done := 0;
+    if distance(fetch, old_rel) < retired then
+      fetch := rel;
+    end;
+  end;
 
   -- Reader: issue the head line
   issue := false;
diff -ruN a/model/rxdll_model.py b/model/rxdll_model.py
--- a/model/rxdll_model.py
+++ b/model/rxdll_model.py
@@ -35,9 +35,9 @@
 RETURN_UNIT = 4
 RETURN_TIMER = 63
 
-# Rules for the OVERFLOW status bit: the released design sets it for every
-# held beat, and the specification only for a held beat that holds a DW of
-# a TLP
+# Rules for the OVERFLOW status bit: revisions A and B set it for every held
+# beat, and revision C only for a held beat that holds a DW of a TLP, as the
+# specification does
 OVERFLOW_ANY_HELD = "any_held_beat"
 OVERFLOW_HELD_TLP = "held_tlp_dw"
 
@@ -357,7 +357,7 @@
     def __init__(self, checkers=None, ack_latency=ACK_LATENCY_RESET,
                  credit_threshold=CREDIT_THRESHOLD_RESET, held_cycles=(),
                  reader_delay=READER_DELAY, header_margin=HEADER_MARGIN,
-                 overflow_rule=OVERFLOW_ANY_HELD, buffer_lines=LINES):
+                 overflow_rule=OVERFLOW_HELD_TLP, buffer_lines=LINES):
         self.checkers = package_checkers() if checkers is None else checkers
         self.ack_latency = ack_latency
         self.credit_threshold = credit_threshold
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,9 +11,9 @@
 from link_partner import LinkPartner, Packet, header_dw, tlp_body
 from rxdll_model import (ABORTED, ACCEPTED, COMMIT_DEPTH, DUPLICATE, DWS, HOLD_DROP,
                          LCRC_ERROR, LCRC_RESIDUE, LCRC_STP_SEED, NULLIFIED, OVERFLOW,
-                         OVERFLOW_HELD_TLP, SEQUENCE_ERROR, RxdllModel, crc_bit_step, data_credits,
-                         decode_segments, lcrc_bytes, lcrc_register, lcrc_word_ok, make_stp,
-                         package_checkers, package_value, stp_word)
+                         OVERFLOW_ANY_HELD, OVERFLOW_HELD_TLP, SEQUENCE_ERROR, RxdllModel,
+                         crc_bit_step, data_credits, decode_segments, lcrc_bytes, lcrc_register,
+                         lcrc_word_ok, make_stp, package_checkers, package_value, stp_word)
 
 FIRST = 16
 IDLE = (0, 0, 0, 0, 0)
@@ -263,7 +263,7 @@
 
 
 def test_held_idle_beat_sets_overflow_by_the_released_rule():
-    model = held_idle_beat()
+    model = held_idle_beat(overflow_rule=OVERFLOW_ANY_HELD)
     assert model.registers()["STATUS"] & 1
     assert model.registers()["HOLD_DROPS"] == 0
 
@@ -272,7 +272,24 @@
     model = held_idle_beat(overflow_rule=OVERFLOW_HELD_TLP)
     assert not model.registers()["STATUS"] & 1
     assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED)]
-    assert held_idle_beat(overflow_rule=OVERFLOW_HELD_TLP).writes == held_idle_beat().writes
+    assert held_idle_beat().writes == held_idle_beat(overflow_rule=OVERFLOW_ANY_HELD).writes
+
+
+# Revision C follows the specified rule in every case
+def test_specified_overflow_rule_by_default():
+    assert not held_idle_beat().registers()["STATUS"] & 1
+
+
+# A held beat whose only TLP would be discarded anyway still loses a DW of a
+# TLP, so it sets OVERFLOW
+def test_held_beat_of_a_nullified_tlp():
+    nullified = list(packet(1, 6).frame())
+    nullified[-1] = with_bits(nullified[-1], nullify=1)
+    stream = packet(0, 18).frame() + [IDLE] * 14 + nullified + [IDLE] * 10 + packet(1, 18).frame()
+    model = run(back_to_back(stream), held_cycles={FIRST + 2})
+    assert verdicts(model) == [(0, ACCEPTED), (1, NULLIFIED), (1, ACCEPTED)]
+    assert model.registers()["STATUS"] & 1
+    assert model.registers()["HOLD_DROPS"] == 0
 
 
 def test_held_tlp_beat_sets_overflow_by_the_specified_rule():
@@ -474,9 +491,14 @@
     assert model.check_complete() == []
 
 
+# The sign-off run adds longer TLPs after the host case, so the host case is
+# run alone here
 def test_stalled_discards_take_no_lines():
-    model, _, _, _, mode = generate.build_case("lcrc_errors")
-    assert mode == "exact"
+    model = RxdllModel()
+    partner, options = generate.case_lcrc_errors(model)
+    partner.run(options["cycle_limit"])
+    model.finish(generate.IDLE_AFTER)
+    assert not model.hold_risk
     assert model.bound.max_lines < 32
     assert model.registers()["HOLD_DROPS"] == 0
     assert model.registers()["STATUS"] & 1 == 0
@@ -517,14 +539,14 @@
 
 
 # The hold rule does not look at the beat's contents, so an idle beat at a
-# full buffer is held and sets OVERFLOW although it loses no DW
+# full buffer is held. It loses no DW and leaves OVERFLOW clear.
 def test_held_idle_beat():
     stream = packet(0, 18).frame() + [IDLE] * 14 + [IDLE] * 16 + packet(1, 18).frame()
     model = run(back_to_back(stream), held_cycles={FIRST + 2})
     assert [action for _, action, _ in model.writes] == ["advance", "advance", "hold",
                                                           "advance", "advance"]
     assert verdicts(model) == [(0, ACCEPTED), (1, ACCEPTED)]
-    assert model.registers()["STATUS"] & 1
+    assert not model.registers()["STATUS"] & 1
     assert model.registers()["HOLD_DROPS"] == 0
 
 
@@ -737,6 +759,54 @@
     assert cycles > 200
 
 
+# After line_align the next TLP's first line is a multiple of eight
+def test_partner_aligns_lines():
+    model = RxdllModel()
+    script = [("tlp", 18, None) for _ in range(3)] + [("settle",), ("line_align", 8), ("tlp", 40, None)]
+    LinkPartner(model, 20, script=script).run(1000)
+    model.finish()
+    assert model.check_complete() == []
+    assert model.tlps[3].first_line % 8 != 0 and model.tlps[-1].first_line % 8 == 0
+
+
+def test_line_pair_window_refuses_other_tlps():
+    model, partner = generate.build_case("checker_overflow")[:2]
+    first, last = generate.line_pair_window(model, partner)
+    assert last - first > generate.LINE_PAIR_TLPS
+    partner.marks["line_pairs"] = 0
+    with pytest.raises(RuntimeError, match="line pairs"):
+        generate.line_pair_window(model, partner)
+
+
+def test_rewind_empty_line_check_needs_rewinds():
+    model, partner = generate.build_case("rewind_empty_line")[:2]
+    model.tlps = [tlp for tlp in model.tlps if tlp.accepted]
+    with pytest.raises(RuntimeError, match="rewind_empty_line"):
+        generate.check_rewind_empty_line(model, partner)
+
+
+def test_line_triples_check_refuses_other_tlps():
+    model, partner = generate.build_case("line_triples_stalled")[:2]
+    model.tlps[10].first_dw = 1
+    with pytest.raises(RuntimeError, match="line_triples_stalled"):
+        generate.check_line_triples(model, partner)
+
+
+def test_token_lines_check_refuses_other_tlps():
+    model, partner = generate.build_case("token_lines_stalled")[:2]
+    model.tlps[10].first_dw = 0
+    with pytest.raises(RuntimeError, match="token_lines_stalled"):
+        generate.check_token_lines(model, partner)
+
+
+def test_token_lines_3_check_refuses_other_tlps():
+    model, partner = generate.build_case("token_lines_3_stalled")[:2]
+    generate.check_token_lines_3(model, partner)
+    model.tlps[10].dws = model.tlps[10].dws[:-DWS]
+    with pytest.raises(RuntimeError, match="token_lines_3_stalled holds other TLPs"):
+        generate.check_token_lines_3(model, partner)
+
+
 def test_partner_replays_spend_nothing():
     model = RxdllModel(reader_delay=2, header_margin=0)
     script = [("tlp", 20, "lcrc" if index % 5 == 2 else None) for index in range(30)]
