# ============================================================================
# bank_e.mk : revision E's bank, synthesis to views
# ============================================================================

.PHONY: synth-bank-e floorplan-bank-e pdn-bank-e scan-bank-e place-bank-e cts-bank-e slot-clocks-bank-e spares-bank-e \
        route-bank-e setup-bank-e eco-bank-e gds-bank-e abstract-bank-e layout-bank-e equiv-bank-e picture-bank-e \
        signoff-bank-e check-floorplan-bank-e scan-shift-bank-e

BANK_E_RTL        = $(addprefix $(REV_E_SRC)/rtl/,rxdll_pkg.sv rxdll_segment_decode.sv rxdll_sram.sv \
                    rxdll_clock_gate.sv rxdll_bank_lcrc.sv rxdll_bank_store.sv rxdll_bank_e.sv)
BANK_E_SDC       := constraints/rxdll_bank_e_func.sdc
BANK_E_SHIFT_SDC := constraints/rxdll_bank_e_shift.sdc
BANK_E_SETTINGS  := flow/bank/settings_e.tcl
BANK_E_DIR       := $(BUILD)/bank_e
BANK_E_SYNTH     := $(BANK_E_DIR)/synth
BANK_E_NETLIST   := $(BANK_E_SYNTH)/rxdll_bank_e.v
BANK_E_FINAL     := $(BANK_E_DIR)/final/rxdll_bank_e
BANK_E_FLOW      := $(BANK_E_DIR)/flow
BANK_E_LAYOUT    := $(BANK_E_SETTINGS) $(FLOW_COMMON) $(BANK_E_SDC)
BANK_E_TIMING    := flow/bank/timing.tcl $(BANK_E_SHIFT_SDC)
BANK_E_MODES     := SDC=$(BANK_E_SDC) SHIFT_SDC=$(BANK_E_SHIFT_SDC)
BANK_E_SIGNOFF   := $(BUILD)/signoff/rxdll_bank_e

synth-bank-e:       $(BANK_E_NETLIST)
floorplan-bank-e:   $(BANK_E_DIR)/1_floorplan.odb
pdn-bank-e:         $(BANK_E_DIR)/2_pdn.odb
scan-bank-e:        $(BANK_E_DIR)/3_scan.odb
place-bank-e:       $(BANK_E_DIR)/4_place.odb
cts-bank-e:         $(BANK_E_DIR)/5_cts.odb
slot-clocks-bank-e: $(BANK_E_DIR)/5_slot_clocks.odb
spares-bank-e:      $(BANK_E_DIR)/5_spares.odb
route-bank-e:       $(BANK_E_DIR)/6_route.odb
setup-bank-e:       $(BANK_E_DIR)/6_setup.odb
eco-bank-e:         $(BANK_E_FINAL).odb
gds-bank-e:         $(BANK_E_FINAL).gds
abstract-bank-e:    $(BANK_E_DIR)/rxdll_bank_e.lef
equiv-bank-e:       $(BANK_E_DIR)/equiv.pass
layout-bank-e:      $(BANK_E_FINAL).gds $(BANK_E_DIR)/rxdll_bank_e.lef

# Bank E was closed and recorded at four threads, and the layout tools place
# and route differently at another count, so every stage of bank E runs at
# four whatever THREADS says, on the command line too.
$(BANK_E_DIR)/%: override THREADS = 4

# ----------------------------------------------------------------------------
# Stage scripts
# ----------------------------------------------------------------------------

# The bank's stage scripts run as they stand, with bank E's settings in place
# of the bank's, so both banks keep one flow and the bank's build is untouched.
$(BANK_E_FLOW)/%.tcl: flow/bank/%.tcl
	@mkdir -p $(dir $@)
	sed 's|^source flow/bank/settings\.tcl$$|source $(BANK_E_SETTINGS)|' $< > $@
	@grep -qx 'source $(BANK_E_SETTINGS)' $@ || { echo "$<: no settings line to replace"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BANK_E_SYNTH)/inputs.sha256: $(REV_E_SRC)/patched FORCE
	@$(call stamp,$@,$(BANK_E_RTL) $(BANK_E_SDC) tools/synth.tcl $(FLOW_COMMON))

$(BANK_E_NETLIST): $(BANK_E_SYNTH)/inputs.sha256
	$(call synthesize,rxdll_bank_e,$(BANK_E_SYNTH),$(BANK_E_SDC),$(BANK_E_RTL),)

# ----------------------------------------------------------------------------
# Floorplan, grid and pins, scan flops
# ----------------------------------------------------------------------------

$(BANK_E_DIR)/1_floorplan.sha256: $(BANK_E_NETLIST) $(BANK_E_FLOW)/floorplan.tcl FORCE
	@$(call stamp,$@,$(BANK_E_NETLIST) $(BANK_E_FLOW)/floorplan.tcl $(BANK_E_LAYOUT))

$(BANK_E_DIR)/1_floorplan.odb: $(BANK_E_DIR)/1_floorplan.sha256
	$(call layout,$(BANK_E_FLOW)/floorplan.tcl,$(BANK_E_DIR)/1_floorplan,NETLIST=$(BANK_E_NETLIST) SDC=$(BANK_E_SDC))

$(BANK_E_DIR)/2_pdn.sha256: $(BANK_E_DIR)/1_floorplan.odb $(BANK_E_FLOW)/pdn.tcl FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/1_floorplan.odb $(BANK_E_FLOW)/pdn.tcl $(BANK_E_LAYOUT))

$(BANK_E_DIR)/2_pdn.odb: $(BANK_E_DIR)/2_pdn.sha256
	$(call layout,$(BANK_E_FLOW)/pdn.tcl,$(BANK_E_DIR)/2_pdn,IN=$(BANK_E_DIR)/1_floorplan)

$(BANK_E_DIR)/3_scan.sha256: $(BANK_E_DIR)/2_pdn.odb $(BANK_E_FLOW)/scan.tcl FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/2_pdn.odb $(BANK_E_FLOW)/scan.tcl $(BANK_E_LAYOUT))

$(BANK_E_DIR)/3_scan.odb: $(BANK_E_DIR)/3_scan.sha256
	$(call layout,$(BANK_E_FLOW)/scan.tcl,$(BANK_E_DIR)/3_scan,IN=$(BANK_E_DIR)/2_pdn)

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------

$(BANK_E_DIR)/4_place.sha256: $(BANK_E_DIR)/3_scan.odb $(BANK_E_FLOW)/place.tcl FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/3_scan.odb $(BANK_E_FLOW)/place.tcl $(BANK_E_LAYOUT))

$(BANK_E_DIR)/4_place.odb: $(BANK_E_DIR)/4_place.sha256
	$(call layout,$(BANK_E_FLOW)/place.tcl,$(BANK_E_DIR)/4_place,IN=$(BANK_E_DIR)/3_scan SDC=$(BANK_E_SDC))

$(BANK_E_DIR)/5_cts.sha256: $(BANK_E_DIR)/4_place.odb $(BANK_E_FLOW)/cts.tcl FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/4_place.odb $(BANK_E_FLOW)/cts.tcl $(BANK_E_TIMING) $(BANK_E_LAYOUT))

$(BANK_E_DIR)/5_cts.odb: $(BANK_E_DIR)/5_cts.sha256
	$(call layout,$(BANK_E_FLOW)/cts.tcl,$(BANK_E_DIR)/5_cts,IN=$(BANK_E_DIR)/4_place $(BANK_E_MODES))

# ----------------------------------------------------------------------------
# Spares, routing and hold mending
# ----------------------------------------------------------------------------

# The slots' clock gates are clocked late on the built tree.
$(BANK_E_DIR)/5_slot_clocks.sha256: $(BANK_E_DIR)/5_cts.odb FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/5_cts.odb flow/bank/slot_clocks_e.tcl $(BANK_E_TIMING) $(BANK_E_LAYOUT))

$(BANK_E_DIR)/5_slot_clocks.odb: $(BANK_E_DIR)/5_slot_clocks.sha256
	$(call layout,flow/bank/slot_clocks_e.tcl,$(BANK_E_DIR)/5_slot_clocks,IN=$(BANK_E_DIR)/5_cts $(BANK_E_MODES))

# Spares go in on the built tree, before routing, so that the route and ECO
# stages repair their chain links as any other, and every later view holds
# them.
$(BANK_E_DIR)/5_spares.sha256: $(BANK_E_DIR)/5_slot_clocks.odb FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/5_slot_clocks.odb flow/bank/spares_e.tcl $(BANK_E_TIMING) $(BANK_E_LAYOUT))

$(BANK_E_DIR)/5_spares.odb: $(BANK_E_DIR)/5_spares.sha256
	$(call layout,flow/bank/spares_e.tcl,$(BANK_E_DIR)/5_spares,IN=$(BANK_E_DIR)/5_slot_clocks $(BANK_E_MODES) \
	  INVENTORY=$(BANK_E_DIR)/spares.tsv)

$(BANK_E_DIR)/6_route.sha256: $(BANK_E_DIR)/5_spares.odb $(BANK_E_FLOW)/route.tcl FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/5_spares.odb $(BANK_E_FLOW)/route.tcl $(BANK_E_TIMING) $(BANK_E_LAYOUT))

$(BANK_E_DIR)/6_route.odb: $(BANK_E_DIR)/6_route.sha256
	$(call layout,$(BANK_E_FLOW)/route.tcl,$(BANK_E_DIR)/6_route,IN=$(BANK_E_DIR)/5_spares $(BANK_E_MODES))

# Sizing on the extracted wires, then hold mending
$(BANK_E_DIR)/6_setup.sha256: $(BANK_E_DIR)/6_route.odb FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/6_route.odb flow/bank/setup_e.tcl $(BANK_E_TIMING) $(BANK_E_LAYOUT))

$(BANK_E_DIR)/6_setup.odb: $(BANK_E_DIR)/6_setup.sha256
	$(call layout,flow/bank/setup_e.tcl,$(BANK_E_DIR)/6_setup,IN=$(BANK_E_DIR)/6_route $(BANK_E_MODES))

$(BANK_E_DIR)/7_eco.sha256: $(BANK_E_DIR)/6_setup.odb $(BANK_E_FLOW)/eco.tcl FORCE
	@$(call stamp,$@,$(BANK_E_DIR)/6_setup.odb $(BANK_E_FLOW)/eco.tcl $(BANK_E_TIMING) $(BANK_E_LAYOUT))

$(BANK_E_FINAL).odb: $(BANK_E_DIR)/7_eco.sha256
	$(call layout,$(BANK_E_FLOW)/eco.tcl,$(BANK_E_FINAL),IN=$(BANK_E_DIR)/6_setup $(BANK_E_MODES))

$(BANK_E_FINAL).def $(BANK_E_FINAL).v $(BANK_E_FINAL).spef: $(BANK_E_FINAL).odb ;

# ----------------------------------------------------------------------------
# GDS and views
# ----------------------------------------------------------------------------

$(BANK_E_FINAL).gds: $(BANK_E_FINAL).odb flow/bank/stream.py
	python3 flow/bank/stream.py --def $(BANK_E_FINAL).def --top rxdll_bank_e --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(BANK_LEF) --gds $(BANK_GDS) --allow-empty 'fakeram_.*' --out $@ > $(BANK_E_FINAL).stream.log 2>&1 || \
	  { cat $(BANK_E_FINAL).stream.log; exit 1; }

# One session a corner, from the final layout with its spares
$(BANK_E_DIR)/abstract.sha256: $(BANK_E_FINAL).odb $(BANK_E_FLOW)/abstract.tcl FORCE
	@$(call stamp,$@,$(BANK_E_FINAL).odb $(BANK_E_FLOW)/abstract.tcl $(BANK_E_LAYOUT))

$(BANK_E_DIR)/rxdll_bank_e.lef: $(BANK_E_DIR)/abstract.sha256
	$(call layout,$(BANK_E_FLOW)/abstract.tcl,$(BANK_E_DIR)/rxdll_bank_e,IN=$(BANK_E_FINAL) SDC=$(BANK_E_SDC) CORNER=fast)
	@mv $(BANK_E_DIR)/rxdll_bank_e.log $(BANK_E_DIR)/rxdll_bank_e_fast.log
	$(call layout,$(BANK_E_FLOW)/abstract.tcl,$(BANK_E_DIR)/rxdll_bank_e,IN=$(BANK_E_FINAL) SDC=$(BANK_E_SDC) CORNER=typical)
	@mv $(BANK_E_DIR)/rxdll_bank_e.log $(BANK_E_DIR)/rxdll_bank_e_typical.log
	$(call layout,$(BANK_E_FLOW)/abstract.tcl,$(BANK_E_DIR)/rxdll_bank_e,IN=$(BANK_E_FINAL) SDC=$(BANK_E_SDC) CORNER=slow)
	@mv $(BANK_E_DIR)/rxdll_bank_e.log $(BANK_E_DIR)/rxdll_bank_e_slow.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The final netlist against revision E's RTL
$(BANK_E_DIR)/equiv.sha256: $(BANK_E_FINAL).odb FORCE
	@$(call stamp,$@,$(BANK_E_FINAL).v $(BANK_E_RTL) $(PROVE_FILES))

$(BANK_E_DIR)/equiv.pass: $(BANK_E_DIR)/equiv.sha256
	@rm -f $@
	$(call prove,rxdll_bank_e,$(BANK_E_FINAL).v,$(BANK_E_DIR)/equiv,$(BANK_E_RTL),core_clk,$(BANK_E_SYNTH)/stages)
	@cp $(BANK_E_DIR)/equiv.sha256 $@

CHECK_BANK_E_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(BANK_E_SETTINGS) \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --package $(REV_E_SRC)/rtl/rxdll_pkg.sv \
  --chains-constant BANK_SCAN_CHAINS --limits signoff/rxdll_bank_e.limits.toml

check-floorplan-bank-e:$(BANK_E_DIR)/4_place.odb
	$(CHECK_BANK_E_FLOORPLAN) --def $(BANK_E_DIR)/4_place.def

# Shift through the final netlist, the spare flops included
scan-shift-bank-e:  $(BANK_E_FINAL).odb
	$(SCAN_SHIFT) --top rxdll_bank_e --hold scan_en=1 --netlist $(BANK_E_FINAL).v --work $(BANK_E_DIR)/scan

picture-bank-e:     $(BANK_E_FINAL).gds
	@mkdir -p $(BUILD)/pictures
	$(call picture,$(BANK_E_FINAL).def,$(BUILD)/pictures/bank_e_routed.png,,0.08)
	cp $(BUILD)/pictures/bank_e_routed.png runs/

signoff-bank-e:     $(BANK_E_FINAL).gds $(BANK_E_DIR)/rxdll_bank_e.lef
	signoff run signoff/rxdll_bank_e.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BANK_E_SIGNOFF)
