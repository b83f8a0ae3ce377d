# ============================================================================
# eco.mk : credit return ECO built from the frozen base
# ============================================================================

.PHONY: eco-source eco-lint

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

$(ECO_SRC)/patched: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cp $(ECO_BUILD)/source.sha256 $@

eco-source: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Lint of the patched top
# ----------------------------------------------------------------------------

ECO_CELLS := tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/INVx1_ASAP7_75t_R.sv tb/AO22x1_ASAP7_75t_R.sv

eco-lint: $(ECO_SRC)/patched
	cd $(ECO_SRC) && verilator --lint-only -Wall --top-module rxdll $$(grep '^rtl/' tb/rxdll_tb.f) $(ECO_CELLS)
	@echo "eco-lint: the patched top has no lint warning"
