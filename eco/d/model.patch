diff -ruN a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -1105,6 +1105,135 @@
 
 
 # -----------------------------------------------------------------------------
+# Credit returns of revision D
+# -----------------------------------------------------------------------------
+
+# Sustained 4 KB writes at the reset threshold, with the advertisement for
+# long TLPs, 64 headers and 1,168 data credits, and the workload's loop. Each
+# frees 65 lines before its header, which revision C returns as returns of
+# lines alone.
+WORKLOAD_4KB_TLPS = 60
+WORKLOAD_4KB_HEADERS = 64
+WORKLOAD_4KB_DATA = 1168
+
+
+def case_workload_4kb(model):
+    script = [("tlp", 1030, None)] * WORKLOAD_4KB_TLPS
+    account = credit_account(model, WORKLOAD_4KB_HEADERS, WORKLOAD_4KB_DATA)
+    partner = LinkPartner(model, 25, script=script, account=account)
+    return partner, {"figure": "beats_per_cycle", "account": account, "cycle_limit": 6000}
+
+
+# Kept TLPs of two to nine lines, each followed by one to three beats of
+# discarded TLPs, which free nothing, at the reset threshold
+DISCARD_BETWEEN_GROUPS = 200
+
+
+def discards_between_script(rng):
+    script = [("tlp", 18, None) for _ in range(6)] + [("settle",)]
+    for _ in range(DISCARD_BETWEEN_GROUPS):
+        script += [("align", 0), ("tlp", rng.choice((18, 40, 64, 130)), None)]
+        for _ in range(rng.randint(1, 3)):
+            script += discard_group(rng)
+    return script + [("settle",)]
+
+
+def case_discards_between(model):
+    script = discards_between_script(random.Random(26))
+    partner = LinkPartner(model, 26, script=script, credits=(300, 40))
+    return partner, {"cycle_limit": 8000}
+
+
+# 4 KB writes from a threshold of 2, whose line count stops at 8 for most of
+# each TLP. In revision D three of the writes land on stopped counts: 1
+# below a count stopped at 8, and 15 above counts stopped at 4 and at 8. The
+# others set 2 and 0 below running counts of 25 and 56 lines, and then 3.
+STOPPED_WRITES = ((900, 1), (1500, 15), (2100, 2), (2700, 15), (3300, 0), (3900, 3))
+
+
+def case_threshold_stopped(model):
+    options = set_threshold(model, 15)
+    options["control"] = control_value(2)
+    script = [("wait_until", CONTROL_WRITTEN_BY)] + [("tlp", 1030, None)] * 70 + [("settle",)]
+    partner = LinkPartner(model, 27, script=script, credits=(300, 40))
+    writes = [(cycle, control_value(threshold)) for cycle, threshold in STOPPED_WRITES]
+    return partner, dict(options, control_writes=writes, cycle_limit=8000)
+
+
+# Writes of 20 to 50 lines at a threshold of 15, each alone. rd_ready falls
+# as the write ends and stays low for longer than the idle timer's count, so
+# that the first lines retire and wait with no header. The header's own
+# timer then returns the write. A last read ends the run after the last
+# stall.
+LINES_ALONE = ((20, 70), (30, 90), (40, 110), (50, 150), (25, 200), (45, 80))
+LINES_ALONE_PAUSE = 400
+
+
+def case_lines_without_header(model):
+    options = set_threshold(model, 15)
+    script = [("wait_until", CONTROL_WRITTEN_BY)]
+    for lines, stall in LINES_ALONE:
+        script += [("align", 0), ("tlp", DWS * lines - 2, None), ("align", 0), ("ready_low", stall),
+                   ("pause", LINES_ALONE_PAUSE)]
+    script += [("align", 0), ("tlp", 5, None), ("align", 0)]
+    partner = LinkPartner(model, 28, script=script)
+    return partner, dict(options, isolated_returns=True, cycle_limit=8000)
+
+
+# A write of eight lines at the reset threshold of 1, held back by rd_ready.
+# Three lines retire into the east end, and two single transfers retire two
+# more, the second while the count rests at 4, where it stays. A write of 2
+# lands while the reader is stalled, 95 cycles after the second transfer and
+# 305 before the release, and the last three lines with the header then
+# bring the count to 7, so the header waits for its idle timer. A count that
+# took the fifth line reaches 8 and returns at once.
+STOPPED_SEND = 400
+STOPPED_LINES = 8
+STOPPED_TRANSFERS = (480, 500)
+STOPPED_RAISE = 560
+STOPPED_RELEASE = 900
+
+
+def case_stopped_count_raised(model):
+    def ready(cycle):
+        return cycle < STOPPED_SEND or cycle in STOPPED_TRANSFERS or cycle >= STOPPED_RELEASE
+
+    script = [("wait_until", STOPPED_SEND), ("tlp", DWS * STOPPED_LINES - 2, None), ("align", 0),
+              ("wait_until", STOPPED_RELEASE + IDLE_AFTER)]
+    partner = LinkPartner(model, 29, script=script, ready=ready)
+    writes = [(STOPPED_RAISE, control_value(2))]
+    return partner, dict(control_writes=writes, isolated_returns=True, cycle_limit=3000)
+
+
+# Trials that each set the threshold to 0 and raise it to 1, with a read of
+# one line sent one cycle later against the raise in each trial. A trial
+# takes 1,250 cycles of the simulated 0.888 ns period, exactly 111 ring
+# cycles, so every raise lands at the same offset from its request. The
+# header of trial 8, counting from 0, is counted in the first cycle of its
+# raise, and the trials run from 9 cycles before that cycle to 6 after, as a
+# probe of the credit unit showed. The raise comes 544 cycles after the write
+# of 0, so a timer left running at 0 would hold 39 there, far from its wrap.
+RAISE_TRIALS = 16
+RAISE_FIRST = 1000
+RAISE_PERIOD = 1250
+RAISE_AFTER_ZERO = 544
+RAISE_READ = 24
+
+
+def case_zero_threshold_raised(model):
+    script = []
+    writes = []
+    for trial in range(RAISE_TRIALS):
+        zero = RAISE_FIRST + RAISE_PERIOD * trial
+        raise_cycle = zero + RAISE_AFTER_ZERO
+        writes += [(zero, control_value(0)), (raise_cycle, control_value(1))]
+        script += [("wait_until", raise_cycle + RAISE_READ + trial), ("tlp", 5, None), ("align", 0)]
+    partner = LinkPartner(model, 30, script=script)
+    limit = RAISE_FIRST + RAISE_PERIOD * RAISE_TRIALS
+    return partner, dict(control_writes=writes, zero_raises=True, cycle_limit=limit)
+
+
+# -----------------------------------------------------------------------------
 # Revision C's sign-off runs
 # -----------------------------------------------------------------------------
 
@@ -1259,6 +1388,12 @@
     "line_triples_stalled": case_line_triples_stalled,
     "token_lines_stalled": case_token_lines_stalled,
     "token_lines_3_stalled": case_token_lines_3_stalled,
+    "workload_4kb": case_workload_4kb,
+    "discards_between": case_discards_between,
+    "threshold_stopped": case_threshold_stopped,
+    "lines_without_header": case_lines_without_header,
+    "stopped_count_raised": case_stopped_count_raised,
+    "zero_threshold_raised": case_zero_threshold_raised,
     "rewind_writes_nothing": case_rewind_writes_nothing,
     "short_ends_cut": SHORT_ENDS_CUT,
     "short_ends_eight": SHORT_ENDS_EIGHT,
@@ -1335,6 +1470,8 @@
         lines.append(f"X control {options['control']:x}")
     if options.get("isolated_returns"):
         lines.append("X isolated_returns 1")
+    if options.get("zero_raises"):
+        lines.append("X zero_raises 1")
     if "line_pairs" in options:
         first, last = options["line_pairs"]
         lines += [f"X line_pairs_from {first:x}", f"X line_pairs_to {last:x}"]
diff -ruN a/model/rxdll_model.py b/model/rxdll_model.py
--- a/model/rxdll_model.py
+++ b/model/rxdll_model.py
@@ -344,6 +344,54 @@
 
 
 # -----------------------------------------------------------------------------
+# Credit unit
+# -----------------------------------------------------------------------------
+
+RULE_C = "revision_c"
+RULE_D = "revision_d"
+COUNT_MOD = 64
+
+
+# The credit unit's registered counts, cycle by cycle, fed with what its
+# adders take in each cycle: the lines and headers freed two cycles after
+# their retire, and the data credits decoded for those headers. Revision C
+# fires once lines alone reach 4T. Revision D fires only while a header
+# waits, stops the line count once it reaches 4T, and runs the idle timer
+# only while a header waits.
+class CreditUnit:
+    def __init__(self, rule=RULE_D, threshold=CREDIT_THRESHOLD_RESET):
+        self.rule = rule
+        self.threshold = threshold
+        self.lines = 0
+        self.headers = 0
+        self.data = 0
+        self.timer = 0
+        self.most_lines = 0
+
+    # Returns (headers, data) in a cycle that fires, else None
+    def step(self, lines, headers, data):
+        limit = RETURN_UNIT * self.threshold
+        lines_reached = self.lines >= limit
+        reached = lines_reached or self.headers >= limit
+        if self.rule == RULE_D:
+            pending = self.headers > 0
+        else:
+            pending = self.lines > 0 or self.headers > 0
+        fire = pending and (reached or self.timer == RETURN_TIMER)
+        self.timer = (self.timer + 1) % COUNT_MOD if pending else 0
+        if fire:
+            result = (self.headers + headers, self.data + data)
+            self.lines = self.headers = self.data = 0
+            return result
+        if not (self.rule == RULE_D and lines_reached):
+            self.lines = (self.lines + lines) % COUNT_MOD
+        self.headers = (self.headers + headers) % COUNT_MOD
+        self.data += data
+        self.most_lines = max(self.most_lines, self.lines)
+        return None
+
+
+# -----------------------------------------------------------------------------
 # Model
 # -----------------------------------------------------------------------------
 
@@ -447,7 +495,10 @@
     # or headers are freed from that cycle on, or when the idle timer expires.
     # Because the bound frees nothing sooner than the design, each credit is
     # returned here no sooner than by the design, although the design may
-    # gather credits into returns differently.
+    # gather credits into returns differently. The rule holds for revision D
+    # as well: a header waits from its own count, so its lines reach the
+    # threshold or stop there, and the idle timer has run since at least then.
+    # Every return here carries a header, as every one of revision D does.
     def _credit(self, cycle, lines, tlps):
         threshold = RETURN_UNIT * self.credit_threshold
         if tlps:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -14,6 +14,7 @@
                          OVERFLOW_ANY_HELD, OVERFLOW_HELD_TLP, SEQUENCE_ERROR, RxdllModel,
                          crc_bit_step, data_credits, decode_segments, lcrc_bytes, lcrc_register,
                          lcrc_word_ok, make_stp, package_checkers, package_value, stp_word)
+from rxdll_model import RULE_C, RULE_D, CreditUnit
 
 FIRST = 16
 IDLE = (0, 0, 0, 0, 0)
@@ -615,6 +616,134 @@
     assert model.returns[0][0] >= FIRST + 10
 
 
+# -----------------------------------------------------------------------------
+# Credit unit, revisions C and D
+# -----------------------------------------------------------------------------
+
+# Inputs of the credit unit's adders, one tuple (lines, headers, data) a cycle
+def feed(unit, cycles):
+    return [(index, fired) for index, fired in enumerate(unit.step(*cycle) for cycle in cycles) if fired]
+
+
+def long_write(lines=65, data=256):
+    return [(1, 0, 0)] * (lines - 1) + [(1, 1, data)]
+
+
+def test_long_write_gives_line_returns_by_revision_c_only():
+    c_returns = feed(CreditUnit(RULE_C), long_write())
+    d_returns = feed(CreditUnit(RULE_D), long_write() + [(0, 0, 0)])
+    assert [fired for _, fired in c_returns].count((0, 0)) == 12
+    assert c_returns[-1] == (64, (1, 256))
+    assert d_returns == [(65, (1, 256))]
+
+
+def test_line_count_stops_at_the_threshold():
+    unit = CreditUnit(RULE_D, threshold=15)
+    assert feed(unit, [(2, 0, 0)] + [(3, 0, 0)] * 200) == []
+    assert unit.most_lines == 62
+    assert unit.lines == 62
+    assert feed(unit, [(0, 1, 4), (0, 0, 0)]) == [(1, (1, 4))]
+
+
+def test_line_count_below_the_threshold_grows():
+    unit = CreditUnit(RULE_D, threshold=15)
+    feed(unit, [(3, 0, 0)] * 19)
+    assert unit.lines == 57
+
+
+def test_idle_timer_waits_for_a_header():
+    unit = CreditUnit(RULE_D, threshold=15)
+    assert feed(unit, [(1, 0, 0)] * 20 + [(0, 0, 0)] * 100) == []
+    assert unit.timer == 0
+    assert feed(unit, [(0, 1, 2)] + [(0, 0, 0)] * 70) == [(64, (1, 2))]
+    revision_c = CreditUnit(RULE_C, threshold=15)
+    assert feed(revision_c, [(1, 0, 0)] * 20 + [(0, 0, 0)] * 100) == [(64, (0, 0))]
+
+
+def test_threshold_zero_returns_each_header_at_once():
+    unit = CreditUnit(RULE_D, threshold=0)
+    cycles = [(1, 0, 0)] * 10 + [(1, 1, 3), (0, 0, 0), (0, 0, 0), (2, 2, 0), (0, 0, 0)]
+    assert feed(unit, cycles) == [(11, (1, 3)), (14, (2, 0))]
+
+
+def test_raised_threshold_counts_on_from_a_stopped_count():
+    unit = CreditUnit(RULE_D, threshold=1)
+    feed(unit, [(1, 0, 0)] * 10)
+    assert unit.lines == 4
+    unit.threshold = 15
+    assert feed(unit, [(1, 0, 0)] * 55 + [(0, 1, 0)]) == []
+    assert unit.lines == 59
+    assert feed(unit, [(1, 0, 0), (0, 0, 0)]) == [(1, (1, 0))]
+
+
+def test_lowered_threshold_fires_with_the_next_header():
+    unit = CreditUnit(RULE_D, threshold=15)
+    feed(unit, [(1, 0, 0)] * 30)
+    unit.threshold = 1
+    assert feed(unit, [(1, 0, 0)] * 5) == []
+    assert unit.lines == 30
+    assert feed(unit, [(0, 1, 0), (0, 0, 0)]) == [(1, (1, 0))]
+
+
+def test_every_credit_leaves_by_the_timer():
+    rng = random.Random(30)
+    for rule in (RULE_C, RULE_D):
+        unit = CreditUnit(rule, threshold=15)
+        waiting = []
+        for cycle in range(20000):
+            headers = int(rng.random() < 0.01)
+            lines = rng.choice((0, 0, 0, 1, 2, 3))
+            if headers:
+                waiting.append(cycle)
+            fired = unit.step(lines, headers, 0)
+            if fired:
+                assert fired[0] == len(waiting)
+                assert all(cycle - counted <= 64 for counted in waiting)
+                waiting = []
+            assert rule == RULE_C or not fired or fired[0] > 0
+
+
+def test_workload_4kb_case_frees_every_header_after_its_lines():
+    model, partner, options, cycles, mode = generate.build_case("workload_4kb")
+    assert mode == "exact"
+    assert len(model.delivered) == generate.WORKLOAD_4KB_TLPS
+    assert all(headers > 0 for _, headers, _ in model.returns)
+    assert options["account"][:2] == (generate.WORKLOAD_4KB_HEADERS, generate.WORKLOAD_4KB_DATA)
+
+
+def test_lines_without_header_stalls_longer_than_the_timer():
+    model, partner, options, cycles, mode = generate.build_case("lines_without_header")
+    low = [cycle for cycle, beat in enumerate(partner.stim) if not beat[0] & 4]
+    runs = []
+    for cycle in low:
+        if runs and runs[-1][1] == cycle - 1:
+            runs[-1][1] = cycle
+        else:
+            runs.append([cycle, cycle])
+    stalls = [last - first + 1 for first, last in runs if first > generate.CONTROL_WRITTEN_BY]
+    assert stalls == [stall for _, stall in generate.LINES_ALONE]
+    assert min(stalls) > 63
+
+
+def test_stopped_count_raised_frees_two_lines_alone():
+    model, partner, options, cycles, mode = generate.build_case("stopped_count_raised")
+    ready = [bool(beat[0] & 4) for beat in partner.stim]
+    high = [cycle for cycle in range(generate.STOPPED_SEND, generate.STOPPED_RELEASE) if ready[cycle]]
+    assert high == list(generate.STOPPED_TRANSFERS)
+    assert options["control_writes"] == [(generate.STOPPED_RAISE, generate.control_value(2))]
+    assert len(model.delivered) == 1
+
+
+def test_zero_threshold_raised_sends_each_read_a_cycle_later():
+    model, partner, options, cycles, mode = generate.build_case("zero_threshold_raised")
+    raises = [cycle for cycle, value in options["control_writes"] if value >> 8 == 1]
+    assert [later - earlier for earlier, later in zip(raises, raises[1:])] == \
+        [generate.RAISE_PERIOD] * (generate.RAISE_TRIALS - 1)
+    starts = [cycle for cycle, beat in enumerate(partner.stim) if beat[1]]
+    assert [start - raised for start, raised in zip(starts, raises)] == \
+        [generate.RAISE_READ + trial for trial in range(generate.RAISE_TRIALS)]
+
+
 def test_commit_depth_matches_package():
     assert COMMIT_DEPTH == 128
     assert package_value("COMMIT_DEPTH") == COMMIT_DEPTH
