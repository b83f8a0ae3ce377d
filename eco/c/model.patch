diff -ruN a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -903,6 +903,172 @@
     return partner, options
 
 
+# -----------------------------------------------------------------------------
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
+                                             discard_stream_script(2795, 30)]),
+    "sequence": folded(case_sequence, [discard_stream_script(10592, 40),
+                                       discard_stream_script(1936, 30)]),
+    "checker_overflow": case_checker_overflow_folded,
+    "registers": folded(case_registers, [credit_wrap_script]),
+}
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "lcrc_errors": case_lcrc_errors,
@@ -930,7 +1096,9 @@
     "workload_threshold_2": workload_at(2),
     "workload_threshold_4": workload_at(4),
     "credit_wrap": case_credit_wrap,
+    "rewind_empty_line": case_rewind_empty_line,
 }
+CASE_BUILDERS.update(SIGNOFF_FOLDS)
 
 
 # -----------------------------------------------------------------------------
@@ -1000,6 +1168,9 @@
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
@@ -120,6 +120,8 @@
 #   ("ready_low", count)     rd_ready low for the next count cycles
 #   ("pause", count)         no valid beat for count cycles once the queue is sent
 #   ("set", name, value)     change a partner attribute (ready, gap, credits)
+#   ("line_align", lines)    once settled, TLPs of one line each until the write
+#                            pointer is a multiple of lines
 #
 # credits = (lines, headers) keeps the lines and headers in use, as the
 # model's reader bound counts them, below those limits. account = (headers,
@@ -462,6 +464,17 @@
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
 
 
@@ -737,6 +759,32 @@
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
 def test_partner_replays_spend_nothing():
     model = RxdllModel(reader_delay=2, header_margin=0)
     script = [("tlp", 20, "lcrc" if index % 5 == 2 else None) for index in range(30)]
