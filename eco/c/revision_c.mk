# ============================================================================
# revision_c.mk : revision C built from revision B's patched copy
# ============================================================================

.PHONY: rev-c-source rev-c-lint rev-c-test-model rev-c-function rev-c-directed rev-c-faults rev-c-figures \
        rev-c-four-state rev-c-model rev-c-model-mutants

REV_C_BUILD   := $(BUILD)/rev_c
REV_C_SRC     := $(REV_C_BUILD)/src
REV_C_PATCHES := $(sort $(wildcard eco/c/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Revision B's patches first, then revision C's, on a copy of the base. The
# copy is redone only when the content of a base file or a patch changes.
$(REV_C_BUILD)/source.sha256: FORCE
	@$(call stamp,$@,$(ECO_BASE) $(ECO_PATCHES) $(REV_C_PATCHES) eco/eco.mk eco/c/revision_c.mk)

# Every case is generated again, since revision C changes what the reader
# retires and the credit unit returns
$(REV_C_SRC)/patched: $(REV_C_BUILD)/source.sha256
	rm -rf $(REV_C_SRC)
	mkdir -p $(REV_C_SRC)
	cp -r rtl tb model tests design.json $(REV_C_SRC)/
	for patch in $(ECO_PATCHES) $(REV_C_PATCHES); do patch -p1 -s -d $(REV_C_SRC) < $$patch || exit 1; done
	cd $(REV_C_SRC) && python3 model/generate.py > generate.log 2>&1 || { cat generate.log; exit 1; }
	cp $(REV_C_BUILD)/source.sha256 $@

rev-c-source: $(REV_C_SRC)/patched

# ----------------------------------------------------------------------------
# Lint and the reference model's tests
# ----------------------------------------------------------------------------

rev-c-lint: $(REV_C_SRC)/patched
	cd $(REV_C_SRC) && verilator --lint-only -Wall --top-module rxdll $$(grep '^rtl/' tb/rxdll_tb.f) $(ECO_CELLS)
	@echo "rev-c-lint: the patched top has no lint warning"

rev-c-test-model: $(REV_C_SRC)/patched
	cd $(REV_C_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off function checks of revision C
# ----------------------------------------------------------------------------

rev-c-function: $(REV_C_SRC)/patched
	signoff run signoff/rxdll_rev_c.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/rev-c-function

# ----------------------------------------------------------------------------
# Bench of revision C and its directed runs
# ----------------------------------------------------------------------------

REV_C_BENCH := $(REV_C_BUILD)/bench

$(REV_C_BENCH)/obj/Vrxdll_tb: $(REV_C_SRC)/patched
	@mkdir -p $(REV_C_BENCH)
	cd $(REV_C_SRC) && $(ECO_VERILATE) -Mdir $(abspath $(REV_C_BENCH))/obj -f tb/rxdll_tb.f \
	  > $(abspath $(REV_C_BENCH))/build.log 2>&1 || { tail -20 $(REV_C_BENCH)/build.log; exit 1; }

# $(call rev_c_run,NAME,PLUSARGS)
rev_c_run = (cd $(REV_C_SRC) && $(abspath $(REV_C_BENCH))/obj/Vrxdll_tb +test=$1 $2 +period_ns=0.88888) \
  > $(REV_C_BENCH)/$1.log 2>&1; log=$(REV_C_BENCH)/$1.log; \
  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then echo "$1: pass"; \
  else echo "$1: FAIL, log in $$log"; failed=1; fi

# The cases of revision C's changes on their own, as they run inside four of
# the sign-off runs, line_pairs_stalled, rewind_staging and the directed runs
# of revision B. A case must pass unless signoff/pending lists it as
# revision_c:NAME, and then it must fail. A run without a verdict or without
# a failed check disagrees with both.
REV_C_DIRECTED := latency_lcrc_line latency_rewind_fetch latency_two_empty_lines latency_fetch_pace stale_rewind_target \
                  held_idle credit_wrap rewind_empty_line line_pairs_stalled line_triples_stalled token_lines_stalled \
                  token_lines_3_stalled rewind_staging threshold_least threshold_greatest idle_timer field_write \
                  core_reset ring_reset

# $(call rev_c_listed_run,NAME)
rev_c_listed_run = log=$(REV_C_BENCH)/$1.log; \
  (cd $(REV_C_SRC) && $(abspath $(REV_C_BENCH))/obj/Vrxdll_tb +test=$1 +period_ns=0.88888) > $$log 2>&1; \
  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|CHECK FAILED|%Error' $$log; then result=pass; \
  elif grep -q '^BENCH FAIL' $$log && grep -q '^CHECK FAILED' $$log; then result=FAIL; \
  else result="no verdict"; fi; \
  if grep -q '^revision_c:$1 ' $(PENDING); then listed=FAIL; else listed=pass; fi; \
  if [ "$$result" = pass ] && [ $$listed = pass ]; then echo "$1: pass"; \
  elif [ "$$result" = $$listed ]; then echo "$1: FAIL, as listed"; \
  else echo "$1: $$result, but $(PENDING) says $$listed, log in $$log"; failed=1; fi; \
  if [ "$$result" != pass ]; then grep -m 3 '^CHECK FAILED' $$log | sed 's/^/    /'; fi

rev-c-directed: $(REV_C_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	$(foreach case,$(REV_C_DIRECTED),$(call rev_c_listed_run,$(case));) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Four-state simulation after reset, on the bench of the base
# ----------------------------------------------------------------------------

REV_C_FOUR_STATE_DIR := $(CHECKS)/four_state_rev_c
REV_C_FOUR_STATE_RTL := $(REV_C_SRC)/rtl/rxdll_pkg.sv \
                        $(filter-out $(REV_C_SRC)/rtl/rxdll_pkg.sv,$(addprefix $(REV_C_SRC)/,$(sort $(wildcard rtl/*.sv))))

rev-c-four-state: $(REV_C_SRC)/patched
	@mkdir -p $(REV_C_FOUR_STATE_DIR)
	@printf '%s\n' $(REV_C_FOUR_STATE_RTL) $(FOUR_STATE_MODEL) > $(REV_C_FOUR_STATE_DIR)/files.f
	@$(call simulate,$(FOUR_STATE_TOP),$(REV_C_FOUR_STATE_DIR)/files.f,$(REV_C_FOUR_STATE_DIR)/run.log); \
	status=$$?; grep 'four_state' $(REV_C_FOUR_STATE_DIR)/run.log; \
	if [ $$status -ne 0 ]; then tail -5 $(REV_C_FOUR_STATE_DIR)/run.log; exit 1; fi
	@$(call require_pass,four_state: PASS,$(REV_C_FOUR_STATE_DIR)/run.log)

# ----------------------------------------------------------------------------
# Faults that the bench of revision C must catch
# ----------------------------------------------------------------------------

# Each patch in eco/c/faults plants a bug in revision C's RTL. The sign-off
# runs come first, then the cases of revision C's changes on their own. A
# case judges the faults only when it passes on revision C itself. A run must
# count failed checks on the fault; a crash or a build failure is no catch.
REV_C_FAULTS      := $(sort $(wildcard eco/c/faults/*.patch))
REV_C_FAULT_CASES := workload lcrc_errors sequence checker_overflow backpressure backlog presentation \
                     buffer_full core_reset ring_reset registers gaps_random latency_lcrc_line \
                     latency_rewind_fetch latency_two_empty_lines stale_rewind_target held_idle credit_wrap \
                     rewind_empty_line line_triples_stalled token_lines_stalled idle_timer threshold_least \
                     threshold_greatest field_write

rev-c-faults: $(REV_C_BENCH)/obj/Vrxdll_tb
	@test -n "$(REV_C_FAULTS)" || { echo "rev-c-faults: no fault in eco/c/faults"; exit 1; }
	@mkdir -p $(REV_C_BUILD)/fault/clean; \
	judges=""; unjudged=0; \
	for case in $(REV_C_FAULT_CASES); do \
	  log=$(REV_C_BUILD)/fault/clean/$$case.log; \
	  (cd $(REV_C_SRC) && $(abspath $(REV_C_BENCH))/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then judges="$$judges $$case"; \
	  else echo "$$case: fails on revision C itself, so it judges no fault, log in $$log"; unjudged=1; fi; \
	done; \
	missed=0; \
	for fault in $(REV_C_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(REV_C_BUILD)/fault/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(REV_C_SRC)/rtl $(REV_C_SRC)/tb $$dir/; \
	  patch -p1 -s -d $$dir < $$fault || exit 1; \
	  (cd $$dir && $(ECO_VERILATE) -Mdir obj -f tb/rxdll_tb.f > build.log 2>&1) || { tail -20 $$dir/build.log; exit 1; }; \
	  caught=""; \
	  for case in $$judges; do \
	    (cd $(REV_C_SRC) && $(abspath $(REV_C_BUILD))/fault/$$name/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) \
	      > $$dir/$$case.log 2>&1; \
	    if grep -q -E '^[0-9]+ checks failed' $$dir/$$case.log; then caught=$$case; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "$$name: caught by $$caught: $$(grep -m1 'CHECK FAILED' $$dir/$$caught.log | cut -d: -f2-)"; \
	  else echo "$$name: NOT caught"; missed=1; fi; \
	done; \
	test $$missed -eq 0 -a $$unjudged -eq 0

# ----------------------------------------------------------------------------
# Figures of revision C
# ----------------------------------------------------------------------------

# The sustained workload at three thresholds, and the 32-byte segment of
# presentation, with the commit latency of each run
REV_C_FIGURES      := workload workload_threshold_2 workload_threshold_4 presentation
REV_C_FIGURE_LINES := beats_per_cycle|credit_returns_per_1000_cycles|beats_per_cycle_32|commit_latency

rev-c-figures: $(REV_C_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	$(foreach case,$(REV_C_FIGURES),$(call rev_c_run,$(case),);) \
	for case in $(REV_C_FIGURES); do \
	  figures=$$(grep -h -E '^FIGURE ($(REV_C_FIGURE_LINES)) ' $(REV_C_BENCH)/$$case.log | cut -d' ' -f2- | tr '\n' ' '); \
	  if [ -z "$$figures" ]; then echo "$$case: no figure in $(REV_C_BENCH)/$$case.log"; failed=1; fi; \
	  echo "$$case: $$figures"; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Pipeline protocol model of revision C
# ----------------------------------------------------------------------------

# The patched copy's pipeline model holds revision C's reader. The link
# model is the base's, which make model runs.
REV_C_MODEL_DIR     := $(BUILD)/model/murphi/rev_c
REV_C_MODEL_LIMIT   := 1800
REV_C_RUMUR_FLAGS   := --threads 4 --pack-state off --deadlock-detection stuck
REV_C_MODEL_MUTANTS := $(PIPELINE_MUTANTS) 7:write.pointer.within.the.buffer 8:buffer.drains \
                       9:write.pointer.within.the.buffer

# $(call rev_c_model_run,NAME,SOURCE,LOG): generate, compile and run one verifier
rev_c_model_run = \
  rumur $(REV_C_RUMUR_FLAGS) $2 -o $(REV_C_MODEL_DIR)/$1.c > $(REV_C_MODEL_DIR)/$1.gen.log 2>&1 && \
  cc -O2 -mcx16 -o $(REV_C_MODEL_DIR)/$1 $(REV_C_MODEL_DIR)/$1.c -lpthread && \
  { timeout $(REV_C_MODEL_LIMIT) $(REV_C_MODEL_DIR)/$1 > $3 2>&1; status=$$?; }

rev-c-model: $(REV_C_SRC)/patched
	@mkdir -p $(REV_C_MODEL_DIR)
	@$(call rev_c_model_run,pipeline,$(REV_C_SRC)/model/murphi/pipeline.m,$(REV_C_MODEL_DIR)/pipeline.log) || exit 1; \
	grep -E 'states, .* rules fired' $(REV_C_MODEL_DIR)/pipeline.log; \
	if [ $$status -eq 124 ]; then echo "pipeline: time-out after $(REV_C_MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(REV_C_MODEL_DIR)/pipeline.log; then \
	  grep -v Undefined $(REV_C_MODEL_DIR)/pipeline.log | grep -E -A2 'failed|violated|undefined value|deadlock'; \
	  echo "pipeline: FAIL, trace in $(REV_C_MODEL_DIR)/pipeline.log"; exit 1; fi; \
	echo "pipeline: pass"

# Each wrong rule must fail with the property named beside it
rev-c-model-mutants: $(REV_C_SRC)/patched
	@mkdir -p $(REV_C_MODEL_DIR)
	@missed=0; \
	for entry in $(foreach mutant,$(REV_C_MODEL_MUTANTS),'$(mutant)'); do \
	  number=$${entry%%:*}; pattern=$${entry#*:}; name=pipeline_$$number; \
	  sed -e "s/^\(  MUTANT *: *\)0;/\1$$number;/" $(REV_C_SRC)/model/murphi/pipeline.m > $(REV_C_MODEL_DIR)/$$name.m; \
	  $(call rev_c_model_run,$$name,$(REV_C_MODEL_DIR)/$$name.m,$(REV_C_MODEL_DIR)/$$name.log) || exit 1; \
	  if [ $$status -eq 124 ]; then echo "pipeline mutant $$number: time-out"; missed=1; \
	  elif [ $$status -eq 0 ] || ! grep -E -q "$$pattern" $(REV_C_MODEL_DIR)/$$name.log; then \
	    echo "pipeline mutant $$number: not caught by '$$pattern'"; missed=1; \
	  else echo "pipeline mutant $$number: caught ($$pattern), $$(grep -E -o '[0-9]+ states' $(REV_C_MODEL_DIR)/$$name.log | tail -1)"; fi; \
	done; \
	test $$missed -eq 0
