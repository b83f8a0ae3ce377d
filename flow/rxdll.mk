# ============================================================================
# rxdll.mk : top level stages, synthesis to placement
# ============================================================================

.PHONY: synth-top floorplan-top pdn-top scan-top place-top

TOP_RTL      ?= rtl/rxdll_pkg.sv $(filter-out rtl/rxdll_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC      ?= constraints/rxdll_func.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_SYNTH    := $(BUILD)/top/synth
TOP_DIR      := $(BUILD)/top
TOP_NETLIST  := $(TOP_SYNTH)/rxdll.v
TOP_LAYOUT   := $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_SDC)

# The top reads the bank as its abstract and slow timing view.
TOP_BANK_LEF ?= $(BANK_DIR)/rxdll_bank.lef
TOP_BANK_LIB ?= $(BANK_DIR)/rxdll_bank_slow.lib
TOP_BANK     := BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB)

synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top:       $(TOP_DIR)/2_pdn.odb
scan-top:      $(TOP_DIR)/3_scan.odb
place-top:     $(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place_func.rpt $(TOP_DIR)/4_place_shift.rpt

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
	@$(call stamp,$@,$(TOP_DIR)/3_scan.odb flow/top/place.tcl $(TOP_LAYOUT) $(TOP_BANK_LIB))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.sha256
	$(call layout,flow/top/place.tcl,$(TOP_DIR)/4_place,IN=$(TOP_DIR)/3_scan SDC=$(TOP_SDC) $(TOP_BANK))

# Placed timing by mode
$(TOP_DIR)/4_place_%.rpt: $(TOP_DIR)/4_place.odb constraints/rxdll_%.sdc flow/top/timing.tcl
	$(call layout,flow/top/timing.tcl,$(TOP_DIR)/4_place_$*,IN=$(TOP_DIR)/4_place SDC=constraints/rxdll_$*.sdc $(TOP_BANK))
