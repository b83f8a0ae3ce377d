# ============================================================================
# top_eco.mk : credit return ECO on the routed top
# ============================================================================

.PHONY: eco-synth eco-plan eco-layout eco-gds eco-picture eco-equiv eco-scan-shift eco-flat-timing eco-signoff \
        eco-check-targets

ECO_TOP_RTL     = $(ECO_SRC)/rtl/rxdll_pkg.sv $(filter-out $(ECO_SRC)/rtl/rxdll_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_TOP_SYNTH   := $(ECO_BUILD)/synth
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/rxdll.v
ECO_TOP_DIR     := $(ECO_BUILD)/top
ECO_TOP_PLAN    := $(ECO_TOP_DIR)/plan.tcl
ECO_TOP_FINAL   := $(ECO_BUILD)/final/rxdll
ECO_TOP_PREFIX  := credit_eco_

eco-synth:   $(ECO_TOP_NETLIST)
eco-plan:    $(ECO_TOP_PLAN)
eco-layout:  $(ECO_TOP_FINAL).def $(ECO_TOP_DIR)/frozen.toml
eco-gds:     $(ECO_TOP_FINAL).gds
eco-picture: $(ECO_TOP_DIR)/eco_picture.png
eco-equiv:   $(ECO_TOP_DIR)/equiv.pass

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, as the base top's
# ----------------------------------------------------------------------------

$(ECO_TOP_SYNTH)/inputs.sha256: $(ECO_SRC)/patched $(TOP_BANK_LEF) FORCE
	@$(call stamp,$@,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_COMMON) $(TOP_BANK_LIB))

$(ECO_TOP_NETLIST): $(ECO_TOP_SYNTH)/inputs.sha256
	$(call synthesize,rxdll,$(ECO_TOP_SYNTH),$(TOP_SDC),$(ECO_TOP_RTL),rxdll_bank $(TOP_BANK_LIB))

# ----------------------------------------------------------------------------
# Changed cones against the base's synthesized netlist
# ----------------------------------------------------------------------------

# Pin directions come from the cell models of the shift simulation and the
# bank's netlist, pin functions from the kit's slow Liberty.
ECO_CONE_MODELS  := $(filter-out %/empty.v,$(SCAN_MODELS)) $(BANK_FINAL).v
ECO_CONE_LIBERTY := $(filter-out %_250407.lib.gz,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz))

$(ECO_TOP_DIR)/plan.sha256: $(ECO_TOP_NETLIST) $(TOP_FINAL).def FORCE
	@$(call stamp,$@,$(ECO_TOP_NETLIST) $(TOP_NETLIST) $(TOP_FINAL).v flow/top/eco_cones.py scripts/scan_shift.py)

$(ECO_TOP_PLAN): $(ECO_TOP_DIR)/plan.sha256
	python3 flow/top/eco_cones.py --base $(TOP_NETLIST) --patched $(ECO_TOP_NETLIST) --layout $(TOP_FINAL).v \
	  --models $(ECO_CONE_MODELS) --liberty $(ECO_CONE_LIBERTY) --inverter INVx1_ASAP7_75t_R --top rxdll \
	  --group '$(shell sed -n 's/^set eco_credit_cells *//p' $(TOP_SETTINGS))' --prefix $(ECO_TOP_PREFIX) --out $@ \
	  > $(ECO_TOP_DIR)/plan.log 2>&1 || { cat $(ECO_TOP_DIR)/plan.log; exit 1; }
	@cat $(ECO_TOP_DIR)/plan.log

# ----------------------------------------------------------------------------
# Layout on the routed base, and its GDS
# ----------------------------------------------------------------------------

$(ECO_TOP_DIR)/layout.sha256: $(ECO_TOP_PLAN) FORCE
	@$(call stamp,$@,$(ECO_TOP_PLAN) $(TOP_FINAL).odb flow/top/eco_function.tcl $(TOP_TIMING))

$(ECO_TOP_FINAL).def: $(ECO_TOP_DIR)/layout.sha256
	$(call layout,flow/top/eco_function.tcl,$(ECO_TOP_DIR)/eco_function,IN=$(TOP_FINAL) PLAN=$(ECO_TOP_PLAN) \
	  FINAL=$(ECO_TOP_FINAL) REPORT=$(ECO_TOP_DIR)/eco_function.rpt PREFIX=$(ECO_TOP_PREFIX) $(TOP_SCENES))
	@grep '^eco_function: ' $(ECO_TOP_DIR)/eco_function.rpt

# The exceptions of the sign-off's frozen start, the routed base, from both
# DEF files
$(ECO_TOP_DIR)/frozen.sha256: $(ECO_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(ECO_TOP_FINAL).def $(TOP_FINAL).def flow/top/eco_frozen.py)

$(ECO_TOP_DIR)/frozen.toml: $(ECO_TOP_DIR)/frozen.sha256
	python3 flow/top/eco_frozen.py --start $(TOP_FINAL).def --final $(ECO_TOP_FINAL).def --out $@

$(ECO_TOP_DIR)/gds.sha256: $(ECO_TOP_FINAL).def $(TOP_BANK_GDS) FORCE
	@$(call stamp,$@,$(ECO_TOP_FINAL).def $(TOP_BANK_GDS) $(TOP_BANK_LEF) flow/top/stream.py)

$(ECO_TOP_FINAL).gds: $(ECO_TOP_DIR)/gds.sha256
	python3 flow/top/stream.py --def $(ECO_TOP_FINAL).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_LEF) $(TOP_BANK_LEF) --cells $(TOP_KIT_GDS) --block rxdll_bank $(TOP_BANK_GDS) --allow-empty "^fakeram_256x64$$" \
	  --out $@ > $(ECO_TOP_FINAL).stream.log 2>&1 || { cat $(ECO_TOP_FINAL).stream.log; exit 1; }
	@cat $(ECO_TOP_FINAL).stream.log

# Picture of the fence with the ECO's cells
$(ECO_TOP_DIR)/eco_picture.png: $(ECO_TOP_FINAL).def flow/top/eco_function_picture.tcl
	DEF=$(ECO_TOP_FINAL).def BANK_LEF=$(TOP_BANK_LEF) REPORT=$(ECO_TOP_DIR)/eco_function.rpt RESOLUTION=0.03 PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash flow/top/eco_function_picture.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	convert $@ -colors 16 PNG8:$@

# ----------------------------------------------------------------------------
# Checks of the ECO revision
# ----------------------------------------------------------------------------

# The layout netlist against the patched RTL. The banks are compared at
# their pins, and both clocks are listed.
$(ECO_TOP_DIR)/equiv.sha256: $(ECO_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(ECO_TOP_FINAL).v $(ECO_TOP_RTL) $(PROVE_FILES))

$(ECO_TOP_DIR)/equiv.pass: $(ECO_TOP_DIR)/equiv.sha256
	@rm -f $@
	$(call prove,rxdll,$(ECO_TOP_FINAL).v,$(ECO_TOP_DIR)/equiv,$(ECO_TOP_RTL),core_clk ring_clk,$(ECO_TOP_SYNTH)/stages,rxdll_bank)
	@cp $(ECO_TOP_DIR)/equiv.sha256 $@

# Shift through every chain of the ECO layout, with the bank's final netlist
eco-scan-shift: $(ECO_TOP_FINAL).def
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_STAGE=$(ECO_TOP_FINAL).def SCAN_TOP_NETLIST=$(ECO_TOP_FINAL).v \
	  SCAN_BANK_STAGE=$(BANK_FINAL).odb SCAN_BANK_NETLIST=$(BANK_FINAL).v SCAN_DIR=$(ECO_BUILD)/scan

# Flat timing on the ECO revision's sign-off run and the bank's
eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=signoff SIGNOFF_TOP=$(BUILD)/signoff/rxdll_eco \
	  FLAT_DIR=$(ECO_BUILD)/flat

eco-signoff: $(ECO_TOP_FINAL).gds $(ECO_TOP_DIR)/frozen.toml
	signoff run signoff/rxdll_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxdll_eco

# The targets that the sign-off does not judge, on the ECO revision's run
eco-check-targets:
	@$(MAKE) --no-print-directory check-targets SIGNOFF_TOP=$(BUILD)/signoff/rxdll_eco CHECKS=$(ECO_BUILD)/checks
