diff -ruN a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -9,14 +9,18 @@
 from pathlib import Path
 
 from link_partner import LinkPartner
-from rxdll_model import (ACCEPTED, COUNTERS, DWS, LINES, OVERFLOW_HELD_TLP, PTR_MOD, RxdllModel,
-                         decode_segments)
+from rxdll_model import (ACCEPTED, ACK_LATENCY_RESET, COUNTERS, DWS, LINES, OVERFLOW_HELD_TLP,
+                         PTR_MOD, RxdllModel, decode_segments)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
 CYCLE_LIMIT = 3000
 IDLE_AFTER = 300
 
+# Cases that set the credit threshold write CONTROL once the ring is out of
+# reset, and send their first beat after this cycle
+CONTROL_WRITTEN_BY = 300
+
 # Second buffer fill of the buffer_full case, in stimulus cycles
 FULL_AGAIN_FROM = 2200
 FULL_AGAIN_TLPS = 60
@@ -102,6 +106,128 @@
     return partner, {"figure": "beats_per_cycle", "account": account}
 
 
+# -----------------------------------------------------------------------------
+# Credit threshold
+# -----------------------------------------------------------------------------
+
+def control_value(threshold):
+    return threshold << 8 | ACK_LATENCY_RESET
+
+
+def set_threshold(model, threshold):
+    model.credit_threshold = threshold
+    return {"control": control_value(threshold)}
+
+
+# The sustained workload at another threshold, for its return rate
+def workload_at(threshold):
+    def case(model):
+        options = set_threshold(model, threshold)
+        script = [("wait_until", CONTROL_WRITTEN_BY)] + [("tlp", 18, None)] * 2400
+        account = credit_account(model)
+        partner = LinkPartner(model, 1, script=script, account=account)
+        return partner, dict(options, figure="beats_per_cycle", account=account, cycle_limit=4000)
+    return case
+
+
+# Memory reads three to a beat, as many as the checkers
+def short_reads(count):
+    script = []
+    for index in range(count):
+        if index % 3 == 0:
+            script.append(("align", 0))
+        script.append(("tlp", 5, None))
+    return script + [("align", 0)]
+
+
+# Short reads, three to a line, reach the headers' count first, 4 KB writes
+# the lines' count, and lone TLPs after a pause wait for the idle timer
+def threshold_script(rng):
+    script = [("wait_until", CONTROL_WRITTEN_BY)] + short_reads(120) + [("settle",)]
+    script += [("tlp", 1030, None) for _ in range(4)] + [("settle",)]
+    for framed in (18, 40, 100, 7):
+        script += [("align", 0), ("tlp", framed, None), ("pause", 120)]
+    faults = {"lcrc": 0.03, "drop": 0.01, "nullify": 0.02}
+    script += list(random_stream(rng, 300, mixed_size, faults, 0.02))
+    return script + [("settle",)]
+
+
+def case_threshold_least(model):
+    options = set_threshold(model, 0)
+    script = threshold_script(random.Random(20))
+    partner = LinkPartner(model, 20, script=script, ready=random_ready(201, 0.9),
+                          gap=random_gaps(202, 0.1), credits=(300, 40))
+    return partner, dict(options, cycle_limit=8000)
+
+
+def case_threshold_greatest(model):
+    options = set_threshold(model, 15)
+    script = threshold_script(random.Random(21))
+    partner = LinkPartner(model, 21, script=script, ready=random_ready(211, 0.9),
+                          gap=random_gaps(212, 0.1), credits=(300, 40))
+    return partner, dict(options, cycle_limit=8000)
+
+
+# Each group frees fewer lines and headers than the threshold of 4 and is
+# alone in the buffer, so that the idle timer returns it. Every group starts
+# at DW 0 and ends with at least two DWs in its last line, so that each of
+# its lines is presented.
+IDLE_TIMER_THRESHOLD = 4
+IDLE_TIMER_PAUSE = 150
+
+
+def case_idle_timer(model):
+    options = set_threshold(model, IDLE_TIMER_THRESHOLD)
+    script = [("wait_until", CONTROL_WRITTEN_BY)]
+    for lines in range(1, 4 * IDLE_TIMER_THRESHOLD):
+        script += [("align", 0), ("tlp", DWS * lines - 2, None), ("align", 0),
+                   ("pause", IDLE_TIMER_PAUSE)]
+    for reads in (1, 2, 3, 6, 9, 15):
+        script += short_reads(reads) + [("pause", IDLE_TIMER_PAUSE)]
+    partner = LinkPartner(model, 22, script=script)
+    return partner, dict(options, isolated_returns=True, cycle_limit=8000)
+
+
+# CONTROL writes in steady traffic: from 15 down to 1, which returns at once
+# what waits, then 0, 8 and 15 again
+FIELD_WRITES = ((900, 1), (1500, 0), (2100, 8), (2700, 15), (3300, 2))
+
+
+def case_field_write(model):
+    options = set_threshold(model, 15)
+    rng = random.Random(23)
+    script = [("wait_until", CONTROL_WRITTEN_BY)]
+    script += [("tlp", rng.choice((18, 18, 24, 40, 130)), None) for _ in range(2600)]
+    partner = LinkPartner(model, 23, script=script, credits=(300, 40))
+    writes = [(cycle, control_value(threshold)) for cycle, threshold in FIELD_WRITES]
+    return partner, dict(options, control_writes=writes, cycle_limit=8000)
+
+
+# Sustained memory reads of 5 and 6 framed DWs, mostly three to a beat, at
+# the threshold of 15. Headers freed three a line, now and then one or two,
+# reach the return's 60 with up to 62 waiting, and the frees of the firing
+# cycle add three more, so a return can fall due with 64 or 65 headers. The
+# link partner spends only what the model returns.
+CREDIT_WRAP_BEATS = 1500
+
+
+def case_credit_wrap(model):
+    options = set_threshold(model, 15)
+    rng = random.Random(24)
+    script = [("wait_until", CONTROL_WRITTEN_BY)]
+    for _ in range(CREDIT_WRAP_BEATS):
+        reads = rng.choices((1, 2, 3), weights=(1, 1, 8))[0]
+        sizes = [5, 5, 6] if reads == 3 else [rng.choice((5, 6)) for _ in range(reads)]
+        rng.shuffle(sizes)
+        script += [("align", 0)] + [("tlp", size, None) for size in sizes]
+    script += [("align", 0), ("settle",)]
+    account = credit_account(model)
+    partner = LinkPartner(model, 24, script=script, account=account)
+    about = ("Memory reads of 5 and 6 framed DWs at CONTROL[11:8] = 15: the link partner's account "
+             "shows the header credits that never return")
+    return partner, dict(options, account=account, cycle_limit=12000, about=about)
+
+
 # Memory reads alone in their beats free a line each and no data credit. 4 KB
 # writes then meet a stalled reader and wait for their data credits.
 def credit_account_script():
@@ -841,6 +967,13 @@
     "latency_fetch_pace": discard_stream_case(202, 30, LATENCY_FETCH_PACE),
     "stale_rewind_target": discard_stream_case(1936, 30, STALE_REWIND_TARGET),
     "held_idle": case_held_idle,
+    "threshold_least": case_threshold_least,
+    "threshold_greatest": case_threshold_greatest,
+    "idle_timer": case_idle_timer,
+    "field_write": case_field_write,
+    "workload_threshold_2": workload_at(2),
+    "workload_threshold_4": workload_at(4),
+    "credit_wrap": case_credit_wrap,
     "rewind_writes_nothing": case_rewind_writes_nothing,
     "short_ends_cut": SHORT_ENDS_CUT,
     "short_ends_eight": SHORT_ENDS_EIGHT,
@@ -912,6 +1045,12 @@
         headers, data, loop = options["account"]
         lines += [f"X header_credits {headers:x}", f"X data_credits {data:x}",
                   f"X credit_loop {loop:x}"]
+    if "control" in options:
+        lines.append(f"X control {options['control']:x}")
+    if options.get("isolated_returns"):
+        lines.append("X isolated_returns 1")
+    for cycle, value in options.get("control_writes", ()):
+        lines.append(f"C {cycle:x} {value:x}")
     if mode == "hold":
         return "\n".join(lines) + "\n"
 
diff -ruN a/model/rxdll_model.py b/model/rxdll_model.py
--- a/model/rxdll_model.py
+++ b/model/rxdll_model.py
@@ -22,15 +22,18 @@
 CRC_POLY_REFLECTED = 0xEDB88320
 LCRC_RESIDUE = 0xDEBB20E3
 ACK_LATENCY_RESET = 0x10
+CREDIT_THRESHOLD_RESET = 1
 
 # Edges from a core_rst_n level at the pin to the core flops (2 sync + 1 pipe)
 RESET_LATENCY = 4
 
-# Cycles from a line's retire to the credit return that carries it: the data
-# credits are decoded from the presented line in two more stages
+# Cycles from a retire to a credit return decided in the same cycle of the
+# credit stage: the data credits are decoded from the presented line in two
+# more stages. The return is decided on the counts registered before that
+# cycle, and the idle timer fires at its last value.
 RETURN_DELAY = 3
-RETURN_LINES = 4
-RETURN_HEADERS = 4
+RETURN_UNIT = 4
+RETURN_TIMER = 63
 
 # Rules for the OVERFLOW status bit: the released design sets it for every
 # held beat, and the specification only for a held beat that holds a DW of
@@ -345,17 +348,19 @@
 # -----------------------------------------------------------------------------
 
 class RxdllModel:
-    # ack_latency stands for the CONTROL field in force for the whole run.
-    # header_margin is 0 where the link partner keeps a true header credit
-    # account, which bounds the commit queue by itself. buffer_lines above
-    # LINES keeps lines that share an SRAM address apart, for a case whose
-    # stalled reader has taken the oldest ones to its port before they are
-    # written over.
+    # ack_latency and credit_threshold stand for the CONTROL fields in force
+    # for the whole run. header_margin is 0 where the link partner keeps a
+    # true header credit account, which bounds the commit queue by itself.
+    # buffer_lines above LINES keeps lines that share an SRAM address apart,
+    # for a case whose stalled reader has taken the oldest ones to its port
+    # before they are written over.
     def __init__(self, checkers=None, ack_latency=ACK_LATENCY_RESET,
-                 held_cycles=(), reader_delay=READER_DELAY, header_margin=HEADER_MARGIN,
+                 credit_threshold=CREDIT_THRESHOLD_RESET, held_cycles=(),
+                 reader_delay=READER_DELAY, header_margin=HEADER_MARGIN,
                  overflow_rule=OVERFLOW_ANY_HELD, buffer_lines=LINES):
         self.checkers = package_checkers() if checkers is None else checkers
         self.ack_latency = ack_latency
+        self.credit_threshold = credit_threshold
         self.held_cycles = set(held_cycles)
         self.overflow_rule = overflow_rule
         self.header_margin = header_margin
@@ -394,9 +399,7 @@
         self.to_push = []
         self.ack_pending = False
         self.ack_timer = 0
-        self.freed_lines = 0
-        self.freed_headers = 0
-        self.freed_data = 0
+        self.waiting_credits = []
         self.bound.clear()
 
     def _in_reset(self, edge):
@@ -435,18 +438,37 @@
             self.step(0xE)
 
     # -------------------------------------------------------------------------
-    # Credit returns, as late as the reader bound's retires
+    # Credit returns, as late as the reader bound's retires and the return
+    # rule allow
     # -------------------------------------------------------------------------
 
+    # The design returns a freed credit at the first return from the cycle in
+    # which it is counted. One comes at the latest once the threshold's lines
+    # or headers are freed from that cycle on, or when the idle timer expires.
+    # Because the bound frees nothing sooner than the design, each credit is
+    # returned here no sooner than by the design, although the design may
+    # gather credits into returns differently.
     def _credit(self, cycle, lines, tlps):
-        self.freed_lines += lines
-        self.freed_headers += len(tlps)
-        self.freed_data += sum(tlp.data_credits for tlp in tlps)
-        if self.freed_lines >= RETURN_LINES or self.freed_headers >= RETURN_HEADERS:
-            self.returns.append((cycle + RETURN_DELAY, self.freed_headers, self.freed_data))
-            self.freed_lines = 0
-            self.freed_headers = 0
-            self.freed_data = 0
+        threshold = RETURN_UNIT * self.credit_threshold
+        if tlps:
+            self.waiting_credits.append([cycle, 0, 0, len(tlps),
+                                         sum(tlp.data_credits for tlp in tlps)])
+        headers = 0
+        data = 0
+        waiting = []
+        for entry in self.waiting_credits:
+            counted, later_lines, later_headers, entry_headers, entry_data = entry
+            if cycle > counted and (later_lines >= threshold or later_headers >= threshold
+                                    or cycle - counted > RETURN_TIMER):
+                headers += entry_headers
+                data += entry_data
+            else:
+                entry[1] += lines
+                entry[2] += len(tlps)
+                waiting.append(entry)
+        self.waiting_credits = waiting
+        if headers or data:
+            self.returns.append((cycle + RETURN_DELAY, headers, data))
 
     # -------------------------------------------------------------------------
     # ACK/NAK scheduler (outputs registered at this edge)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -553,27 +553,44 @@
         0, 0, 1, 3, 256, 256]
 
 
+# Offsets from the cycle in which the bound frees a TLP's credits to their
+# latest return: four more lines at the threshold of 1, or the idle timer
+AFTER_LINES = 4 + 3
+AFTER_TIMER = 64 + 3
+
+
+def return_offsets(model):
+    return [(cycle - tlp.presented, headers, data)
+            for (cycle, headers, data), tlp in zip(model.returns, model.tlps)]
+
+
 def test_returns_count_data_credits_not_lines():
     frames = [packet(seq, 6).frame() for seq in range(8)]
     frames += [packet(seq, 18).frame() for seq in range(8, 12)]
     model = run(back_to_back(one_per_beat(frames)))
-    assert [(headers, data) for _, headers, data in model.returns] == [
-        (4, 0), (4, 0), (2, 6), (2, 6)]
+    assert [(headers, data) for _, headers, data in model.returns] == [(1, 0)] * 8 + [(1, 3)] * 4
+    assert [offset for offset, _, _ in return_offsets(model)][-2:] == [AFTER_TIMER] * 2
+
+
+def test_long_tlp_returned_four_lines_later():
+    frames = [packet(0, 1030).frame()] + [packet(seq, 5).frame() for seq in range(1, 5)]
+    model = run(back_to_back(one_per_beat(frames)), cycles=400)
+    assert return_offsets(model) == [(AFTER_LINES, 1, 256), (AFTER_LINES, 1, 0)] + [(AFTER_TIMER, 1, 0)] * 3
 
 
-def test_return_on_four_lines_carries_the_long_tlp():
+def test_lone_headers_wait_for_the_timer():
     frames = [packet(0, 1030).frame()] + [packet(seq, 5).frame() for seq in range(1, 4)]
-    model = run(back_to_back(one_per_beat(frames)), cycles=300)
-    assert [(headers, data) for _, headers, data in model.returns] == [(0, 0)] * 16 + [(4, 256)]
+    model = run(back_to_back(one_per_beat(frames)), cycles=400, credit_threshold=2)
+    assert return_offsets(model) == [(AFTER_TIMER, 1, 256)] + [(AFTER_TIMER, 1, 0)] * 3
 
 
-# The design's return for a line of the beat in cycle c is in cycle c + 9
-# when the reader keeps up. The model's must not be earlier.
-def test_return_three_cycles_after_the_bound_retires():
+# At a threshold of 0 the design's return for a line of the beat in cycle c
+# is in cycle c + 10 when the reader keeps up. The model's must not be earlier.
+def test_return_four_cycles_after_the_bound_retires():
     frames = [packet(seq, 5).frame() for seq in range(4)]
-    model = run(back_to_back(one_per_beat(frames)), reader_delay=2)
-    assert model.returns == [(FIRST + 3 + 5 + 2 + 3, 4, 0)]
-    assert model.returns[0][0] >= FIRST + 3 + 9
+    model = run(back_to_back(one_per_beat(frames)), reader_delay=2, credit_threshold=0)
+    assert model.returns == [(FIRST + index + 5 + 2 + 4, 1, 0) for index in range(4)]
+    assert model.returns[0][0] >= FIRST + 10
 
 
 def test_commit_depth_matches_package():
