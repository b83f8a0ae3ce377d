# ============================================================================
# top_rev_e.mk : revision E's top, synthesis to sign-off on bank E
# ============================================================================

.PHONY: rev-e-top-synth rev-e-top-floorplan rev-e-top-place rev-e-top-cts rev-e-top-route rev-e-top-eco \
        rev-e-top-layout rev-e-top-gds rev-e-top-picture rev-e-power-sources rev-e-check-power-sources \
        rev-e-top-signoff rev-e-top-equiv rev-e-bank-equiv rev-e-scan-shift rev-e-flat-timing \
        rev-e-check-targets rev-e-four-state

REV_E_TOP_RTL      = $(REV_E_SRC)/rtl/rxdll_pkg.sv $(filter-out $(REV_E_SRC)/rtl/rxdll_pkg.sv,$(sort $(wildcard $(REV_E_SRC)/rtl/*.sv)))
REV_E_TOP_DIR     := $(BUILD)/rev_e_top
REV_E_TOP_SYNTH   := $(REV_E_TOP_DIR)/synth
REV_E_TOP_NETLIST := $(REV_E_TOP_SYNTH)/rxdll.v
REV_E_TOP_ROUTED  := $(REV_E_TOP_DIR)/routed/rxdll
REV_E_TOP_FINAL   := $(REV_E_TOP_DIR)/final/rxdll
REV_E_TOP_SIGNOFF := $(BUILD)/signoff/rxdll_rev_e
REV_E_SETTINGS    := flow/top/settings_e.tcl
REV_E_TOP_LAYOUT  := $(REV_E_SETTINGS) $(TOP_LAYOUT)

# Bank E's views and final layout are read by content and not built here:
# they come from bank E's own flow.
REV_E_BANK_DIR      ?= $(BUILD)/bank_e
REV_E_BANK_LEF      ?= $(REV_E_BANK_DIR)/rxdll_bank_e.lef
REV_E_BANK_LIB      ?= $(REV_E_BANK_DIR)/rxdll_bank_e_slow.lib
REV_E_BANK_FAST_LIB ?= $(REV_E_BANK_DIR)/rxdll_bank_e_fast.lib
REV_E_BANK_GDS      ?= $(REV_E_BANK_DIR)/final/rxdll_bank_e.gds
REV_E_BANK_FINAL    ?= $(REV_E_BANK_DIR)/final/rxdll_bank_e
REV_E_BANK_SYNTH    ?= $(REV_E_BANK_DIR)/synth
REV_E_BANK_SIGNOFF  ?= $(BUILD)/signoff/rxdll_bank_e
REV_E_BANK_RTL       = $(addprefix $(REV_E_SRC)/rtl/,rxdll_pkg.sv rxdll_segment_decode.sv rxdll_sram.sv rxdll_clock_gate.sv \
                       rxdll_bank_lcrc.sv rxdll_bank_store.sv rxdll_bank_e.sv)

REV_E_FLOW   := $(REV_E_TOP_DIR)/flow
REV_E_BANK   := BANK_LEF=$(REV_E_BANK_LEF) BANK_LIB=$(REV_E_BANK_LIB)
REV_E_SCENES := $(REV_E_BANK) BANK_FAST_LIB=$(REV_E_BANK_FAST_LIB) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
                LAYOUT_HOOK=$(TOP_HOOK)

rev-e-top-synth:     $(REV_E_TOP_NETLIST)
rev-e-top-floorplan: $(REV_E_TOP_DIR)/2_pdn.odb
rev-e-top-place:     $(REV_E_TOP_DIR)/4_place_func.rpt $(REV_E_TOP_DIR)/4_place_shift.rpt
rev-e-top-cts:       $(REV_E_TOP_DIR)/6_cts.odb
rev-e-top-route:     $(REV_E_TOP_DIR)/7_route.odb
rev-e-top-eco:       $(REV_E_TOP_ROUTED).def
rev-e-top-layout:    $(REV_E_TOP_FINAL).def
rev-e-top-gds:       $(REV_E_TOP_FINAL).gds
rev-e-top-picture:   runs/rev_e_top_routed.png
rev-e-top-equiv:     $(REV_E_TOP_DIR)/equiv.pass
rev-e-bank-equiv:    $(REV_E_TOP_DIR)/bank_equiv.pass

# ----------------------------------------------------------------------------
# Stage scripts
# ----------------------------------------------------------------------------

# The top's stage scripts run as they stand, with revision E's settings in
# place of the top's, so both revisions keep one flow and the base top's
# build is untouched.
$(REV_E_FLOW)/%.tcl: flow/top/%.tcl
	@mkdir -p $(dir $@)
	sed 's|^source flow/top/settings\.tcl$$|source $(REV_E_SETTINGS)|' $< > $@
	@grep -qx 'source $(REV_E_SETTINGS)' $@ || { echo "$<: no settings line to replace"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis of revision E's RTL, with bank E's slow view
# ----------------------------------------------------------------------------

$(REV_E_TOP_SYNTH)/inputs.sha256: $(REV_E_SRC)/patched FORCE
	@$(call stamp,$@,$(REV_E_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_COMMON) $(REV_E_BANK_LIB))

$(REV_E_TOP_NETLIST): $(REV_E_TOP_SYNTH)/inputs.sha256
	$(call synthesize,rxdll,$(REV_E_TOP_SYNTH),$(TOP_SDC),$(REV_E_TOP_RTL),rxdll_bank_e $(REV_E_BANK_LIB))

# ----------------------------------------------------------------------------
# Floorplan and power grid from bank E's outline
# ----------------------------------------------------------------------------

$(REV_E_TOP_DIR)/1_floorplan.sha256: $(REV_E_TOP_NETLIST) $(REV_E_FLOW)/floorplan.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_NETLIST) $(REV_E_FLOW)/floorplan.tcl $(REV_E_TOP_LAYOUT) $(REV_E_BANK_LEF) $(REV_E_BANK_LIB))

$(REV_E_TOP_DIR)/1_floorplan.odb: $(REV_E_TOP_DIR)/1_floorplan.sha256
	$(call layout,$(REV_E_FLOW)/floorplan.tcl,$(REV_E_TOP_DIR)/1_floorplan,NETLIST=$(REV_E_TOP_NETLIST) SDC=$(TOP_SDC) $(REV_E_BANK))

$(REV_E_TOP_DIR)/2_pdn.sha256: $(REV_E_TOP_DIR)/1_floorplan.odb $(REV_E_FLOW)/pdn.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/1_floorplan.odb $(REV_E_FLOW)/pdn.tcl $(REV_E_TOP_LAYOUT))

$(REV_E_TOP_DIR)/2_pdn.odb: $(REV_E_TOP_DIR)/2_pdn.sha256
	$(call layout,$(REV_E_FLOW)/pdn.tcl,$(REV_E_TOP_DIR)/2_pdn,IN=$(REV_E_TOP_DIR)/1_floorplan)

# ----------------------------------------------------------------------------
# Scan flops, placement and stitching, as the base top's
# ----------------------------------------------------------------------------

$(REV_E_TOP_DIR)/3_scan.sha256: $(REV_E_TOP_DIR)/2_pdn.odb $(REV_E_FLOW)/scan.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/2_pdn.odb $(REV_E_FLOW)/scan.tcl $(REV_E_TOP_LAYOUT))

$(REV_E_TOP_DIR)/3_scan.odb: $(REV_E_TOP_DIR)/3_scan.sha256
	$(call layout,$(REV_E_FLOW)/scan.tcl,$(REV_E_TOP_DIR)/3_scan,IN=$(REV_E_TOP_DIR)/2_pdn)

$(REV_E_TOP_DIR)/4_place.sha256: $(REV_E_TOP_DIR)/3_scan.odb $(REV_E_FLOW)/place.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/3_scan.odb $(REV_E_FLOW)/place.tcl $(REV_E_TOP_LAYOUT) $(REV_E_BANK_LIB) $(TOP_HOOK))

$(REV_E_TOP_DIR)/4_place.odb: $(REV_E_TOP_DIR)/4_place.sha256
	$(call layout,$(REV_E_FLOW)/place.tcl,$(REV_E_TOP_DIR)/4_place,IN=$(REV_E_TOP_DIR)/3_scan SDC=$(TOP_SDC) \
	  LAYOUT_HOOK=$(TOP_HOOK) $(REV_E_BANK))

$(REV_E_TOP_DIR)/4_place_%.rpt: $(REV_E_TOP_DIR)/4_place.odb constraints/rxdll_%.sdc $(REV_E_FLOW)/timing.tcl
	$(call layout,$(REV_E_FLOW)/timing.tcl,$(REV_E_TOP_DIR)/4_place_$*,IN=$(REV_E_TOP_DIR)/4_place \
	  SDC=constraints/rxdll_$*.sdc $(REV_E_BANK))

$(REV_E_TOP_DIR)/5_stitch.sha256: $(REV_E_TOP_DIR)/4_place.odb $(REV_E_FLOW)/stitch.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/4_place.odb $(REV_E_FLOW)/stitch.tcl $(REV_E_TOP_LAYOUT) $(REV_E_BANK_LIB) $(TOP_HOOK))

$(REV_E_TOP_DIR)/5_stitch.odb: $(REV_E_TOP_DIR)/5_stitch.sha256
	$(call layout,$(REV_E_FLOW)/stitch.tcl,$(REV_E_TOP_DIR)/5_stitch,IN=$(REV_E_TOP_DIR)/4_place SDC=$(TOP_SDC) \
	  CHAINS=$(REV_E_TOP_DIR)/chains.txt LAYOUT_HOOK=$(TOP_HOOK) $(REV_E_BANK))

# ----------------------------------------------------------------------------
# Clock tree, routing and the ECO on extracted wires, as the base top's
# ----------------------------------------------------------------------------

REV_E_TIMING := $(REV_E_TOP_LAYOUT) $(TOP_SHIFT_SDC) flow/top/scenes.tcl $(REV_E_BANK_LIB) $(REV_E_BANK_FAST_LIB) $(TOP_HOOK)

$(REV_E_TOP_DIR)/6_cts.sha256: $(REV_E_TOP_DIR)/5_stitch.odb $(REV_E_FLOW)/cts.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/5_stitch.odb $(REV_E_FLOW)/cts.tcl $(REV_E_TIMING))

$(REV_E_TOP_DIR)/6_cts.odb: $(REV_E_TOP_DIR)/6_cts.sha256
	$(call layout,$(REV_E_FLOW)/cts.tcl,$(REV_E_TOP_DIR)/6_cts,IN=$(REV_E_TOP_DIR)/5_stitch $(REV_E_SCENES))

$(REV_E_TOP_DIR)/7_route.sha256: $(REV_E_TOP_DIR)/6_cts.odb $(REV_E_FLOW)/route.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/6_cts.odb $(REV_E_FLOW)/route.tcl $(REV_E_TIMING))

$(REV_E_TOP_DIR)/7_route.odb: $(REV_E_TOP_DIR)/7_route.sha256
	$(call layout,$(REV_E_FLOW)/route.tcl,$(REV_E_TOP_DIR)/7_route,IN=$(REV_E_TOP_DIR)/6_cts GROUTE=$(REV_E_TOP_DIR)/7_groute \
	  $(REV_E_SCENES))

$(REV_E_TOP_DIR)/8_eco.sha256: $(REV_E_TOP_DIR)/7_route.odb $(REV_E_FLOW)/eco.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/7_route.odb $(REV_E_FLOW)/eco.tcl $(REV_E_TIMING))

$(REV_E_TOP_ROUTED).def: $(REV_E_TOP_DIR)/8_eco.sha256
	$(call layout,$(REV_E_FLOW)/eco.tcl,$(REV_E_TOP_DIR)/8_eco,IN=$(REV_E_TOP_DIR)/7_route FINAL=$(REV_E_TOP_ROUTED) \
	  $(REV_E_SCENES))

$(REV_E_TOP_ROUTED).odb $(REV_E_TOP_ROUTED).v: $(REV_E_TOP_ROUTED).def ;

# ----------------------------------------------------------------------------
# Scan and test trees, released from case analysis and repaired
# ----------------------------------------------------------------------------

$(REV_E_TOP_DIR)/9_enable.sha256: $(REV_E_TOP_ROUTED).def FORCE
	@$(call stamp,$@,$(REV_E_TOP_ROUTED).odb flow/top/scan_enable_e.tcl $(REV_E_TOP_LAYOUT) $(REV_E_BANK_LIB) $(TOP_HOOK))

$(REV_E_TOP_DIR)/9_enable.odb: $(REV_E_TOP_DIR)/9_enable.sha256
	$(call layout,flow/top/scan_enable_e.tcl,$(REV_E_TOP_DIR)/9_enable,IN=$(REV_E_TOP_ROUTED) SDC=$(TOP_SDC) \
	  LAYOUT_HOOK=$(TOP_HOOK) $(REV_E_BANK))
	@grep '^scan_enable: ' $(REV_E_TOP_DIR)/9_enable.log

# ----------------------------------------------------------------------------
# Spare cells, by revision C's stage, mix and cluster plan
# ----------------------------------------------------------------------------

# Revision C's mix and clusters, with the credit cluster holding twice
# revision D's change by type (SPARE_NEED, flow/top_spares.mk). The spine
# clusters keep their points in um, which lie in revision E's spine too,
# about 5 um nearer its south edge than in revision C's.
REV_E_SPARES  = $(REV_E_FLOW)/spares.tcl $(SPARE_SETTINGS) $(REV_E_TIMING) $(SPARE_NEED)

$(REV_E_TOP_DIR)/10_spares.sha256: $(REV_E_TOP_DIR)/9_enable.odb $(REV_E_FLOW)/spares.tcl FORCE
	@$(call stamp,$@,$(REV_E_TOP_DIR)/9_enable.odb $(REV_E_SPARES))

$(REV_E_TOP_FINAL).def: $(REV_E_TOP_DIR)/10_spares.sha256
	$(call layout,$(REV_E_FLOW)/spares.tcl,$(REV_E_TOP_DIR)/10_spares,IN=$(REV_E_TOP_DIR)/9_enable $(REV_E_SCENES) \
	  FINAL=$(REV_E_TOP_FINAL) INVENTORY=$(REV_E_TOP_DIR)/spares.tsv REPORT=$(REV_E_TOP_DIR)/spares.rpt \
	  SPARE_NEED=$(SPARE_NEED))
	@cat $(REV_E_TOP_DIR)/spares.rpt

$(REV_E_TOP_FINAL).odb $(REV_E_TOP_FINAL).v $(REV_E_TOP_DIR)/spares.tsv: $(REV_E_TOP_FINAL).def ;

# ----------------------------------------------------------------------------
# GDS with bank E in all eight places, and the picture
# ----------------------------------------------------------------------------

$(REV_E_TOP_DIR)/gds.sha256: $(REV_E_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(REV_E_TOP_FINAL).def $(REV_E_BANK_GDS) $(REV_E_BANK_LEF) flow/top/stream.py)

$(REV_E_TOP_FINAL).gds: $(REV_E_TOP_DIR)/gds.sha256
	python3 flow/top/stream.py --def $(REV_E_TOP_FINAL).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_LEF) $(REV_E_BANK_LEF) --cells $(TOP_KIT_GDS) --block rxdll_bank_e $(REV_E_BANK_GDS) \
	  --allow-empty "^fakeram_256x64$$" --out $@ > $(REV_E_TOP_FINAL).stream.log 2>&1 || \
	  { cat $(REV_E_TOP_FINAL).stream.log; exit 1; }
	@cat $(REV_E_TOP_FINAL).stream.log

runs/rev_e_top_routed.png: $(REV_E_TOP_FINAL).def
	$(call picture,$(REV_E_TOP_FINAL).def,$(REV_E_TOP_DIR)/rev_e_top_routed.png,$(REV_E_BANK_LEF),0.25)
	cp $(REV_E_TOP_DIR)/rev_e_top_routed.png $@

# ----------------------------------------------------------------------------
# Power sources of the grown outline
# ----------------------------------------------------------------------------

# The script's header names the base top's stage and target, so this rule
# puts revision E's into it.
REV_E_SOURCES := signoff/rxdll_rev_e.sources.toml

$(REV_E_TOP_DIR)/power_sources.toml: $(REV_E_TOP_DIR)/2_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(REV_E_TOP_DIR)/2_pdn.bumps --out $@.base
	sed -e "s|the top's bump sites|revision E's bump sites|" -e "s|'make power-sources'|'make rev-e-power-sources'|" \
	  $@.base > $@

rev-e-power-sources: $(REV_E_TOP_DIR)/power_sources.toml
	cp $< $(REV_E_SOURCES)

rev-e-check-power-sources: $(REV_E_TOP_DIR)/power_sources.toml
	@cmp -s $< $(REV_E_SOURCES) || { echo "$(REV_E_SOURCES) does not hold this layout's bump sites: make rev-e-power-sources"; exit 1; }
	@echo "power sources: $(REV_E_SOURCES) holds this layout's bump sites"

# ----------------------------------------------------------------------------
# Sign-off, after bank E's own run
# ----------------------------------------------------------------------------

rev-e-top-signoff: $(REV_E_TOP_FINAL).gds $(REV_E_TOP_NETLIST) rev-e-check-power-sources
	@test -f $(REV_E_BANK_SIGNOFF)/report.json || { echo "no sign-off report of bank E in $(REV_E_BANK_SIGNOFF)"; exit 1; }
	signoff run signoff/rxdll_rev_e.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REV_E_TOP_SIGNOFF)

# ----------------------------------------------------------------------------
# Checks of revision E
# ----------------------------------------------------------------------------

# The top's layout netlist against revision E's RTL, bank E compared at its
# pins
$(REV_E_TOP_DIR)/equiv.sha256: $(REV_E_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(REV_E_TOP_FINAL).v $(REV_E_TOP_RTL) $(PROVE_FILES) $(REV_E_TOP_NETLIST))

$(REV_E_TOP_DIR)/equiv.pass: $(REV_E_TOP_DIR)/equiv.sha256
	@rm -f $@
	$(call prove,rxdll,$(REV_E_TOP_FINAL).v,$(REV_E_TOP_DIR)/equiv,$(REV_E_TOP_RTL),core_clk ring_clk,$(REV_E_TOP_SYNTH)/stages,rxdll_bank_e)
	@cp $(REV_E_TOP_DIR)/equiv.sha256 $@

# Bank E's final layout netlist against rxdll_bank_e's RTL
$(REV_E_TOP_DIR)/bank_equiv.sha256: FORCE
	@$(call stamp,$@,$(REV_E_BANK_FINAL).v $(REV_E_BANK_RTL) $(PROVE_FILES))

$(REV_E_TOP_DIR)/bank_equiv.pass: $(REV_E_TOP_DIR)/bank_equiv.sha256
	@rm -f $@
	$(call prove,rxdll_bank_e,$(REV_E_BANK_FINAL).v,$(REV_E_TOP_DIR)/bank_equiv,$(REV_E_BANK_RTL),core_clk,$(REV_E_BANK_SYNTH)/stages)
	@cp $(REV_E_TOP_DIR)/bank_equiv.sha256 $@

# Shift through every chain of bank E's final layout, then of the top's,
# which links in bank E's netlist
REV_E_SCAN_DIR := $(REV_E_TOP_DIR)/scan

rev-e-scan-shift: $(REV_E_TOP_FINAL).def
	$(SCAN_SHIFT) --top rxdll_bank_e --hold scan_en=1 --netlist $(REV_E_BANK_FINAL).v --work $(REV_E_SCAN_DIR)/bank
	$(SCAN_SHIFT) --top rxdll --block rxdll_bank_e=$(REV_E_BANK_FINAL).v --hold scan_en=1 --hold test_mode=1 \
	  --netlist $(REV_E_TOP_FINAL).v --work $(REV_E_SCAN_DIR)/top

# Flat timing of both sign-off runs in func and shift
REV_E_FLAT_DIR := $(REV_E_TOP_DIR)/flat
REV_E_FLAT     := TOP=rxdll BLOCK=rxdll_bank_e PARASITICS=extracted \
                  NETLISTS="$(REV_E_BANK_SIGNOFF)/layout/final.v $(REV_E_TOP_SIGNOFF)/layout/final.v" \
                  TOP_SPEF_SLOW=$(REV_E_TOP_SIGNOFF)/parasitics/SS.spef TOP_SPEF_FAST=$(REV_E_TOP_SIGNOFF)/parasitics/FF.spef \
                  BLOCK_SPEF_SLOW=$(REV_E_BANK_SIGNOFF)/parasitics/SS.spef BLOCK_SPEF_FAST=$(REV_E_BANK_SIGNOFF)/parasitics/FF.spef

rev-e-flat-timing:
	@mkdir -p $(REV_E_FLAT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  $(REV_E_FLAT) MODE=$$mode SDC=constraints/rxdll_$$mode.sdc REPORT=$(REV_E_FLAT_DIR)/$$mode.rpt \
	    sta -no_splash -exit scripts/check_flat_timing.tcl > $(REV_E_FLAT_DIR)/$$mode.log 2>&1; status=$$?; \
	  grep -v '^Warning 1\(111\|140\|212\):' $(REV_E_FLAT_DIR)/$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check_flat_timing $$mode: PASS" $(REV_E_FLAT_DIR)/$$mode.log; then failed=1; fi; \
	done; \
	exit $$failed

# Utilization, channels, SLVT and the drop of both levels added, on both
# sign-off runs
rev-e-check-targets:
	@mkdir -p $(REV_E_TOP_DIR)/checks
	@$(CHECK_TARGETS) --block-master rxdll_bank_e --lef $(TARGET_LEF) $(REV_E_BANK_LEF) \
	  --bank-def $(REV_E_BANK_SIGNOFF)/layout/final.def --top-def $(REV_E_TOP_SIGNOFF)/layout/final.def \
	  --bank-report $(REV_E_BANK_SIGNOFF)/report.json --top-report $(REV_E_TOP_SIGNOFF)/report.json \
	  --bank-ir $(REV_E_BANK_SIGNOFF)/ir --top-ir $(REV_E_TOP_SIGNOFF)/ir > $(REV_E_TOP_DIR)/checks/targets.log; \
	status=$$?; cat $(REV_E_TOP_DIR)/checks/targets.log; exit $$status

# Four-state simulation after reset, on revision E's RTL
REV_E_FOUR_STATE_DIR := $(CHECKS)/four_state_rev_e

rev-e-four-state: $(REV_E_SRC)/patched
	@mkdir -p $(REV_E_FOUR_STATE_DIR)
	@printf '%s\n' $(REV_E_TOP_RTL) $(FOUR_STATE_MODEL) > $(REV_E_FOUR_STATE_DIR)/files.f
	@$(call simulate,$(FOUR_STATE_TOP),$(REV_E_FOUR_STATE_DIR)/files.f,$(REV_E_FOUR_STATE_DIR)/run.log); \
	status=$$?; grep 'four_state' $(REV_E_FOUR_STATE_DIR)/run.log; \
	if [ $$status -ne 0 ]; then tail -5 $(REV_E_FOUR_STATE_DIR)/run.log; exit 1; fi
	@$(call require_pass,four_state: PASS,$(REV_E_FOUR_STATE_DIR)/run.log)
