# ============================================================================
# checks.mk : the project's own checks beside the sign-off
# ============================================================================

.PHONY: flat-timing flat-placed-inputs test-check-flat-timing check-targets check-targets-placed \
        test-check-targets test-check-same-cone four-state test-four-state four-state-netlist

include tools/sim.mk

CHECKS         := $(BUILD)/checks
CHECK_THREADS  ?= 2
CHECK_BANK_DIR ?= $(BUILD)/bank
CHECK_TOP_DIR  ?= $(BUILD)/top
SIGNOFF_BANK   ?= $(BUILD)/signoff/rxdll_bank
SIGNOFF_TOP    ?= $(BUILD)/signoff/rxdll
KIT_LEF        := $(FLOW_HOME)/platforms/asap7/lef

# Each check prints its own PASS or FAIL line, and make also fails when that
# line is missing from the log.
require_pass = grep -q '^$1' $2 || { echo "$2 has no line '$1'"; exit 1; }

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# FLAT_SOURCE = signoff reads the sign-off runs' final netlists and extracted
# parasitics. Until both levels are routed, placed reads the placed netlists
# with parasitics estimated from placement.
FLAT_SOURCE ?= placed
FLAT_MODES  := func shift
FLAT_DIR    := $(CHECKS)/flat

ifeq ($(FLAT_SOURCE),signoff)
FLAT_INPUTS     :=
FLAT_PARASITICS := extracted
FLAT_NETLISTS   := $(SIGNOFF_BANK)/layout/final.v $(SIGNOFF_TOP)/layout/final.v
FLAT_SPEF       := TOP_SPEF_SLOW=$(SIGNOFF_TOP)/parasitics/SS.spef TOP_SPEF_FAST=$(SIGNOFF_TOP)/parasitics/FF.spef \
                   BLOCK_SPEF_SLOW=$(SIGNOFF_BANK)/parasitics/SS.spef BLOCK_SPEF_FAST=$(SIGNOFF_BANK)/parasitics/FF.spef
else
FLAT_INPUTS     := flat-placed-inputs
FLAT_PARASITICS := estimated
FLAT_NETLISTS   := $(FLAT_DIR)/rxdll_bank.v $(FLAT_DIR)/rxdll.v
FLAT_SPEF       := TOP_SPEF_SLOW=$(FLAT_DIR)/rxdll.spef TOP_SPEF_FAST=$(FLAT_DIR)/rxdll.spef \
                   BLOCK_SPEF_SLOW=$(FLAT_DIR)/rxdll_bank.spef BLOCK_SPEF_FAST=$(FLAT_DIR)/rxdll_bank.spef
endif

# $(call estimate_spef,DEF,SPEF,BLOCK_LEF,BLOCK_LIB)
estimate_spef = THREADS=$(CHECK_THREADS) DEF=$1 SPEF=$2 BLOCK_LEF="$3" BLOCK_LIB="$4" \
  openroad -exit -no_splash scripts/estimate_spef.tcl > $2.log 2>&1 || { tail -5 $2.log; exit 1; }

# $(call flat_timing,MODE,SDC,NETLISTS,SPEF_VARIABLES,OUT_PREFIX)
# The kit's Liberty warnings about its own arcs are left out of the screen.
flat_timing = TOP=rxdll BLOCK=rxdll_bank MODE=$1 SDC="$2" NETLISTS="$3" PARASITICS=$(FLAT_PARASITICS) $4 \
  REPORT=$5.rpt sta -no_splash -exit scripts/check_flat_timing.tcl > $5.log 2>&1; \
  status=$$?; grep -v '^Warning 1\(111\|140\|212\):' $5.log

# The placed files are copied first, so that a flow rerun halfway through
# cannot pair one run's netlist with another's parasitics.
flat-placed-inputs:
	@mkdir -p $(FLAT_DIR)
	cp $(CHECK_BANK_DIR)/4_place.v   $(FLAT_DIR)/rxdll_bank.v
	cp $(CHECK_BANK_DIR)/4_place.def $(FLAT_DIR)/rxdll_bank.def
	cp $(CHECK_BANK_DIR)/rxdll_bank.lef $(CHECK_BANK_DIR)/rxdll_bank_slow.lib $(FLAT_DIR)/
	cp $(CHECK_TOP_DIR)/4_place.v    $(FLAT_DIR)/rxdll.v
	cp $(CHECK_TOP_DIR)/4_place.def  $(FLAT_DIR)/rxdll.def
	$(call estimate_spef,$(FLAT_DIR)/rxdll_bank.def,$(FLAT_DIR)/rxdll_bank.spef,,)
	$(call estimate_spef,$(FLAT_DIR)/rxdll.def,$(FLAT_DIR)/rxdll.spef,$(FLAT_DIR)/rxdll_bank.lef,$(FLAT_DIR)/rxdll_bank_slow.lib)

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  $(call flat_timing,$$mode,constraints/rxdll_$$mode.sdc,$(FLAT_NETLISTS),$(FLAT_SPEF),$(FLAT_DIR)/$$mode); \
	  if [ $$status -ne 0 ] || ! grep -q "^check_flat_timing $$mode: PASS" $(FLAT_DIR)/$$mode.log; then failed=1; fi; \
	done; \
	exit $$failed

# The check must fail on unmeetable uncertainty and on a bank without
# parasitics, on exactly the listed checks, and on a missing netlist.
FLAT_BAD      := $(CHECKS)/tests/flat_bad
FLAT_BAD_SPEF := TOP_SPEF_SLOW=$(FLAT_DIR)/rxdll.spef TOP_SPEF_FAST=$(FLAT_DIR)/rxdll.spef \
                 BLOCK_SPEF_SLOW=tests/cases/flat_timing_empty.spef BLOCK_SPEF_FAST=tests/cases/flat_timing_empty.spef

test-check-flat-timing: flat-placed-inputs
	@mkdir -p $(dir $(FLAT_BAD))
	@$(call flat_timing,func,tests/cases/flat_timing_tight.sdc,$(FLAT_DIR)/rxdll_bank.v $(FLAT_DIR)/rxdll.v,$(FLAT_BAD_SPEF),$(FLAT_BAD)) \
	  > /dev/null; if [ $$status -eq 0 ]; then echo "check_flat_timing passed a faulty input"; exit 1; fi
	@sed -n 's/^check_flat_timing func: FAIL (\(.*\))$$/\1/p' $(FLAT_BAD).log | tr -d ' ' | tr ',' '\n' | sort \
	  > $(FLAT_BAD).failed
	@grep -v '^#' tests/cases/flat_timing_bad.expect | diff - $(FLAT_BAD).failed
	@$(call flat_timing,func,constraints/rxdll_func.sdc,$(FLAT_DIR)/missing.v $(FLAT_DIR)/rxdll.v,$(FLAT_SPEF),$(FLAT_BAD)_missing) \
	  > /dev/null; if [ $$status -eq 0 ]; then echo "check_flat_timing passed without a netlist"; exit 1; fi
	@$(call require_pass,check_flat_timing func: FAIL .missing file,$(FLAT_BAD)_missing.log)
	@echo "check_flat_timing fails the faulty inputs on the $$(wc -l < $(FLAT_BAD).failed) expected checks and on a missing netlist"

# ----------------------------------------------------------------------------
# Targets that the sign-off does not judge
# ----------------------------------------------------------------------------

# Limits from the specification (sections 13 and 14) and the requirements
# (SLVT share). The utilization band is the floorplan check's.
TARGET_LIMITS := --utilization 56 --utilization-tolerance 3 --channel-max 12 --slvt-max 28 --ir-max 3
TARGET_LEF    := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(KIT_LEF)/fakeram_256x64.lef
CHECK_TARGETS  = python3 scripts/check_targets.py $(TARGET_LIMITS)

# Every target, on the sign-off runs of both levels
check-targets:
	@mkdir -p $(CHECKS)
	@$(CHECK_TARGETS) --lef $(TARGET_LEF) $(CHECK_BANK_DIR)/rxdll_bank.lef \
	  --bank-def $(SIGNOFF_BANK)/layout/final.def --top-def $(SIGNOFF_TOP)/layout/final.def \
	  --bank-report $(SIGNOFF_BANK)/report.json --top-report $(SIGNOFF_TOP)/report.json \
	  --bank-ir $(SIGNOFF_BANK)/ir --top-ir $(SIGNOFF_TOP)/ir > $(CHECKS)/targets.log; \
	status=$$?; cat $(CHECKS)/targets.log; exit $$status

# The targets that the placed layouts already show. The IR drop needs routed
# levels and is reported as not run.
check-targets-placed:
	@mkdir -p $(CHECKS)
	@$(CHECK_TARGETS) --only utilization,channels,slvt --lef $(TARGET_LEF) $(CHECK_BANK_DIR)/rxdll_bank.lef \
	  --bank-def $(CHECK_BANK_DIR)/4_place.def --top-def $(CHECK_TOP_DIR)/4_place.def > $(CHECKS)/targets_placed.log; \
	status=$$?; cat $(CHECKS)/targets_placed.log; exit $$status

# The check must fail the faulty layouts on exactly the listed checks, read
# utilization from the DEF when no report is given, and fail on a missing
# IR folder.
TARGETS_BAD  := $(CHECKS)/tests/targets_bad
TARGETS_CASE := tests/cases/targets_bad
TARGETS_ARGS := --lef $(TARGET_LEF) $(TARGETS_CASE)/rxdll_bank.lef \
  --bank-def $(TARGETS_CASE)/bank.def --top-def $(TARGETS_CASE)/top.def \
  --bank-report $(TARGETS_CASE)/report_bank.json --top-report $(TARGETS_CASE)/report_top.json --top-ir $(TARGETS_CASE)/ir_top

test-check-targets:
	@mkdir -p $(dir $(TARGETS_BAD))
	@if $(CHECK_TARGETS) $(TARGETS_ARGS) --bank-ir $(TARGETS_CASE)/ir_bank > $(TARGETS_BAD).log; then \
	  echo "check_targets passed a faulty layout"; exit 1; fi
	@sed -n 's/^check_targets: FAIL (\(.*\))$$/\1/p' $(TARGETS_BAD).log | tr -d ' ' | tr ',' '\n' | sort \
	  > $(TARGETS_BAD).failed
	@grep -v '^#' tests/cases/targets_bad.expect | diff - $(TARGETS_BAD).failed
	@if $(CHECK_TARGETS) --only utilization --lef $(TARGET_LEF) --bank-def $(TARGETS_CASE)/bank.def \
	  > $(TARGETS_BAD)_def.log; then echo "check_targets passed a faulty bank DEF"; exit 1; fi
	@$(call require_pass,check_targets: FAIL .utilization.$$,$(TARGETS_BAD)_def.log)
	@if $(CHECK_TARGETS) $(TARGETS_ARGS) --bank-ir $(TARGETS_CASE)/missing > $(TARGETS_BAD)_missing.log; then \
	  echo "check_targets passed without IR files"; exit 1; fi
	@$(call require_pass,check_targets: FAIL .cannot run: missing folder,$(TARGETS_BAD)_missing.log)
	@echo "check_targets fails the faulty layouts on the $$(wc -l < $(TARGETS_BAD).failed) expected checks,"\
	  "a faulty bank DEF and missing IR files"

# ----------------------------------------------------------------------------
# Registers' input cones carried over from a proved netlist
# ----------------------------------------------------------------------------

CHECK_SAME_CONE := python3 scripts/check_same_cone.py
SAME_CONE_CASE  := tests/cases/same_cone
SAME_CONE_BAD   := $(CHECKS)/same_cone_bad

# A changed gate in the cone fails, and so does a changed module source; a
# resized cell outside the cone does not count.
test-check-same-cone:
	@mkdir -p $(dir $(SAME_CONE_BAD))
	@$(CHECK_SAME_CONE) --netlist $(SAME_CONE_CASE)_reference.v --reference $(SAME_CONE_CASE)_reference.v \
	  --registers '^r1$$' --source $(SAME_CONE_CASE)_reference.v --reference-source $(SAME_CONE_CASE)_reference.v \
	  > $(SAME_CONE_BAD)_good.log || { cat $(SAME_CONE_BAD)_good.log; exit 1; }
	@$(call require_pass,PASS same cone: 1 registers. 2 gates,$(SAME_CONE_BAD)_good.log)
	@if $(CHECK_SAME_CONE) --netlist $(SAME_CONE_CASE)_bad.v --reference $(SAME_CONE_CASE)_reference.v \
	  --registers '^r1$$' --source $(SAME_CONE_CASE)_reference.v --reference-source $(SAME_CONE_CASE)_reference.v \
	  > $(SAME_CONE_BAD).log; then echo "check_same_cone passed a changed gate"; exit 1; fi
	@$(call require_pass,FAIL same cone: 1 differences,$(SAME_CONE_BAD).log)
	@grep -q '^check_same_cone: cell g1: NOR2xp33' $(SAME_CONE_BAD).log || { cat $(SAME_CONE_BAD).log; exit 1; }
	@if $(CHECK_SAME_CONE) --netlist $(SAME_CONE_CASE)_reference.v --reference $(SAME_CONE_CASE)_reference.v \
	  --registers '^r1$$' --source $(SAME_CONE_CASE)_bad.v --reference-source $(SAME_CONE_CASE)_reference.v \
	  > $(SAME_CONE_BAD)_source.log; then echo "check_same_cone passed a changed source"; exit 1; fi
	@$(call require_pass,FAIL same cone: 1 differences,$(SAME_CONE_BAD)_source.log)
	@echo "check_same_cone passes the reference and fails a changed gate and a changed source"

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------

FOUR_STATE_DIR   := $(CHECKS)/four_state
FOUR_STATE_TOP   := rxdll_four_state_tb
FOUR_STATE_RTL   := rtl/rxdll_pkg.sv $(filter-out rtl/rxdll_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOUR_STATE_MODEL := tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/INVx1_ASAP7_75t_R.sv tb/AO22x1_ASAP7_75t_R.sv tests/four_state/$(FOUR_STATE_TOP).sv

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_RTL) $(FOUR_STATE_MODEL) > $(FOUR_STATE_DIR)/files.f
	@$(call simulate,$(FOUR_STATE_TOP),$(FOUR_STATE_DIR)/files.f,$(FOUR_STATE_DIR)/run.log); \
	status=$$?; grep 'four_state' $(FOUR_STATE_DIR)/run.log; \
	if [ $$status -ne 0 ]; then tail -5 $(FOUR_STATE_DIR)/run.log; exit 1; fi
	@$(call require_pass,four_state: PASS,$(FOUR_STATE_DIR)/run.log)

# The same bench on the synthesized top, with the banks as RTL. A gate
# passes an unknown select on, where an if statement of the RTL keeps the
# old value, so only this run sees a register made unknown by the register
# handshake at power-up. The kit models its RVT cells alone, and the LVT and
# SLVT cells take them.
FOUR_STATE_NETLIST_DIR := $(CHECKS)/four_state_netlist
FOUR_STATE_KIT         := $(addprefix $(SCAN_KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                            asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                            asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

four-state-netlist: $(TOP_NETLIST)
	@mkdir -p $(FOUR_STATE_NETLIST_DIR)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(TOP_NETLIST) > $(FOUR_STATE_NETLIST_DIR)/rxdll.v
	@printf '%s\n' $(FOUR_STATE_KIT) tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv $(BANK_RTL) \
	  $(FOUR_STATE_NETLIST_DIR)/rxdll.v tests/four_state/$(FOUR_STATE_TOP).sv > $(FOUR_STATE_NETLIST_DIR)/files.f
	@$(call simulate_netlist,$(FOUR_STATE_TOP),$(FOUR_STATE_NETLIST_DIR)/files.f,$(FOUR_STATE_NETLIST_DIR)/run.log); \
	status=$$?; grep 'four_state' $(FOUR_STATE_NETLIST_DIR)/run.log; \
	if [ $$status -ne 0 ]; then tail -5 $(FOUR_STATE_NETLIST_DIR)/run.log; exit 1; fi
	@$(call require_pass,four_state: PASS,$(FOUR_STATE_NETLIST_DIR)/run.log)

# A copy of the RTL without the reset of the ACK pending flag must fail: that
# flag feeds itself, so it stays unknown and reaches tx_acknak_valid.
FOUR_STATE_MUTANT := $(FOUR_STATE_DIR)/no_ack_reset

test-four-state:
	@rm -rf $(FOUR_STATE_MUTANT) && mkdir -p $(FOUR_STATE_MUTANT)/rtl
	@cp $(FOUR_STATE_RTL) $(FOUR_STATE_MUTANT)/rtl/
	@sed -i "/^ *ack_pending *<= 1'b0;/d" $(FOUR_STATE_MUTANT)/rtl/rxdll_acknak.sv
	@if cmp -s rtl/rxdll_acknak.sv $(FOUR_STATE_MUTANT)/rtl/rxdll_acknak.sv; then \
	  echo "the reset of ack_pending was not found, so no fault was planted"; exit 1; fi
	@printf '%s\n' $(addprefix $(FOUR_STATE_MUTANT)/,$(FOUR_STATE_RTL)) $(FOUR_STATE_MODEL) > $(FOUR_STATE_MUTANT)/files.f
	@if $(call simulate,$(FOUR_STATE_TOP),$(FOUR_STATE_MUTANT)/files.f,$(FOUR_STATE_MUTANT)/run.log); then \
	  echo "the four-state bench passed a design with a register left without reset"; exit 1; fi
	@grep 'four_state' $(FOUR_STATE_MUTANT)/run.log
	@$(call require_pass,ERROR: .*four_state: tx_acknak_valid unknown,$(FOUR_STATE_MUTANT)/run.log)
	@echo "the four-state bench fails the design without the ack_pending reset"
