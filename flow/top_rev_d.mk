# ============================================================================
# top_rev_d.mk : revision D, a metal-only ECO on revision C with spares
# ============================================================================

.PHONY: rev-d-synth rev-d-need rev-d-plan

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
# Patch on spare cells
# ----------------------------------------------------------------------------

# The change is found as the fewest layout nets to rewire, each fed by a
# cone of new gates that reuses layout nets, and the cones are mapped onto
# the spare gates' masters. Counted against revision C's layout netlist, it
# gives the spares that the credit cluster must hold, and against the layout
# with spares, the plan of the metal-only stage.
REV_D_SPARES   = $(shell awk '/^set spare_masters/ {take = 1; next} take && /^}/ {take = 0} \
                   take && NF == 2 && $$1 != "flop" {print $$1 "=" $$2}' $(SPARE_SETTINGS))
REV_D_NEED    := $(SPARE_NEED)
REV_D_RECTIFY  = python3 flow/top/eco_rectify.py --patched $(REV_D_TOP_NETLIST) --models $(ECO_CONE_MODELS) \
                 --liberty $(ECO_CONE_LIBERTY) --spares $(REV_D_SPARES) --inserted-ports 'scan_out*' --top rxdll \
                 --prefix $(REV_D_TOP_PREFIX)

rev-d-need: $(REV_D_NEED)

$(REV_D_TOP_DIR)/need.sha256: $(REV_D_TOP_NETLIST) $(REV_C_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(REV_D_TOP_NETLIST) $(REV_C_TOP_FINAL).v flow/top/eco_rectify.py flow/top/eco_cones.py \
	  scripts/scan_shift.py $(SPARE_SETTINGS))

$(REV_D_NEED): $(REV_D_TOP_DIR)/need.sha256
	$(REV_D_RECTIFY) --layout $(REV_C_TOP_FINAL).v --work $(REV_D_TOP_DIR)/need --out $(REV_D_TOP_DIR)/need_plan.tcl \
	  --need $@ > $(REV_D_TOP_DIR)/need.log 2>&1 || { cat $(REV_D_TOP_DIR)/need.log; exit 1; }
	@cat $(REV_D_TOP_DIR)/need.log

$(REV_D_TOP_DIR)/plan.sha256: $(REV_D_TOP_NETLIST) $(REV_C_SPARES_FINAL).def FORCE
	@$(call stamp,$@,$(REV_D_TOP_NETLIST) $(REV_C_SPARES_FINAL).v flow/top/eco_rectify.py flow/top/eco_cones.py \
	  scripts/scan_shift.py $(SPARE_SETTINGS))

$(REV_D_TOP_PLAN): $(REV_D_TOP_DIR)/plan.sha256
	$(REV_D_RECTIFY) --layout $(REV_C_SPARES_FINAL).v --work $(REV_D_TOP_DIR)/plan --out $@ \
	  > $(REV_D_TOP_DIR)/plan.log 2>&1 || { cat $(REV_D_TOP_DIR)/plan.log; exit 1; }
	@cat $(REV_D_TOP_DIR)/plan.log

# ----------------------------------------------------------------------------
# The sign-off's synthesis: the credit decode's data sum as revision B's
# ----------------------------------------------------------------------------

# The layout keeps revision B's adder tree for the credit decode's data sum,
# as revision C's does, so revision D's sign-off synthesis builds that one
# operator as revision B's synthesis did, from the same lines of revision B's
# choices file (flow/top_rev_c.mk gives the reason).
REV_D_LIKE_SYNTH   := $(REV_D_BUILD)/synth_like
REV_D_LIKE_NETLIST := $(REV_D_LIKE_SYNTH)/rxdll.v

rev-d-synth: $(REV_D_LIKE_NETLIST)

$(REV_D_LIKE_SYNTH)/inputs.sha256: $(REV_D_SRC)/patched $(TOP_BANK_LEF) $(REV_C_SYNTH_LIKE) FORCE
	@$(call stamp,$@,$(REV_D_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_COMMON) $(TOP_BANK_LIB) $(REV_C_SYNTH_LIKE))

$(REV_D_LIKE_NETLIST): $(REV_D_LIKE_SYNTH)/inputs.sha256
	$(call synthesize,rxdll,$(REV_D_LIKE_SYNTH),$(TOP_SDC),$(REV_D_TOP_RTL),rxdll_bank $(TOP_BANK_LIB),$(REV_C_SYNTH_LIKE))
