# ============================================================================
# revision_d.mk : revision D built from revision C's patched copy
# ============================================================================

.PHONY: rev-d-source rev-d-lint rev-d-test-model rev-d-function rev-d-directed rev-d-faults rev-d-figures \
        rev-d-return-figures rev-d-four-state

REV_D_BUILD   := $(BUILD)/rev_d
REV_D_SRC     := $(REV_D_BUILD)/src
REV_D_PATCHES := $(sort $(wildcard eco/d/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Revision B's patches, then revision C's, then revision D's, on a copy of
# the base
$(REV_D_BUILD)/source.sha256: FORCE
	@$(call stamp,$@,$(ECO_BASE) $(ECO_PATCHES) $(REV_C_PATCHES) $(REV_D_PATCHES) eco/eco.mk eco/c/revision_c.mk \
	  eco/d/revision_d.mk)

$(REV_D_SRC)/patched: $(REV_D_BUILD)/source.sha256
	rm -rf $(REV_D_SRC)
	mkdir -p $(REV_D_SRC)
	cp -r rtl tb model tests design.json $(REV_D_SRC)/
	for patch in $(ECO_PATCHES) $(REV_C_PATCHES) $(REV_D_PATCHES); do patch -p1 -s -d $(REV_D_SRC) < $$patch || exit 1; done
	cd $(REV_D_SRC) && python3 model/generate.py > generate.log 2>&1 || { cat generate.log; exit 1; }
	cp $(REV_D_BUILD)/source.sha256 $@

rev-d-source: $(REV_D_SRC)/patched

# ----------------------------------------------------------------------------
# Lint and the reference model's tests
# ----------------------------------------------------------------------------

rev-d-lint: $(REV_D_SRC)/patched
	cd $(REV_D_SRC) && verilator --lint-only -Wall --top-module rxdll $$(grep '^rtl/' tb/rxdll_tb.f) $(ECO_CELLS)
	@echo "rev-d-lint: the patched top has no lint warning"

rev-d-test-model: $(REV_D_SRC)/patched
	cd $(REV_D_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off function checks of revision D
# ----------------------------------------------------------------------------

rev-d-function: $(REV_D_SRC)/patched
	signoff run signoff/rxdll_rev_d.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/rev-d-function

# ----------------------------------------------------------------------------
# Bench of revision D and its directed runs
# ----------------------------------------------------------------------------

REV_D_BENCH := $(REV_D_BUILD)/bench

$(REV_D_BENCH)/obj/Vrxdll_tb: $(REV_D_SRC)/patched
	@mkdir -p $(REV_D_BENCH)
	cd $(REV_D_SRC) && $(ECO_VERILATE) -Mdir $(abspath $(REV_D_BENCH))/obj -f tb/rxdll_tb.f \
	  > $(abspath $(REV_D_BENCH))/build.log 2>&1 || { tail -20 $(REV_D_BENCH)/build.log; exit 1; }

# $(call rev_d_run,NAME,PLUSARGS)
rev_d_run = (cd $(REV_D_SRC) && $(abspath $(REV_D_BENCH))/obj/Vrxdll_tb +test=$1 $2 +period_ns=0.88888) \
  > $(REV_D_BENCH)/$1.log 2>&1; log=$(REV_D_BENCH)/$1.log; \
  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then echo "$1: pass"; \
  else echo "$1: FAIL, log in $$log"; failed=1; fi

# Revision C's directed runs, then the cases of revision D's return rule:
# 4 KB writes at T = 1, discarded TLPs between kept ones, threshold writes
# across a stopped line count, lines that wait longer than the idle timer
# with no header, a raise from a count stopped at exactly 4T, and raises
# from T = 0 swept across a header's first counted cycle. credit_wrap holds
# memory reads three to a line at T = 15, threshold_least T = 0, and
# core_reset and ring_reset a register access in the first ring cycle after
# each reset. A case must pass unless signoff/pending lists it as
# revision_d:NAME, and then it must fail.
REV_D_CASES    := workload_4kb discards_between threshold_stopped lines_without_header stopped_count_raised \
                  zero_threshold_raised
REV_D_DIRECTED := $(REV_C_DIRECTED) $(REV_D_CASES)

# $(call rev_d_listed_run,NAME)
rev_d_listed_run = log=$(REV_D_BENCH)/$1.log; \
  (cd $(REV_D_SRC) && $(abspath $(REV_D_BENCH))/obj/Vrxdll_tb +test=$1 +period_ns=0.88888) > $$log 2>&1; \
  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|CHECK FAILED|%Error' $$log; then result=pass; \
  elif grep -q '^BENCH FAIL' $$log && grep -q '^CHECK FAILED' $$log; then result=FAIL; \
  else result="no verdict"; fi; \
  if grep -q '^revision_d:$1 ' $(PENDING); then listed=FAIL; else listed=pass; fi; \
  if [ "$$result" = pass ] && [ $$listed = pass ]; then echo "$1: pass"; \
  elif [ "$$result" = $$listed ]; then echo "$1: FAIL, as listed"; \
  else echo "$1: $$result, but $(PENDING) says $$listed, log in $$log"; failed=1; fi; \
  if [ "$$result" != pass ]; then grep -m 3 '^CHECK FAILED' $$log | sed 's/^/    /'; fi

rev-d-directed: $(REV_D_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	$(foreach case,$(REV_D_DIRECTED),$(call rev_d_listed_run,$(case));) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Four-state simulation after reset, on the bench of the base
# ----------------------------------------------------------------------------

REV_D_FOUR_STATE_DIR := $(CHECKS)/four_state_rev_d
REV_D_FOUR_STATE_RTL := $(REV_D_SRC)/rtl/rxdll_pkg.sv \
                        $(filter-out $(REV_D_SRC)/rtl/rxdll_pkg.sv,$(addprefix $(REV_D_SRC)/,$(sort $(wildcard rtl/*.sv))))

rev-d-four-state: $(REV_D_SRC)/patched
	@mkdir -p $(REV_D_FOUR_STATE_DIR)
	@printf '%s\n' $(REV_D_FOUR_STATE_RTL) $(FOUR_STATE_MODEL) > $(REV_D_FOUR_STATE_DIR)/files.f
	@$(call simulate,$(FOUR_STATE_TOP),$(REV_D_FOUR_STATE_DIR)/files.f,$(REV_D_FOUR_STATE_DIR)/run.log); \
	status=$$?; grep 'four_state' $(REV_D_FOUR_STATE_DIR)/run.log; \
	if [ $$status -ne 0 ]; then tail -5 $(REV_D_FOUR_STATE_DIR)/run.log; exit 1; fi
	@$(call require_pass,four_state: PASS,$(REV_D_FOUR_STATE_DIR)/run.log)

# ----------------------------------------------------------------------------
# Faults that the bench of revision D must catch
# ----------------------------------------------------------------------------

# Each patch in eco/d/faults plants a bug in revision D's credit unit. The
# sign-off runs come first, then the directed runs. A case judges the faults
# only when it passes on revision D itself. A run must count failed checks
# on the fault; a crash or a build failure is no catch. A fault that
# signoff/pending lists as revision_d:fault:NAME must be caught by no case.
REV_D_FAULTS      := $(sort $(wildcard eco/d/faults/*.patch))
REV_D_FAULT_CASES := $(REV_C_FAULT_CASES) $(REV_D_CASES)

rev-d-faults: $(REV_D_BENCH)/obj/Vrxdll_tb
	@test -n "$(REV_D_FAULTS)" || { echo "rev-d-faults: no fault in eco/d/faults"; exit 1; }
	@mkdir -p $(REV_D_BUILD)/fault/clean; \
	judges=""; unjudged=0; \
	for case in $(REV_D_FAULT_CASES); do \
	  log=$(REV_D_BUILD)/fault/clean/$$case.log; \
	  (cd $(REV_D_SRC) && $(abspath $(REV_D_BENCH))/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then judges="$$judges $$case"; \
	  else echo "$$case: fails on revision D itself, so it judges no fault, log in $$log"; unjudged=1; fi; \
	done; \
	missed=0; \
	for fault in $(REV_D_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(REV_D_BUILD)/fault/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(REV_D_SRC)/rtl $(REV_D_SRC)/tb $$dir/; \
	  patch -p1 -s -d $$dir < $$fault || exit 1; \
	  (cd $$dir && $(ECO_VERILATE) -Mdir obj -f tb/rxdll_tb.f > build.log 2>&1) || { tail -20 $$dir/build.log; exit 1; }; \
	  caught=""; \
	  for case in $$judges; do \
	    (cd $(REV_D_SRC) && $(abspath $(REV_D_BUILD))/fault/$$name/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) \
	      > $$dir/$$case.log 2>&1; \
	    if grep -q -E '^[0-9]+ checks failed' $$dir/$$case.log; then caught=$$case; break; fi; \
	  done; \
	  if grep -q "^revision_d:fault:$$name " $(PENDING); then listed=1; else listed=0; fi; \
	  if [ -n "$$caught" ] && [ $$listed -eq 0 ]; then \
	    echo "$$name: caught by $$caught: $$(grep -m1 'CHECK FAILED' $$dir/$$caught.log | cut -d: -f2-)"; \
	  elif [ -n "$$caught" ]; then echo "$$name: caught by $$caught, but $(PENDING) lists it as a miss"; missed=1; \
	  elif [ $$listed -eq 1 ]; then echo "$$name: NOT caught, as listed"; \
	  else echo "$$name: NOT caught"; missed=1; fi; \
	done; \
	test $$missed -eq 0 -a $$unjudged -eq 0

# ----------------------------------------------------------------------------
# Figures of revision D
# ----------------------------------------------------------------------------

# The sustained workload at three thresholds, the 32-byte segment of
# presentation and the 4 KB workload, with the commit latency and the empty
# returns of each run
REV_D_FIGURES      := workload workload_threshold_2 workload_threshold_4 presentation workload_4kb
REV_D_FIGURE_LINES := beats_per_cycle|credit_returns_per_1000_cycles|beats_per_cycle_32|commit_latency|empty_credit_returns

rev-d-figures: $(REV_D_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	$(foreach case,$(REV_D_FIGURES),$(call rev_d_run,$(case),);) \
	for case in $(REV_D_FIGURES); do \
	  figures=$$(grep -h -E '^FIGURE ($(REV_D_FIGURE_LINES)) ' $(REV_D_BENCH)/$$case.log | cut -d' ' -f2- | tr '\n' ' '); \
	  if [ -z "$$figures" ]; then echo "$$case: no figure in $(REV_D_BENCH)/$$case.log"; failed=1; fi; \
	  echo "$$case: $$figures"; \
	done; \
	test $$failed -eq 0

# Empty returns and the return rate of revisions C and D side by side. The
# bench of revision D runs revision C's RTL with +line_returns, which counts
# returns with no header in place of failing them, as revision C's own bench
# does.
REV_D_RETURN_CASES := workload workload_4kb
REV_D_C_BENCH      := $(REV_D_BUILD)/bench_rev_c

$(REV_D_C_BENCH)/obj/Vrxdll_tb: $(REV_D_SRC)/patched $(REV_C_SRC)/patched
	@mkdir -p $(REV_D_C_BENCH)
	sed 's|^rtl/|$(abspath $(REV_C_SRC))/rtl/|' $(REV_D_SRC)/tb/rxdll_tb.f > $(REV_D_C_BENCH)/files.f
	cd $(REV_D_SRC) && $(ECO_VERILATE) -Mdir $(abspath $(REV_D_C_BENCH))/obj -f $(abspath $(REV_D_C_BENCH))/files.f \
	  > $(abspath $(REV_D_C_BENCH))/build.log 2>&1 || { tail -20 $(REV_D_C_BENCH)/build.log; exit 1; }

# $(call rev_d_return_figure,LOG,FIGURE)
rev_d_return_figure = $$(grep -h '^FIGURE $2 ' $1 | cut -d' ' -f3)

rev-d-return-figures: $(REV_D_BENCH)/obj/Vrxdll_tb $(REV_D_C_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	printf '%-14s %-9s %-21s %s\n' case revision empty_credit_returns credit_returns_per_1000_cycles; \
	for case in $(REV_D_RETURN_CASES); do \
	  for revision in C D; do \
	    if [ $$revision = C ]; then bench=$(abspath $(REV_D_C_BENCH)); flags=+line_returns; \
	    else bench=$(abspath $(REV_D_BENCH)); flags=; fi; \
	    log=$$bench/$$case.log; \
	    (cd $(REV_D_SRC) && $$bench/obj/Vrxdll_tb +test=$$case $$flags +period_ns=0.88888) > $$log 2>&1; \
	    empty=$(call rev_d_return_figure,$$log,empty_credit_returns); \
	    rate=$(call rev_d_return_figure,$$log,credit_returns_per_1000_cycles); \
	    if ! grep -q '^BENCH PASS' $$log || grep -q -E 'BENCH FAIL|%Error' $$log || [ -z "$$empty" ] || [ -z "$$rate" ]; then \
	      echo "$$case on revision $$revision: FAIL or no figure, log in $$log"; failed=1; \
	    else printf '%-14s %-9s %-21s %s\n' $$case $$revision $$empty $$rate; fi; \
	  done; \
	done; \
	test $$failed -eq 0
