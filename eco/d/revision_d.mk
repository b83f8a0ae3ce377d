# ============================================================================
# revision_d.mk : revision D built from revision C's patched copy
# ============================================================================

.PHONY: rev-d-source rev-d-lint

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
# Lint
# ----------------------------------------------------------------------------

rev-d-lint: $(REV_D_SRC)/patched
	cd $(REV_D_SRC) && verilator --lint-only -Wall --top-module rxdll $$(grep '^rtl/' tb/rxdll_tb.f) $(ECO_CELLS)
	@echo "rev-d-lint: the patched top has no lint warning"
