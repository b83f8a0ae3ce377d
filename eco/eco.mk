# ============================================================================
# eco.mk : credit return ECO built from the frozen base
# ============================================================================

.PHONY: eco-source eco-lint eco-test-model eco-function eco-directed eco-figures eco-faults

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := design.json $(sort $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*'))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy is redone only when the content of a base file or a patch changes
$(ECO_BUILD)/source.sha256: FORCE
	@$(call stamp,$@,$(ECO_BASE) $(ECO_PATCHES) eco/eco.mk)

# The credit rule changes only the cases whose link partner keeps a credit
# account, and the ECO adds its own cases. The others stay as committed.
ECO_CASES := workload backpressure threshold_least threshold_greatest idle_timer field_write \
             workload_threshold_2 workload_threshold_4 credit_wrap

$(ECO_SRC)/patched: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/generate.py $(ECO_CASES) > generate.log 2>&1 || { cat generate.log; exit 1; }
	cp $(ECO_BUILD)/source.sha256 $@

eco-source: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Lint of the patched top
# ----------------------------------------------------------------------------

ECO_CELLS := tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/INVx1_ASAP7_75t_R.sv tb/AO22x1_ASAP7_75t_R.sv

eco-lint: $(ECO_SRC)/patched
	cd $(ECO_SRC) && verilator --lint-only -Wall --top-module rxdll $$(grep '^rtl/' tb/rxdll_tb.f) $(ECO_CELLS)
	@echo "eco-lint: the patched top has no lint warning"

eco-test-model: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off function checks of the ECO revision
# ----------------------------------------------------------------------------

eco-function: $(ECO_SRC)/patched
	signoff run signoff/rxdll_eco.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/eco-function

# ----------------------------------------------------------------------------
# Directed runs and figures on the patched bench
# ----------------------------------------------------------------------------

# The bench is built as the sign-off builds it and runs in the patched copy,
# where it finds its cases. The base revision's figure comes from the same
# bench on the frozen RTL and the committed cases.
ECO_DIRECTED := threshold_least threshold_greatest idle_timer field_write core_reset ring_reset
ECO_FIGURES  := workload workload_threshold_2 workload_threshold_4
ECO_BENCH    := $(ECO_BUILD)/bench
ECO_VERILATE  = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j $(THREADS) \
                --top-module rxdll_tb

$(ECO_BENCH)/eco/Vrxdll_tb: $(ECO_SRC)/patched
	@mkdir -p $(ECO_BENCH)
	cd $(ECO_SRC) && $(ECO_VERILATE) -Mdir $(abspath $(ECO_BENCH))/eco -f tb/rxdll_tb.f \
	  > $(abspath $(ECO_BENCH))/eco.log 2>&1 || { tail -20 $(ECO_BENCH)/eco.log; exit 1; }

$(ECO_BENCH)/base/Vrxdll_tb: $(ECO_SRC)/patched
	@mkdir -p $(ECO_BENCH)
	sed 's|^tb/rxdll_tb.sv|$(ECO_SRC)/tb/rxdll_tb.sv|' tb/rxdll_tb.f > $(ECO_BENCH)/base.f
	$(ECO_VERILATE) -Mdir $(ECO_BENCH)/base -f $(ECO_BENCH)/base.f > $(ECO_BENCH)/base.log 2>&1 || \
	  { tail -20 $(ECO_BENCH)/base.log; exit 1; }

# $(call eco_run,NAME,BENCH,DIRECTORY,PLUSARGS)
eco_run = (cd $3 && $(abspath $(ECO_BENCH))/$2/Vrxdll_tb +test=$1 $4 +period_ns=0.88888) > $(ECO_BENCH)/$1$(if $(filter base,$2),_base).log 2>&1; \
  log=$(ECO_BENCH)/$1$(if $(filter base,$2),_base).log; \
  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then echo "$1 ($2): pass"; \
  else echo "$1 ($2): FAIL, log in $$log"; failed=1; fi

eco-directed: $(ECO_BENCH)/eco/Vrxdll_tb
	@failed=0; \
	$(foreach case,$(ECO_DIRECTED),$(call eco_run,$(case),eco,$(ECO_SRC),);) \
	test $$failed -eq 0

eco-figures: $(ECO_BENCH)/eco/Vrxdll_tb $(ECO_BENCH)/base/Vrxdll_tb
	@failed=0; \
	$(call eco_run,workload,base,.,+base_revision); \
	$(foreach case,$(ECO_FIGURES),$(call eco_run,$(case),eco,$(ECO_SRC),);) \
	for log in $(ECO_BENCH)/workload_base.log $(foreach case,$(ECO_FIGURES),$(ECO_BENCH)/$(case).log); do \
	  echo "$$(basename $$log .log): $$(grep -h '^FIGURE beats_per_cycle\|^FIGURE credit_returns' $$log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Faults that the patched bench must catch
# ----------------------------------------------------------------------------

# Each patch in eco/faults plants a bug in the patched RTL. A run of the
# bench must count failed checks on it; a crash or a build failure is no catch.
ECO_FAULTS      := $(sort $(wildcard eco/faults/*.patch))
ECO_FAULT_CASES := idle_timer threshold_least threshold_greatest field_write workload backpressure \
                   registers core_reset ring_reset

eco-faults: $(ECO_SRC)/patched
	@missed=0; \
	for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(ECO_BUILD)/fault/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$dir/; \
	  patch -p1 -s -d $$dir < $$fault || exit 1; \
	  (cd $$dir && $(ECO_VERILATE) -Mdir obj -f tb/rxdll_tb.f > build.log 2>&1) || { tail -20 $$dir/build.log; exit 1; }; \
	  caught=""; \
	  for case in $(ECO_FAULT_CASES); do \
	    (cd $(ECO_SRC) && $(abspath $(ECO_BUILD))/fault/$$name/obj/Vrxdll_tb +test=$$case +period_ns=0.88888) \
	      > $$dir/$$case.log 2>&1; \
	    if grep -q -E '^[0-9]+ checks failed' $$dir/$$case.log; then caught=$$case; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "$$name: caught by $$caught: $$(grep -m1 'CHECK FAILED' $$dir/$$caught.log | cut -d: -f2-)"; \
	  else echo "$$name: NOT caught"; missed=1; fi; \
	done; \
	test $$missed -eq 0
