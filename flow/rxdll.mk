# ============================================================================
# rxdll.mk : top level stages, synthesis to GDS
# ============================================================================

.PHONY: synth-top floorplan-top pdn-top scan-top place-top stitch-top cts-top route-top eco-top gds-top \
        final-top eco-ready-top signoff-top power-sources check-power-sources

TOP_RTL      ?= rtl/rxdll_pkg.sv $(filter-out rtl/rxdll_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC      ?= constraints/rxdll_func.sdc
TOP_SHIFT_SDC ?= constraints/rxdll_shift.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_SYNTH    := $(BUILD)/top/synth
TOP_DIR      := $(BUILD)/top
TOP_NETLIST  := $(TOP_SYNTH)/rxdll.v
TOP_LAYOUT   := $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_SDC)
TOP_FINAL    := $(TOP_DIR)/final/rxdll

# The top reads the bank as its abstract and slow timing view.
TOP_BANK_LEF ?= $(BANK_DIR)/rxdll_bank.lef
TOP_BANK_LIB ?= $(BANK_DIR)/rxdll_bank_slow.lib
TOP_BANK_FAST_LIB ?= $(BANK_DIR)/rxdll_bank_fast.lib
TOP_BANK     := BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB)
TOP_SCENES   := $(TOP_BANK) BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
                LAYOUT_HOOK=$(TOP_HOOK)

synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top:       $(TOP_DIR)/2_pdn.odb
scan-top:      $(TOP_DIR)/3_scan.odb
place-top:     $(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place_func.rpt $(TOP_DIR)/4_place_shift.rpt
stitch-top:    $(TOP_DIR)/5_stitch.odb
cts-top:       $(TOP_DIR)/6_cts.odb
route-top:     $(TOP_DIR)/7_route.odb
eco-top:       $(TOP_FINAL).def
gds-top:       $(TOP_FINAL).gds
final-top:     $(TOP_FINAL).gds $(TOP_DIR)/top_routed.png eco-ready-top
eco-ready-top: $(TOP_DIR)/eco_ready.log $(TOP_DIR)/eco_room.png

# Synthesis
$(TOP_SYNTH)/inputs.sha256: $(TOP_BANK_LEF) FORCE
	@$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_COMMON) $(TOP_BANK_LIB))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,rxdll,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RTL),rxdll_bank $(TOP_BANK_LIB))

# Floorplan
$(TOP_DIR)/1_floorplan.sha256: $(TOP_NETLIST) FORCE
	@$(call stamp,$@,$(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_LAYOUT) $(TOP_BANK_LEF) $(TOP_BANK_LIB))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sha256
	$(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/1_floorplan,NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) $(TOP_BANK))

# Power grid
$(TOP_DIR)/2_pdn.sha256: $(TOP_DIR)/1_floorplan.odb FORCE
	@$(call stamp,$@,$(TOP_DIR)/1_floorplan.odb flow/top/pdn.tcl $(TOP_LAYOUT))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.sha256
	$(call layout,flow/top/pdn.tcl,$(TOP_DIR)/2_pdn,IN=$(TOP_DIR)/1_floorplan)

# Scan flops
$(TOP_DIR)/3_scan.sha256: $(TOP_DIR)/2_pdn.odb FORCE
	@$(call stamp,$@,$(TOP_DIR)/2_pdn.odb flow/top/scan.tcl $(TOP_LAYOUT))

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_scan.sha256
	$(call layout,flow/top/scan.tcl,$(TOP_DIR)/3_scan,IN=$(TOP_DIR)/2_pdn)

# Placement
$(TOP_DIR)/4_place.sha256: $(TOP_DIR)/3_scan.odb FORCE
	@$(call stamp,$@,$(TOP_DIR)/3_scan.odb flow/top/place.tcl $(TOP_LAYOUT) $(TOP_BANK_LIB) $(TOP_HOOK))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.sha256
	$(call layout,flow/top/place.tcl,$(TOP_DIR)/4_place,IN=$(TOP_DIR)/3_scan SDC=$(TOP_SDC) LAYOUT_HOOK=$(TOP_HOOK) $(TOP_BANK))

# Placed timing by mode
$(TOP_DIR)/4_place_%.rpt: $(TOP_DIR)/4_place.odb constraints/rxdll_%.sdc flow/top/timing.tcl
	$(call layout,flow/top/timing.tcl,$(TOP_DIR)/4_place_$*,IN=$(TOP_DIR)/4_place SDC=constraints/rxdll_$*.sdc $(TOP_BANK))

# Scan chains of the top's own flops, and their list for the shift simulation
$(TOP_DIR)/5_stitch.sha256: $(TOP_DIR)/4_place.odb FORCE
	@$(call stamp,$@,$(TOP_DIR)/4_place.odb flow/top/stitch.tcl $(TOP_LAYOUT) $(TOP_BANK_LIB) $(TOP_HOOK))

$(TOP_DIR)/5_stitch.odb: $(TOP_DIR)/5_stitch.sha256
	$(call layout,flow/top/stitch.tcl,$(TOP_DIR)/5_stitch,IN=$(TOP_DIR)/4_place SDC=$(TOP_SDC) CHAINS=$(TOP_DIR)/chains.txt LAYOUT_HOOK=$(TOP_HOOK) $(TOP_BANK))

# Clock trunk and trees, then repair in both modes at both corners
TOP_TIMING := $(TOP_LAYOUT) $(TOP_SHIFT_SDC) flow/top/scenes.tcl $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) $(TOP_HOOK)

$(TOP_DIR)/6_cts.sha256: $(TOP_DIR)/5_stitch.odb FORCE
	@$(call stamp,$@,$(TOP_DIR)/5_stitch.odb flow/top/cts.tcl $(TOP_TIMING))

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.sha256
	$(call layout,flow/top/cts.tcl,$(TOP_DIR)/6_cts,IN=$(TOP_DIR)/5_stitch $(TOP_SCENES))

# Global and detailed routing, antennas and fill
$(TOP_DIR)/7_route.sha256: $(TOP_DIR)/6_cts.odb FORCE
	@$(call stamp,$@,$(TOP_DIR)/6_cts.odb flow/top/route.tcl $(TOP_TIMING))

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/7_route.sha256
	$(call layout,flow/top/route.tcl,$(TOP_DIR)/7_route,IN=$(TOP_DIR)/6_cts GROUTE=$(TOP_DIR)/7_groute $(TOP_SCENES))

# Repair of the last timing misses on extracted wires, then the final
# database, DEF and netlist
$(TOP_DIR)/8_eco.sha256: $(TOP_DIR)/7_route.odb FORCE
	@$(call stamp,$@,$(TOP_DIR)/7_route.odb flow/top/eco.tcl $(TOP_TIMING))

$(TOP_FINAL).def: $(TOP_DIR)/8_eco.sha256
	$(call layout,flow/top/eco.tcl,$(TOP_DIR)/8_eco,IN=$(TOP_DIR)/7_route FINAL=$(TOP_FINAL) $(TOP_SCENES))

# GDS of the final DEF, with the bank's GDS in all eight places
TOP_BANK_GDS ?= $(BANK_DIR)/final/rxdll_bank.gds
TOP_KIT_GDS  := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TOP_DIR)/gds.sha256: $(TOP_FINAL).def $(TOP_BANK_GDS) FORCE
	@$(call stamp,$@,$(TOP_FINAL).def $(TOP_BANK_GDS) $(TOP_BANK_LEF) flow/top/stream.py)

$(TOP_FINAL).gds: $(TOP_DIR)/gds.sha256
	python3 flow/top/stream.py --def $(TOP_FINAL).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_LEF) $(TOP_BANK_LEF) --cells $(TOP_KIT_GDS) --block rxdll_bank $(TOP_BANK_GDS) --allow-empty "^fakeram_256x64$$" \
	  --out $@ > $(TOP_FINAL).stream.log 2>&1 || { cat $(TOP_FINAL).stream.log; exit 1; }
	@cat $(TOP_FINAL).stream.log

# Picture of the routed top for the run records
$(TOP_DIR)/top_routed.png: $(TOP_FINAL).def
	$(call picture,$(TOP_FINAL).def,$@,$(TOP_BANK_LEF),0.25)

# Room for the credit return ECO on the final database, and a picture of it
$(TOP_DIR)/eco_ready.log: $(TOP_FINAL).def flow/top/eco_ready.tcl $(TOP_TIMING)
	$(call layout,flow/top/eco_ready.tcl,$(TOP_DIR)/eco_ready,IN=$(TOP_FINAL) $(TOP_SCENES))
	@grep "^eco \|^eco_ready" $@

$(TOP_DIR)/eco_room.png: $(TOP_FINAL).def flow/top/eco_picture.tcl
	DEF=$(TOP_FINAL).def BANK_LEF=$(TOP_BANK_LEF) RESOLUTION=0.02 PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash flow/top/eco_picture.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	convert $@ -colors 16 PNG8:$@

# Feed points of the drop analysis: the bump sites that the power grid stage
# lists, kept in the sign-off configuration and compared with every layout
TOP_SOURCES := signoff/rxdll.sources.toml

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP_DIR)/2_pdn.bumps --out $@

power-sources: $(TOP_DIR)/power_sources.toml
	cp $< $(TOP_SOURCES)

check-power-sources: $(TOP_DIR)/power_sources.toml
	@cmp -s $< $(TOP_SOURCES) || { echo "$(TOP_SOURCES) does not hold this layout's bump sites: make power-sources"; exit 1; }
	@echo "power sources: $(TOP_SOURCES) holds this layout's bump sites"

# Sign-off of the top, after the bank's own run
signoff-top: check-power-sources
	signoff run signoff/rxdll.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxdll
