# ============================================================================
# revision_c.mk : revision C built from revision B's patched copy
# ============================================================================

.PHONY: rev-c-source rev-c-lint rev-c-test-model rev-c-function rev-c-directed rev-c-faults rev-c-figures \
        rev-c-four-state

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

REV_C_DIRECTED ?=

rev-c-directed: $(REV_C_BENCH)/obj/Vrxdll_tb
	@failed=0; \
	$(foreach case,$(REV_C_DIRECTED),$(call rev_c_run,$(case),);) \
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
