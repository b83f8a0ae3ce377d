--- a/model/generate.py
+++ b/model/generate.py
@@ -193,11 +193,14 @@
 FIELD_WRITES = ((900, 1), (1500, 0), (2100, 8), (2700, 15), (3300, 2))
 
 
+def field_write_script():
+    rng = random.Random(23)
+    return [("tlp", rng.choice((18, 18, 24, 40, 130)), None) for _ in range(2600)]
+
+
 def case_field_write(model):
     options = set_threshold(model, 15)
-    rng = random.Random(23)
-    script = [("wait_until", CONTROL_WRITTEN_BY)]
-    script += [("tlp", rng.choice((18, 18, 24, 40, 130)), None) for _ in range(2600)]
+    script = [("wait_until", CONTROL_WRITTEN_BY)] + field_write_script()
     partner = LinkPartner(model, 23, script=script, credits=(300, 40))
     writes = [(cycle, control_value(threshold)) for cycle, threshold in FIELD_WRITES]
     return partner, dict(options, control_writes=writes, cycle_limit=8000)
@@ -787,7 +790,7 @@
         raise RuntimeError("no rewind in the case")
 
 
-def case_rewind_staging(model):
+def rewind_staging_script():
     # B from DW 0 of line 10 for six beats, its last beat written back at
     # line 10 and starting C, which ends in line 12
     script = [("tlp", 60, None)] + rewind_group(6, 3)
@@ -814,6 +817,11 @@
     for b_beats in (4, 6, 8):
         for c_beats in (1, 2, 4):
             script += rewind_group(b_beats, c_beats, b_end=3, stall=8)
+    return script
+
+
+def case_rewind_staging(model):
+    script = rewind_staging_script()
     return LinkPartner(model, 13, script=script), {"cycle_limit": 12000, "check": check_rewritten_lines}
 
 
@@ -985,12 +993,17 @@
 # read from its SRAM in the cycle of the write to the same SRAM, so revision
 # C's reader presents one TLP every two cycles, as fast as they arrive, and
 # does not catch up (listed miss)
-def case_line_pairs_stalled(model):
+def line_pairs_stalled_script():
     script = [("align", 0)]
     for index in range(80):
         if index >= 20 and index % 10 == 0:
             script.append(("ready_low", index // 10))
         script += [("tlp", DWS + 1, None), ("align", 0)]
+    return script + [("settle",)]
+
+
+def case_line_pairs_stalled(model):
+    script = line_pairs_stalled_script()[:-1]
     about = ("TLPs of 17 framed DWs from DW 0, a line to present and a line with only the LCRC DW "
              "each, with rd_ready low for 2 to 7 cycles before every tenth from the twentieth")
     return LinkPartner(model, 17, script=script + [("settle",)]), {"about": about}
@@ -1104,6 +1117,21 @@
     check_token_line_shape(model, 3, "token_lines_3_stalled")
 
 
+# Token lines of token_lines_stalled one line later, so that every line of
+# each TLP has the other parity. A middle line read from the odd SRAM with no
+# even read at the same edge must go out in the cycle of its read, or the
+# line after it is late.
+def token_lines_odd_script():
+    return [("tlp", DWS, None)] + token_line_script()
+
+
+def case_token_lines_odd(model):
+    about = ("a one-line TLP, then TLPs of 98 framed DWs with the STP token alone at DW 15 as in "
+             "token_lines_stalled, each line one later, with rd_ready low for 1 to 12 cycles before "
+             "every fifth")
+    return LinkPartner(model, 19, script=token_lines_odd_script()), {"about": about}
+
+
 # -----------------------------------------------------------------------------
 # Credit returns of revision D
 # -----------------------------------------------------------------------------
@@ -1151,10 +1179,14 @@
 STOPPED_WRITES = ((900, 1), (1500, 15), (2100, 2), (2700, 15), (3300, 0), (3900, 3))
 
 
+def threshold_stopped_script():
+    return [("tlp", 1030, None)] * 70 + [("settle",)]
+
+
 def case_threshold_stopped(model):
     options = set_threshold(model, 15)
     options["control"] = control_value(2)
-    script = [("wait_until", CONTROL_WRITTEN_BY)] + [("tlp", 1030, None)] * 70 + [("settle",)]
+    script = [("wait_until", CONTROL_WRITTEN_BY)] + threshold_stopped_script()
     partner = LinkPartner(model, 27, script=script, credits=(300, 40))
     writes = [(cycle, control_value(threshold)) for cycle, threshold in STOPPED_WRITES]
     return partner, dict(options, control_writes=writes, cycle_limit=8000)
@@ -1315,6 +1347,293 @@
 
 
 # -----------------------------------------------------------------------------
+# Revision E's sign-off runs
+# -----------------------------------------------------------------------------
+
+# Revision E's sign-off bench holds every case that revision D passes and the
+# three that revision E is meant to lift, in the same twelve runs. A stream
+# may bring the threshold, link partner limits, rd_ready and PCS gaps of its
+# own case. The threshold is written in the host's traffic before the stream
+# starts, and a random pattern of rd_ready or gaps is indexed from the
+# stream's start as it was from its own case's first beat.
+#
+# Each stream waits until the reader bound is empty. Revision D's folds do
+# not, and a stream that starts while the reader still drains the host's
+# lines meets another window than in its own case: token_lines_3_stalled
+# folded so passed on revision D's RTL.
+CONTROL_LEAD = 400
+
+
+class FoldStream:
+    def __init__(self, name, script, cycles=FOLD_CYCLES, threshold=None, writes=(), credits=None,
+                 ready=None, gap=None, origin=CONTROL_WRITTEN_BY, check=None):
+        self.name = name
+        self.script = script
+        self.cycles = cycles
+        self.threshold = threshold
+        self.writes = writes
+        self.credits = credits
+        self.ready = ready
+        self.gap = gap
+        self.origin = origin
+        self.check = check
+
+
+def always_ready(cycle):
+    return True
+
+
+def never_gap(cycle):
+    return False
+
+
+def fold_items(index, stream):
+    items = [("settle",), ("line_align", FOLD_LINES), ("drain",)]
+    if stream.threshold is not None:
+        items += [("mark", f"fold {index} control"), ("pause", CONTROL_LEAD)]
+    items += [("set", "credits", stream.credits), ("set", "ready", always_ready), ("set", "gap", never_gap)]
+    if stream.ready is not None:
+        items.append(("shift", "ready", stream.ready, stream.origin - 1))
+    if stream.gap is not None:
+        items.append(("shift", "gap", stream.gap, stream.origin - 1))
+    items += [("mark", f"fold {index}"), ("pause", 1)]
+    return items + stream.script() + [("settle",)]
+
+
+def folded_e(host, streams):
+    def case(model):
+        partner, options = host(model)
+        credits = partner.credits
+        for index, stream in enumerate(streams):
+            partner.script.extend(fold_items(index, stream))
+            partner.script.append(("set", "credits", credits))
+        options = dict(options)
+        options["cycle_limit"] = options.get("cycle_limit", CYCLE_LIMIT) + sum(s.cycles for s in streams)
+        host_check = options.get("check")
+        host_writes = list(options.get("control_writes", ()))
+
+        # A stream's CONTROL writes keep their distance from its first beat
+        def check(model, partner):
+            if host_check:
+                host_check(model, partner)
+            writes = list(host_writes)
+            for index, stream in enumerate(streams):
+                if stream.check:
+                    stream.check(model, partner)
+                if stream.threshold is not None:
+                    writes.append((partner.marks[f"fold {index} control"], control_value(stream.threshold)))
+                start = partner.marks[f"fold {index}"] + 1
+                writes += [(start + cycle - stream.origin, control_value(threshold))
+                           for cycle, threshold in stream.writes]
+            options["control_writes"] = writes
+
+        options["check"] = check
+        return partner, options
+    case.streams = streams
+    return case
+
+
+def without_wait(script):
+    if script[0] != ("wait_until", CONTROL_WRITTEN_BY):
+        raise RuntimeError("a folded threshold stream must start with its wait for CONTROL")
+    return script[1:]
+
+
+# -----------------------------------------------------------------------------
+# Staging window of revision E
+# -----------------------------------------------------------------------------
+
+# Line pairs with one stall of rd_ready of each length from 1 cycle to 1.5W
+# + 4 for a window of W = 8 lines. In the even phase rd_ready falls in the
+# cycle after a first line's beat, and in the odd phase one cycle later,
+# after the beat of the line with only the LCRC DW.
+PAIR_STALL_LENGTHS = tuple(range(1, 17))
+PAIR_STALL_PHASES = ("even", "odd")
+PAIR_STALL_AT = 24
+PAIR_STALL_TLPS = 90
+
+
+def pair_stall_script(stall, phase):
+    script = [("align", 0)]
+    for index in range(PAIR_STALL_TLPS):
+        if index == PAIR_STALL_AT and phase == "even":
+            script.append(("ready_low", stall))
+        script.append(("tlp", DWS + 1, None))
+        if index == PAIR_STALL_AT and phase == "odd":
+            script.append(("ready_low", stall))
+        script.append(("align", 0))
+    return script + [("settle",)]
+
+
+def pair_stall_case(stall, phase):
+    def case(model):
+        about = (f"TLPs of 17 framed DWs from DW 0 with rd_ready low for {stall} cycles from the cycle "
+                 f"after TLP {PAIR_STALL_AT}'s {'first' if phase == 'even' else 'second'} beat")
+        partner = LinkPartner(model, 31, script=pair_stall_script(stall, phase))
+        return partner, {"about": about, "latency_returns": True}
+    return case
+
+
+PAIR_STALL_CASES = {f"pair_stall_{stall}_{phase}": pair_stall_case(stall, phase)
+                    for phase in PAIR_STALL_PHASES for stall in PAIR_STALL_LENGTHS}
+
+
+# Line pairs with a stall of 9 cycles in the even phase and, once the reader
+# has caught up, 10 in the odd phase. At the first double retire after each
+# stall, a first line is written 8 lines past the release pointer registered
+# at the edge before, so it is not captured, and it enters the window at its
+# own write edge.
+def far_edge_script():
+    script = [("align", 0)]
+    for index in range(100):
+        if index == 24:
+            script.append(("ready_low", 9))
+        script.append(("tlp", DWS + 1, None))
+        if index == 60:
+            script.append(("ready_low", 10))
+        script.append(("align", 0))
+    return script
+
+
+def case_far_edge_write(model):
+    script = far_edge_script()
+    about = ("TLPs of 17 framed DWs from DW 0 with rd_ready low for 9 and 10 cycles, so that a first line "
+             "is written at the far edge of the window in the cycle of a double retire")
+    partner = LinkPartner(model, 33, script=script + [("settle",)])
+    return partner, {"about": about, "latency_returns": True}
+
+
+# A kept TLP, then X with rd_ready low for the given cycles from its first
+# beat, then B, a resent TLP with a bad LCRC, whose last beat is written back
+# at its first line and starts C. X is one TLP of lead lines, or lead TLPs of
+# a token line, a line to present and a line with only the LCRC DW ("token"),
+# or of a line to present and a line with only the LCRC DW ("pair"), which
+# retire two or three lines in a cycle.
+def window_rewind(lead, stall, b_beats, shape="one"):
+    b_length = DWS * (b_beats - 1) + 6
+    c_length = DWS + 4
+    script = [("settle",), ("line_align", FOLD_LINES), ("drain",), ("tlp", 60, None)]
+    script += [("align", 0), ("tlp", b_length, None), ("settle",), ("align", 0), ("ready_low", stall)]
+    if shape == "one":
+        script += [("tlp", DWS * (lead - 1) + 8, None)]
+    for _ in range(lead if shape != "one" else 0):
+        if shape == "token":
+            script += [("align", DWS - 1), ("tlp", DWS + 2, None)]
+        else:
+            script += [("align", 0), ("tlp", DWS + 1, None)]
+    return script + [("align", 0), ("dup", 1, "lcrc"), ("tlp", c_length, None), ("align", 0), ("settle",)]
+
+
+# Every line of B captured at its write: lead lines of 1 to 6 with the reader
+# stalled until B ends
+WINDOW_CAPTURED = [(lead, lead + beats, beats) for lead in range(1, 7) for beats in (3, 5, 8)]
+
+# B's first line written 8 to 11 lines past the release pointer, not
+# captured, and not yet fetched when B fails, 4 lines into the window or on
+# its last line
+WINDOW_FETCHING = [(6, 27, 8, "token"), (6, 26, 8, "pair"), (6, 27, 8, "pair")]
+
+# B's first line, not captured, is the window's last line when B fails
+WINDOW_LAST_LINE = [(10, 10, 3), (10, 12, 3), (10, 14, 3), (11, 16, 5), (12, 12, 5), (6, 15, 8, "token"),
+                    (6, 14, 8, "pair")]
+
+
+def window_rewind_script(groups):
+    script = [("tlp", 18, None)] * 4
+    for group in groups:
+        script += window_rewind(*group)
+    return script
+
+
+def window_rewind_case(groups, seed):
+    def case(model):
+        script = window_rewind_script(groups)
+        return LinkPartner(model, seed, script=script), {"cycle_limit": 8000, "check": check_rewritten_lines}
+    return case
+
+
+# rd_ready high in every other cycle through short and long TLPs, line pairs,
+# token lines and failed TLPs
+def ready_toggle_script():
+    script = discard_stream(random.Random(32), 120) + line_pair_script() + token_line_script(3)
+    return script + rewind_group(6, 3, lead=4, stall=10) + rewind_group(5, 2, b_end=2, kept=6, lead=2, stall=4)
+
+
+def toggled_ready(cycle):
+    return cycle % 2 == 0
+
+
+def case_ready_toggle(model):
+    partner = LinkPartner(model, 32, script=ready_toggle_script(), ready=toggled_ready, credits=(300, 40))
+    return partner, {"cycle_limit": 6000}
+
+
+SIGNOFF_E_FOLDS = {
+    "signoff_e_lcrc_errors": folded_e(case_lcrc_errors, [
+        FoldStream("latency_lcrc_line", discard_stream_script(185, 30)),
+        FoldStream("latency_two_empty_lines", discard_stream_script(2795, 30)),
+        FoldStream("token_lines_stalled", token_line_script),
+        FoldStream("latency_fetch_pace", discard_stream_script(202, 30)),
+        FoldStream("far_edge_write", far_edge_script),
+        FoldStream("token_lines_odd", token_lines_odd_script)]),
+    "signoff_e_sequence": folded_e(case_sequence, [
+        FoldStream("latency_rewind_fetch", discard_stream_script(10592, 40)),
+        FoldStream("stale_rewind_target", discard_stream_script(1936, 30)),
+        FoldStream("line_triples_stalled", line_triple_script),
+        FoldStream("token_lines_3_stalled", lambda: token_line_script(3)),
+        FoldStream("rewind_captured", lambda: window_rewind_script(WINDOW_CAPTURED)),
+        FoldStream("rewind_fetching", lambda: window_rewind_script(WINDOW_FETCHING)),
+        FoldStream("rewind_last_line", lambda: window_rewind_script(WINDOW_LAST_LINE))]),
+    "signoff_e_backlog": folded_e(case_backlog, [
+        FoldStream("rewind_staging", rewind_staging_script, cycles=12000, check=check_rewritten_lines),
+        FoldStream("threshold_least", lambda: without_wait(threshold_script(random.Random(20))), cycles=8000,
+                   threshold=0, credits=(300, 40), ready=random_ready(201, 0.9), gap=random_gaps(202, 0.1))]),
+    "signoff_e_core_reset": folded_e(case_core_reset, [FoldStream("line_pairs_stalled", line_pairs_stalled_script)]),
+    "signoff_e_ring_reset": folded_e(case_ring_reset, [
+        FoldStream("discards_between", lambda: discards_between_script(random.Random(26)), cycles=8000,
+                   credits=(300, 40)),
+        FoldStream("ready_toggle", ready_toggle_script, cycles=6000, credits=(300, 40), ready=toggled_ready,
+                   origin=0)]),
+    "registers": folded_e(SIGNOFF_FOLDS["registers"], [
+        FoldStream("threshold_greatest", lambda: without_wait(threshold_script(random.Random(21))), cycles=8000,
+                   threshold=15, credits=(300, 40), ready=random_ready(211, 0.9), gap=random_gaps(212, 0.1)),
+        FoldStream("field_write", field_write_script, cycles=8000, threshold=15, writes=FIELD_WRITES,
+                   credits=(300, 40)),
+        FoldStream("threshold_stopped", threshold_stopped_script, cycles=8000, threshold=2, writes=STOPPED_WRITES,
+                   credits=(300, 40))]),
+}
+
+# Cases that run inside revision E's sign-off runs, the hosts first. The
+# folds of revision D that the hosts keep are named with them.
+SIGNOFF_E_CASES = {
+    "workload": ("workload",),
+    "signoff_e_lcrc_errors": ("lcrc_errors",),
+    "signoff_e_sequence": ("sequence",),
+    "checker_overflow": ("checker_overflow", "held_idle", "rewind_empty_line"),
+    "backpressure": ("backpressure",),
+    "signoff_e_backlog": ("backlog",),
+    "presentation": ("presentation",),
+    "buffer_full": ("buffer_full",),
+    "signoff_e_core_reset": ("core_reset",),
+    "signoff_e_ring_reset": ("ring_reset",),
+    "registers": ("registers", "credit_wrap"),
+    "gaps_random": ("gaps_random",),
+}
+for host, builder in SIGNOFF_E_FOLDS.items():
+    SIGNOFF_E_CASES[host] += tuple(stream.name for stream in builder.streams)
+
+# Cases of revision D that no sign-off run of revision E can hold, because a
+# rule of the bench or an account that they need holds for a whole run
+SIGNOFF_E_OUTSIDE = {
+    "idle_timer": "every return of the run is timed by the idle timer alone",
+    "lines_without_header": "every return of the run is timed by the idle timer alone",
+    "stopped_count_raised": "every return of the run is timed by the idle timer alone",
+    "zero_threshold_raised": "every return of the run is judged by the rule of the raise trials",
+    "workload_4kb": "its credit account of 64 headers and 1,168 data credits holds for the whole run",
+}
+
+
+# -----------------------------------------------------------------------------
 # Directed cases of single beats
 # -----------------------------------------------------------------------------
 
@@ -1388,6 +1707,7 @@
     "line_triples_stalled": case_line_triples_stalled,
     "token_lines_stalled": case_token_lines_stalled,
     "token_lines_3_stalled": case_token_lines_3_stalled,
+    "token_lines_odd": case_token_lines_odd,
     "workload_4kb": case_workload_4kb,
     "discards_between": case_discards_between,
     "threshold_stopped": case_threshold_stopped,
@@ -1401,6 +1721,13 @@
     "short_ends_mixed": SHORT_ENDS_MIXED,
 }
 CASE_BUILDERS.update(SIGNOFF_FOLDS)
+CASE_BUILDERS.update(SIGNOFF_E_FOLDS)
+CASE_BUILDERS.update(PAIR_STALL_CASES)
+CASE_BUILDERS["ready_toggle"] = case_ready_toggle
+CASE_BUILDERS["far_edge_write"] = case_far_edge_write
+CASE_BUILDERS["rewind_captured"] = window_rewind_case(WINDOW_CAPTURED, 34)
+CASE_BUILDERS["rewind_fetching"] = window_rewind_case(WINDOW_FETCHING, 35)
+CASE_BUILDERS["rewind_last_line"] = window_rewind_case(WINDOW_LAST_LINE, 36)
 
 
 # -----------------------------------------------------------------------------
@@ -1472,6 +1799,8 @@
         lines.append("X isolated_returns 1")
     if options.get("zero_raises"):
         lines.append("X zero_raises 1")
+    if options.get("latency_returns"):
+        lines.append("X latency_returns 1")
     if "line_pairs" in options:
         first, last = options["line_pairs"]
         lines += [f"X line_pairs_from {first:x}", f"X line_pairs_to {last:x}"]
@@ -1499,7 +1828,14 @@
     parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS))
     parser.add_argument("--out", type=Path, default=CASES)
     parser.add_argument("--checkers", type=int)
+    parser.add_argument("--folds", action="store_true", help="print the cases of revision E's sign-off runs")
     arguments = parser.parse_args()
+    if arguments.folds:
+        for host, names in SIGNOFF_E_CASES.items():
+            print(host, " ".join(names))
+        for name, reason in SIGNOFF_E_OUTSIDE.items():
+            print(f"outside {name}: {reason}")
+        return 0
 
     arguments.out.mkdir(parents=True, exist_ok=True)
     status = 0
--- a/model/link_partner.py
+++ b/model/link_partner.py
@@ -122,6 +122,9 @@
 #   ("ready_low", count)     rd_ready low for the next count cycles
 #   ("pause", count)         no valid beat for count cycles once the queue is sent
 #   ("set", name, value)     change a partner attribute (ready, gap, credits)
+#   ("shift", name, f, at)   set ready or gap to f of the cycle, with this
+#                            cycle taken as cycle at
+#   ("drain",)               send nothing until the reader bound holds no line
 #   ("line_align", lines)    once settled, TLPs of one line each until the write
 #                            pointer is a multiple of lines
 #
@@ -533,4 +536,16 @@
             setattr(self, item[1], item[2])
             return True
 
+        if kind == "drain":
+            if self.model.bound.lines_in_use:
+                return False
+            self.script.popleft()
+            return True
+
+        if kind == "shift":
+            self.script.popleft()
+            function, offset = item[2], item[3] - cycle
+            setattr(self, item[1], lambda now: function(now + offset))
+            return True
+
         raise ValueError(f"unknown script item {item!r}")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -976,3 +976,90 @@
 def test_hold_flag():
     assert generate.build_case("buffer_full")[4] == "hold"
     assert generate.build_case("sequence")[4] == "exact"
+
+
+# -----------------------------------------------------------------------------
+# Revision E's sign-off runs and staging window cases
+# -----------------------------------------------------------------------------
+
+def valid_rows(partner):
+    rows = [(line[0] & 5,) + tuple(line[1:5]) for line in partner.stim]
+    first = next(cycle for cycle, row in enumerate(rows) if row[0] & 1)
+    last = max(cycle for cycle, row in enumerate(rows) if row[0] & 1)
+    return rows, first, last
+
+
+def stream_offset(host, case):
+    rows, first, last = valid_rows(case)
+    pattern = rows[first:last + 1]
+    host_rows = valid_rows(host)[0]
+    for start in range(len(host_rows) - len(pattern) + 1):
+        if host_rows[start:start + len(pattern)] == pattern:
+            return start - first
+    return None
+
+
+# A folded stream meets the design exactly as its own case does, rd_ready
+# and the lines it writes included
+@pytest.mark.parametrize("host, name", [("signoff_e_lcrc_errors", "latency_fetch_pace"),
+                                        ("signoff_e_sequence", "token_lines_3_stalled"),
+                                        ("signoff_e_core_reset", "line_pairs_stalled"),
+                                        ("signoff_e_lcrc_errors", "token_lines_odd")])
+def test_folded_stream_keeps_its_stimulus(host, name):
+    host_model, host_partner = generate.build_case(host)[:2]
+    model, partner = generate.build_case(name)[:2]
+    offset = stream_offset(host_partner, partner)
+    assert offset is not None
+    first_line = model.tlps[0].first_line
+    folded = [tlp for tlp in host_model.tlps if tlp.start_cycle == model.tlps[0].start_cycle + offset]
+    assert folded and (folded[0].first_line - first_line) % generate.FOLD_LINES == 0
+
+
+def test_folded_control_writes_keep_their_distance():
+    host_model, host_partner, options = generate.build_case("registers")[:3]
+    model, partner, own = generate.build_case("field_write")[:3]
+    offset = stream_offset(host_partner, partner)
+    assert offset is not None
+    writes = set(options["control_writes"])
+    assert all((cycle + offset, value) in writes for cycle, value in own["control_writes"])
+
+
+def test_signoff_e_cases_are_cases():
+    names = [name for names in generate.SIGNOFF_E_CASES.values() for name in names]
+    assert len(names) == len(set(names))
+    assert set(names) <= set(generate.CASE_BUILDERS)
+    assert not set(names) & set(generate.SIGNOFF_E_OUTSIDE)
+
+
+# The partner waits for the reader bound to empty, and a shifted pattern is
+# indexed from the cycle of its item
+def test_partner_drains_and_shifts():
+    model = RxdllModel()
+    script = [("ready_low", 60), ("tlp", 200, None), ("settle",), ("drain",), ("mark", "drained"),
+              ("shift", "ready", lambda cycle: cycle % 3 != 0, 100), ("tlp", 18, None), ("settle",)]
+    partner = LinkPartner(model, 22, script=script)
+    partner.run(2000)
+    drained = partner.marks["drained"]
+    assert drained > 60
+    assert [beat[0] >> 2 & 1 for beat in partner.stim[drained + 1:drained + 7]] == [1, 0, 1, 1, 0, 1]
+
+
+@pytest.mark.parametrize("phase", generate.PAIR_STALL_PHASES)
+def test_pair_stall_holds_one_stall(phase):
+    model, partner, options = generate.build_case(f"pair_stall_5_{phase}")[:3]
+    low = [cycle for cycle, beat in enumerate(partner.stim) if not beat[0] & 4 and cycle >= FIRST]
+    assert len(low) == 5 and low[-1] - low[0] == 4
+    first = model.tlps[generate.PAIR_STALL_AT].start_cycle
+    assert low[0] == first + (1 if phase == "even" else 2)
+    assert options["latency_returns"]
+    assert all(len(tlp.dws) == DWS + 1 and tlp.first_dw == 0 for tlp in model.tlps)
+
+
+def test_token_lines_odd_is_one_line_later():
+    model = generate.build_case("token_lines_odd")[0]
+    own = generate.build_case("token_lines_stalled")[0]
+    shifted = model.tlps[1:]
+    assert len(model.tlps[0].dws) == DWS and len(shifted) == len(own.tlps)
+    assert all(tlp.first_line == base.first_line + 1 for tlp, base in zip(shifted, own.tlps))
+    assert all(len(tlp.dws) == len(base.dws) and tlp.first_dw == base.first_dw
+               for tlp, base in zip(shifted, own.tlps))
