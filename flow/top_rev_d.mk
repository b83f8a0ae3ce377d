# ============================================================================
# top_rev_d.mk : revision D, a metal-only ECO on revision C with spares
# ============================================================================

.PHONY: rev-d-synth rev-d-plan

REV_D_TOP_RTL      = $(REV_D_SRC)/rtl/rxdll_pkg.sv $(filter-out $(REV_D_SRC)/rtl/rxdll_pkg.sv,$(sort $(wildcard $(REV_D_SRC)/rtl/*.sv)))
REV_D_TOP_SYNTH   := $(REV_D_BUILD)/synth
REV_D_TOP_NETLIST := $(REV_D_TOP_SYNTH)/rxdll.v
REV_D_TOP_DIR     := $(REV_D_BUILD)/top
REV_D_TOP_PLAN    := $(REV_D_TOP_DIR)/plan.tcl
REV_D_TOP_PREFIX  := rev_d_

rev-d-synth: $(REV_D_TOP_NETLIST)
rev-d-plan:  $(REV_D_TOP_PLAN)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, as revision C's
# ----------------------------------------------------------------------------

$(REV_D_TOP_SYNTH)/inputs.sha256: $(REV_D_SRC)/patched $(TOP_BANK_LEF) FORCE
	@$(call stamp,$@,$(REV_D_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_COMMON) $(TOP_BANK_LIB))

$(REV_D_TOP_NETLIST): $(REV_D_TOP_SYNTH)/inputs.sha256
	$(call synthesize,rxdll,$(REV_D_TOP_SYNTH),$(TOP_SDC),$(REV_D_TOP_RTL),rxdll_bank $(TOP_BANK_LIB))

# ----------------------------------------------------------------------------
# Changed cones against revision C's synthesized netlist
# ----------------------------------------------------------------------------

$(REV_D_TOP_DIR)/plan.sha256: $(REV_D_TOP_NETLIST) $(REV_C_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(REV_D_TOP_NETLIST) $(REV_C_TOP_NETLIST) $(REV_C_TOP_FINAL).v flow/top/eco_cones.py \
	  scripts/scan_shift.py)

$(REV_D_TOP_PLAN): $(REV_D_TOP_DIR)/plan.sha256
	python3 flow/top/eco_cones.py --base $(REV_C_TOP_NETLIST) --patched $(REV_D_TOP_NETLIST) --layout $(REV_C_TOP_FINAL).v \
	  --models $(ECO_CONE_MODELS) --liberty $(ECO_CONE_LIBERTY) --inverter INVx1_ASAP7_75t_R --top rxdll \
	  --reuse layout --group '$(shell sed -n 's/^set eco_credit_cells *//p' $(TOP_SETTINGS))' --group-by-name \
	  --prefix $(REV_D_TOP_PREFIX) --out $@ > $(REV_D_TOP_DIR)/plan.log 2>&1 || { cat $(REV_D_TOP_DIR)/plan.log; exit 1; }
	@cat $(REV_D_TOP_DIR)/plan.log
