# ============================================================================
# top_spares.mk : spare cells on revision C's routed top
# ============================================================================

.PHONY: rev-c-spares-layout rev-c-spares-gds rev-c-spares-picture rev-c-spares-scan-shift \
        rev-c-spares-flat-timing rev-c-spares-equiv rev-c-spares-signoff rev-c-spares-check-targets

REV_C_SPARES_BUILD   := $(BUILD)/rev_c_spares
REV_C_SPARES_DIR     := $(REV_C_SPARES_BUILD)/top
REV_C_SPARES_FINAL   := $(REV_C_SPARES_BUILD)/final/rxdll
REV_C_SPARES_SIGNOFF := $(BUILD)/signoff/rxdll_rev_c_spares
SPARE_SETTINGS       := flow/top/spare_settings.tcl

# The stage starts from revision C's routed top, which it reads by content
# and does not build: make rev-c-layout first, or point this at a copy.
REV_C_SPARES_START ?= $(REV_C_TOP_FINAL)

# Twice revision D's change by type, counted against revision C's layout
# netlist, which the credit cluster must hold
SPARE_NEED := $(REV_D_BUILD)/top/spare_need.tsv

rev-c-spares-layout:  $(REV_C_SPARES_FINAL).def $(REV_C_SPARES_DIR)/frozen.toml
rev-c-spares-gds:     $(REV_C_SPARES_FINAL).gds
rev-c-spares-picture: $(REV_C_SPARES_DIR)/spares_picture.png
rev-c-spares-equiv:   $(REV_C_SPARES_DIR)/equiv.pass

# ----------------------------------------------------------------------------
# Layout, inventory and frozen exceptions
# ----------------------------------------------------------------------------

REV_C_SPARES_LAYOUT := flow/top/spares.tcl $(SPARE_SETTINGS) $(TOP_TIMING) $(SPARE_NEED)

$(REV_C_SPARES_DIR)/layout.sha256: $(SPARE_NEED) FORCE
	@$(call stamp,$@,$(REV_C_SPARES_START).odb $(REV_C_SPARES_LAYOUT))

$(REV_C_SPARES_FINAL).def: $(REV_C_SPARES_DIR)/layout.sha256
	$(call layout,flow/top/spares.tcl,$(REV_C_SPARES_DIR)/spares,IN=$(REV_C_SPARES_START) $(TOP_SCENES) \
	  FINAL=$(REV_C_SPARES_FINAL) INVENTORY=$(REV_C_SPARES_DIR)/spares.tsv \
	  REPORT=$(REV_C_SPARES_DIR)/spares.rpt SPARE_NEED=$(SPARE_NEED))
	@cat $(REV_C_SPARES_DIR)/spares.rpt

# The exceptions of the sign-off's frozen start, revision B's routed top:
# revision C's and the spare flops
$(REV_C_SPARES_DIR)/frozen.sha256: $(REV_C_SPARES_FINAL).def FORCE
	@$(call stamp,$@,$(REV_C_SPARES_FINAL).def $(ECO_TOP_FINAL).def flow/top/spare_frozen.py flow/top/eco_frozen.py)

$(REV_C_SPARES_DIR)/frozen.toml: $(REV_C_SPARES_DIR)/frozen.sha256
	python3 flow/top/spare_frozen.py --start $(ECO_TOP_FINAL).def --final $(REV_C_SPARES_FINAL).def --out $@

$(REV_C_SPARES_FINAL).odb $(REV_C_SPARES_FINAL).v $(REV_C_SPARES_DIR)/spares.tsv: $(REV_C_SPARES_FINAL).def ;

$(REV_C_SPARES_DIR)/gds.sha256: $(REV_C_SPARES_FINAL).def FORCE
	@$(call stamp,$@,$(REV_C_SPARES_FINAL).def $(TOP_BANK_GDS) $(TOP_BANK_LEF) flow/top/stream.py)

$(REV_C_SPARES_FINAL).gds: $(REV_C_SPARES_DIR)/gds.sha256
	python3 flow/top/stream.py --def $(REV_C_SPARES_FINAL).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_LEF) $(TOP_BANK_LEF) --cells $(TOP_KIT_GDS) --block rxdll_bank $(TOP_BANK_GDS) --allow-empty "^fakeram_256x64$$" \
	  --out $@ > $(REV_C_SPARES_FINAL).stream.log 2>&1 || { cat $(REV_C_SPARES_FINAL).stream.log; exit 1; }
	@cat $(REV_C_SPARES_FINAL).stream.log

# Picture of the spine with the spares marked, for the run records
$(REV_C_SPARES_DIR)/spares_picture.png: $(REV_C_SPARES_FINAL).def flow/top/spares_picture.tcl
	DEF=$(REV_C_SPARES_FINAL).def BANK_LEF=$(TOP_BANK_LEF) INVENTORY=$(REV_C_SPARES_DIR)/spares.tsv RESOLUTION=0.12 \
	  PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash flow/top/spares_picture.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	convert $@ -colors 16 PNG8:$@

# ----------------------------------------------------------------------------
# Checks of the layout with spares
# ----------------------------------------------------------------------------

# The layout netlist against revision C's RTL, as revision C's own
$(REV_C_SPARES_DIR)/equiv.sha256: $(REV_C_SPARES_FINAL).def FORCE
	@$(call stamp,$@,$(REV_C_SPARES_FINAL).v $(REV_C_TOP_RTL) $(PROVE_FILES) $(REV_C_LIKE_NETLIST))

$(REV_C_SPARES_DIR)/equiv.pass: $(REV_C_SPARES_DIR)/equiv.sha256
	@rm -f $@
	$(call prove,rxdll,$(REV_C_SPARES_FINAL).v,$(REV_C_SPARES_DIR)/equiv,$(REV_C_TOP_RTL),core_clk ring_clk,$(REV_C_LIKE_SYNTH)/stages,rxdll_bank)
	@cp $(REV_C_SPARES_DIR)/equiv.sha256 $@

# Shift through every chain, the spare flops included
rev-c-spares-scan-shift: $(REV_C_SPARES_FINAL).def
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_STAGE=$(REV_C_SPARES_FINAL).def \
	  SCAN_TOP_NETLIST=$(REV_C_SPARES_FINAL).v SCAN_BANK_STAGE=$(BANK_FINAL).odb SCAN_BANK_NETLIST=$(BANK_FINAL).v \
	  SCAN_DIR=$(REV_C_SPARES_BUILD)/scan

rev-c-spares-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=signoff SIGNOFF_TOP=$(REV_C_SPARES_SIGNOFF) \
	  FLAT_DIR=$(REV_C_SPARES_BUILD)/flat

rev-c-spares-signoff: $(REV_C_SPARES_FINAL).gds $(REV_C_SPARES_DIR)/frozen.toml
	signoff run signoff/rxdll_rev_c_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REV_C_SPARES_SIGNOFF)

rev-c-spares-check-targets:
	@$(MAKE) --no-print-directory check-targets SIGNOFF_TOP=$(REV_C_SPARES_SIGNOFF) CHECKS=$(REV_C_SPARES_BUILD)/checks
