# ============================================================================
# revision_e.mk : revision E built from revision D's patched copy
# ============================================================================

.PHONY: rev-e-source rev-e-lint rev-e-test-model rev-e-function rev-e-signoff-cases rev-e-signoff-judge rev-e-directed \
        rev-e-stall-sweep rev-e-figures rev-e-latency-table

REV_E_BUILD   := $(BUILD)/rev_e
REV_E_SRC     := $(REV_E_BUILD)/src
REV_E_PATCHES := $(sort $(wildcard eco/e/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Revision B's patches, then revision C's, D's and E's, on a copy of the base
$(REV_E_BUILD)/source.sha256: FORCE
	@$(call stamp,$@,$(ECO_BASE) $(ECO_PATCHES) $(REV_C_PATCHES) $(REV_D_PATCHES) $(REV_E_PATCHES) eco/eco.mk \
	  eco/c/revision_c.mk eco/d/revision_d.mk eco/e/revision_e.mk)

$(REV_E_SRC)/patched: $(REV_E_BUILD)/source.sha256
	rm -rf $(REV_E_SRC)
	mkdir -p $(REV_E_SRC)
	cp -r rtl tb model tests design.json $(REV_E_SRC)/
	for patch in $(ECO_PATCHES) $(REV_C_PATCHES) $(REV_D_PATCHES) $(REV_E_PATCHES); do \
	  patch -p1 -s -d $(REV_E_SRC) < $$patch || exit 1; done
	cd $(REV_E_SRC) && python3 model/generate.py > generate.log 2>&1 || { cat generate.log; exit 1; }
	cp $(REV_E_BUILD)/source.sha256 $@

rev-e-source: $(REV_E_SRC)/patched

# ----------------------------------------------------------------------------
# Lint and the reference model's tests
# ----------------------------------------------------------------------------

rev-e-lint: $(REV_E_SRC)/patched
	cd $(REV_E_SRC) && verilator --lint-only -Wall --top-module rxdll $$(grep '^rtl/' tb/rxdll_tb.f) $(ECO_CELLS)
	cd $(REV_E_SRC) && verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module rxdll_bank_e rtl/rxdll_pkg.sv \
	  rtl/rxdll_segment_decode.sv rtl/rxdll_sram.sv rtl/rxdll_clock_gate.sv rtl/rxdll_bank_lcrc.sv \
	  rtl/rxdll_bank_store.sv rtl/rxdll_bank_e.sv $(ECO_CELLS)
	@echo "rev-e-lint: the patched top and bank E have no lint warning"

rev-e-test-model: $(REV_E_SRC)/patched
	cd $(REV_E_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off function checks of revision E
# ----------------------------------------------------------------------------

rev-e-function: $(REV_E_SRC)/patched
	signoff run signoff/rxdll_rev_e.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/rev-e-function

# ----------------------------------------------------------------------------
# Benches of revision E
# ----------------------------------------------------------------------------

# Revision E's bench on its own RTL, and on revision D's RTL with revision
# D's bank unit test, which judges whether a sign-off run can fail
REV_E_BENCH   := $(REV_E_BUILD)/bench
REV_E_D_BENCH := $(REV_E_BUILD)/bench_d

$(REV_E_BENCH)/obj/Vrxdll_tb: $(REV_E_SRC)/patched
	@mkdir -p $(REV_E_BENCH)
	cd $(REV_E_SRC) && $(ECO_VERILATE) -Mdir $(abspath $(REV_E_BENCH))/obj -f tb/rxdll_tb.f \
	  > $(abspath $(REV_E_BENCH))/build.log 2>&1 || { tail -20 $(REV_E_BENCH)/build.log; exit 1; }

$(REV_E_D_BENCH)/obj/Vrxdll_tb: $(REV_E_SRC)/patched $(REV_D_SRC)/patched
	@mkdir -p $(REV_E_D_BENCH)
	sed -e 's|^rtl/|$(abspath $(REV_D_SRC))/rtl/|' -e 's|^tb/rxdll_bank_unit.sv|$(abspath $(REV_D_SRC))/tb/rxdll_bank_unit.sv|' \
	  $(REV_D_SRC)/tb/rxdll_tb.f > $(REV_E_D_BENCH)/files.f
	cd $(REV_E_SRC) && $(ECO_VERILATE) -Mdir $(abspath $(REV_E_D_BENCH))/obj -f $(abspath $(REV_E_D_BENCH))/files.f \
	  > $(abspath $(REV_E_D_BENCH))/build.log 2>&1 || { tail -20 $(REV_E_D_BENCH)/build.log; exit 1; }

# $(call rev_e_verdict,LOG): pass, FAIL (a failed check) or no verdict
rev_e_verdict = $$(if grep -q '^BENCH PASS' $1 && ! grep -q -E 'BENCH FAIL|CHECK FAILED|%Error' $1; then echo pass; \
  elif grep -q '^BENCH FAIL' $1 && grep -q '^CHECK FAILED' $1; then echo FAIL; else echo "no verdict"; fi)

# $(call rev_e_figure,LOG,FIGURE)
rev_e_figure = $$(grep -h '^FIGURE $2 ' $1 | cut -d' ' -f3)

# ----------------------------------------------------------------------------
# Cases of revision E's sign-off bench
# ----------------------------------------------------------------------------

# Every sign-off run and directed case of revision D, and the three cases
# that revision E is meant to lift, must run inside a sign-off run of
# revision E, unless signoff/pending lists it as revision_e:signoff_bench:NAME.
# Every host of the generator's table must be a run of eco/e/design.json.
REV_E_LIFTED   := line_pairs_stalled latency_fetch_pace token_lines_3_stalled
REV_E_D_RUNS   := $(shell sed -n 's/.*"+test=\([a-z0-9_]*\).*/\1/p' eco/d/design.json)
REV_E_RUNS     := $(shell sed -n 's/.*"+test=\([a-z0-9_]*\).*/\1/p' eco/e/design.json)
REV_E_REQUIRED := $(sort $(REV_E_D_RUNS) $(REV_D_DIRECTED) $(REV_E_LIFTED))

rev-e-signoff-cases: $(REV_E_SRC)/patched
	@cd $(REV_E_SRC) && python3 model/generate.py --folds > $(abspath $(REV_E_BUILD))/signoff_cases.txt
	@failed=0; table=$(REV_E_BUILD)/signoff_cases.txt; \
	for host in $$(grep -v '^outside ' $$table | cut -d' ' -f1); do \
	  case " $(REV_E_RUNS) " in *" $$host "*) ;; *) echo "$$host: in the generator's table, not a run of eco/e/design.json"; failed=1;; esac; \
	done; \
	for run in $(REV_E_RUNS); do \
	  grep -q "^$$run " $$table || { echo "$$run: a run of eco/e/design.json missing from the generator's table"; failed=1; }; \
	done; \
	for case in $(REV_E_REQUIRED); do \
	  host=$$(grep -v '^outside ' $$table | awk -v c=$$case '{for (i = 2; i <= NF; i++) if ($$i == c) print $$1}'); \
	  if grep -q "^revision_e:signoff_bench:$$case " $(PENDING); then listed=1; else listed=0; fi; \
	  if [ -n "$$host" ] && [ $$listed -eq 0 ]; then echo "$$case: in $$host"; \
	  elif [ -n "$$host" ]; then echo "$$case: in $$host, but $(PENDING) lists it outside the sign-off bench"; failed=1; \
	  elif [ $$listed -eq 1 ]; then echo "$$case: outside the sign-off bench, as listed ($$(grep "^outside $$case:" $$table | cut -d: -f2-))"; \
	  else echo "$$case: in no sign-off run and not listed in $(PENDING)"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# Each sign-off run on revision E's RTL must pass. On revision D's RTL a run
# that holds one of the three cases must fail, and every other run must pass.
REV_E_JUDGE := $(REV_E_BUILD)/judge

rev-e-signoff-judge: $(REV_E_BENCH)/obj/Vrxdll_tb $(REV_E_D_BENCH)/obj/Vrxdll_tb rev-e-signoff-cases
	@mkdir -p $(REV_E_JUDGE)/E $(REV_E_JUDGE)/D; table=$(REV_E_BUILD)/signoff_cases.txt; \
	printf '%-24s %-16s %-16s %s\n' run E D "cases of revision D's misses"; \
	python3 -c "import json; [print(run) for run in json.load(open('eco/e/design.json'))['bench']['plusargs']]" | \
	{ failed=0; while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/+test=\([a-z0-9_]*\).*/\1/'); \
	  lifted=$$(awk -v host=$$name -v wanted="$(REV_E_LIFTED)" '$$1 == host { count = split(wanted, names, " "); \
	    for (i = 2; i <= NF; i++) for (k = 1; k <= count; k++) if ($$i == names[k]) printf "%s ", $$i }' $$table); \
	  for revision in E D; do \
	    if [ $$revision = E ]; then bench=$(abspath $(REV_E_BENCH)); else bench=$(abspath $(REV_E_D_BENCH)); fi; \
	    log=$(REV_E_JUDGE)/$$revision/$$name.log; \
	    $$bench/obj/Vrxdll_tb $$plusargs +period_ns=0.88888 > $$log 2>&1; \
	    eval "result_$$revision=\"$(call rev_e_verdict,$$log)\""; \
	    eval "latency_$$revision=$(call rev_e_figure,$$log,commit_latency)"; \
	  done; \
	  printf '%-24s %-16s %-16s %s\n' $$name "$$result_E ($${latency_E:--})" "$$result_D ($${latency_D:--})" "$$lifted"; \
	  if [ "$$result_E" != pass ]; then echo "    $$name fails on revision E, log in $(REV_E_JUDGE)/E/$$name.log"; failed=1; fi; \
	  if [ -n "$$lifted" ] && [ "$$result_D" != FAIL ]; then echo "    $$name does not fail on revision D"; failed=1; fi; \
	  if [ -z "$$lifted" ] && [ "$$result_D" != pass ]; then echo "    $$name fails on revision D"; failed=1; fi; \
	done; test $$failed -eq 0; }

# ----------------------------------------------------------------------------
# Directed runs of revision E
# ----------------------------------------------------------------------------

# Revision D's directed runs, then the cases of the staging window: a first
# line written at the window's far edge in the cycle of a double retire,
# rewinds into captured lines, into lines still being fetched and onto the
# window's last line, rd_ready toggling every cycle, token lines shifted to
# the other parity, and the line-pair stalls on each side of the boundary in
# both phases. held_idle and buffer_full fill the buffer to a hold with the
# window full, and core_reset, ring_reset and reset_pulses give each reset
# alone with an access in the first cycle after it. A case must pass unless
# signoff/pending lists it as revision_e:NAME, and then it must fail.
REV_E_CASES    := far_edge_write rewind_captured rewind_fetching rewind_last_line ready_toggle token_lines_odd reset_pulses \
                  pair_stall_13_even pair_stall_14_even pair_stall_14_odd pair_stall_15_odd
REV_E_DIRECTED := $(REV_D_DIRECTED) $(REV_E_CASES)

# $(call rev_e_listed_run,NAME)
rev_e_listed_run = log=$(REV_E_BENCH)/$1.log; \
  (cd $(REV_E_SRC) && $(abspath $(REV_E_BENCH))/obj/Vrxdll_tb +test=$1 +period_ns=0.88888) > $$log 2>&1; \
  result="$(call rev_e_verdict,$$log)"; \
  if grep -q '^revision_e:$1 ' $(PENDING); then listed=FAIL; else listed=pass; fi; \
  latency=$(call rev_e_figure,$$log,commit_latency); \
  if [ "$$result" = pass ] && [ $$listed = pass ]; then echo "$1: pass, worst $${latency:--}"; \
  elif [ "$$result" = $$listed ]; then echo "$1: FAIL, as listed"; \
  else echo "$1: $$result, but $(PENDING) says $$listed, log in $$log"; failed=1; fi; \
  if [ "$$result" != pass ]; then grep -m 3 -E '^CHECK FAILED|^BACKLOG' $$log | sed 's/^/    /'; fi

rev-e-directed: $(REV_E_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	$(foreach case,$(REV_E_DIRECTED),$(call rev_e_listed_run,$(case));) \
	test $$failed -eq 0

# Line pairs after one stall of every length from 1 to 16 cycles in both
# phases. In each phase the lengths must pass up to a first failing length,
# which signoff/pending lists as revision_e:pair_stall_LENGTH_PHASE, and fail
# from it on.
REV_E_STALLS := $(shell seq 1 16)

rev-e-stall-sweep: $(REV_E_BENCH)/obj/Vrxdll_tb
	@mkdir -p $(REV_E_BENCH)/sweep; failed=0; \
	printf '%-7s %-6s %-8s %-14s %s\n' length phase result commit_latency "worst first line, TLPs held to the bound after it"; \
	for phase in even odd; do \
	  boundary=""; \
	  for length in $(REV_E_STALLS); do \
	    case=pair_stall_$${length}_$$phase; log=$(REV_E_BENCH)/sweep/$$case.log; \
	    (cd $(REV_E_SRC) && $(abspath $(REV_E_BENCH))/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) > $$log 2>&1; \
	    result="$(call rev_e_verdict,$$log)"; \
	    backlog=$$(grep -h '^BACKLOG' $$log | sed 's/BACKLOG worst first line \([0-9]*\) cycles (TLP \([0-9]*\)), \([0-9]*\) TLPs.*/\1 cycles, \3/'); \
	    printf '%-7s %-6s %-8s %-14s %s\n' $$length $$phase "$$result" "$(call rev_e_figure,$$log,commit_latency)" "$$backlog"; \
	    if grep -q "^revision_e:$$case " $(PENDING); then listed=1; else listed=0; fi; \
	    if [ "$$result" = "no verdict" ]; then echo "    $$case: no verdict, log in $$log"; failed=1; \
	    elif [ -z "$$boundary" ] && [ "$$result" = FAIL ]; then boundary=$$length; \
	      if [ $$listed -eq 0 ]; then echo "    $$case: first failing length of the $$phase phase, not listed in $(PENDING)"; failed=1; fi; \
	    elif [ $$listed -eq 1 ]; then echo "    $$case: listed in $(PENDING), but not the first failing length"; failed=1; \
	    elif [ -n "$$boundary" ] && [ "$$result" = pass ]; then echo "    $$case: passes beyond the boundary at $$boundary"; failed=1; fi; \
	  done; \
	  echo "$$phase phase: first failing length $${boundary:-none}"; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Figures of revision E
# ----------------------------------------------------------------------------

# The throughput of the sustained workload at three thresholds and of the
# 32-byte segment of presentation, the 4 KB workload, with the commit
# latency and the empty returns of each run
REV_E_FIGURES      := workload workload_threshold_2 workload_threshold_4 presentation workload_4kb
REV_E_FIGURE_LINES := beats_per_cycle|credit_returns_per_1000_cycles|beats_per_cycle_32|commit_latency|empty_credit_returns

rev-e-figures: $(REV_E_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	for case in $(REV_E_FIGURES); do \
	  log=$(REV_E_BENCH)/$$case.log; \
	  (cd $(REV_E_SRC) && $(abspath $(REV_E_BENCH))/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) > $$log 2>&1; \
	  figures=$$(grep -h -E '^FIGURE ($(REV_E_FIGURE_LINES)) ' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  result="$(call rev_e_verdict,$$log)"; \
	  if [ "$$result" != pass ] || [ -z "$$figures" ]; then echo "$$case: $$result or no figure, log in $$log"; failed=1; fi; \
	  echo "$$case: $$figures"; \
	done; \
	test $$failed -eq 0

# The worst commit latency of every exact case of revisions A to D, on
# revision D's bench and RTL and on revision E's, side by side. A case that
# holds no TLP to the bound gives no figure. Of these cases only registers
# differs between the two, since revision E's run also holds three folds.
rev-e-latency-table: $(REV_D_BENCH)/obj/Vrxdll_tb $(REV_E_BENCH)/obj/Vrxdll_tb
	@mkdir -p $(REV_E_BUILD)/latency/D $(REV_E_BUILD)/latency/E; failed=0; \
	printf '%-24s %-14s %s\n' case "D" "E"; \
	for case in $$(awk '$$2 == "exact" {print $$1}' $(REV_D_SRC)/generate.log); do \
	  for revision in D E; do \
	    if [ $$revision = D ]; then src=$(REV_D_SRC); bench=$(abspath $(REV_D_BENCH)); else src=$(REV_E_SRC); bench=$(abspath $(REV_E_BENCH)); fi; \
	    log=$(REV_E_BUILD)/latency/$$revision/$$case.log; \
	    (cd $$src && $$bench/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) > $$log 2>&1; \
	    eval "result_$$revision=\"$(call rev_e_verdict,$$log)\""; \
	    eval "latency_$$revision=$(call rev_e_figure,$$log,commit_latency)"; \
	  done; \
	  printf '%-24s %-14s %s\n' $$case "$${latency_D:--} ($$result_D)" "$${latency_E:--} ($$result_E)"; \
	  if [ "$$result_D" = "no verdict" ] || [ "$$result_E" = "no verdict" ]; then failed=1; fi; \
	done; \
	test $$failed -eq 0
