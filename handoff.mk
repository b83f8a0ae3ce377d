# ============================================================================
# handoff.mk : hand-off views of both levels, by revision
# ============================================================================

.PHONY: handoff handoff-sources test-pin-order test-handoff-sdc

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# base is the routed top of the flow (revision A). eco is the top after the
# credit return ECO (revision B), c the top after revision C's ECO on
# revision B's routed top, c_spares revision C's top with spare cells, and
# d revision D's metal-only ECO on that top. These five share the bank. e is
# revision E's stepping, whose top holds bank E.
REVISION ?= base

ECO_TOP_FINAL   ?= $(BUILD)/eco/final/rxdll
REV_C_TOP_FINAL ?= $(BUILD)/rev_c/final/rxdll
REV_C_SPARES_FINAL ?= $(BUILD)/rev_c_spares/final/rxdll
REV_D_TOP_FINAL ?= $(BUILD)/rev_d/final/rxdll
REV_E_TOP_FINAL ?= $(BUILD)/rev_e_top/final/rxdll

HANDOFF_BANK         := rxdll_bank
HANDOFF_BANK_DIR     := $(BANK_DIR)
HANDOFF_BANK_FINAL   := $(BANK_FINAL)
HANDOFF_BANK_SDC     := $(BANK_SDC)
HANDOFF_BANK_SHIFT_SDC := constraints/rxdll_bank_shift.sdc
HANDOFF_PDN          := $(TOP_DIR)/2_pdn
HANDOFF_TOP_ABSTRACT := flow/top/abstract.tcl
HANDOFF_TOP_SETTINGS := $(TOP_SETTINGS)

ifeq ($(REVISION),base)
HANDOFF_TOP_FINAL := $(TOP_FINAL)
else ifeq ($(REVISION),eco)
HANDOFF_TOP_FINAL := $(ECO_TOP_FINAL)
else ifeq ($(REVISION),c)
HANDOFF_TOP_FINAL := $(REV_C_TOP_FINAL)
else ifeq ($(REVISION),c_spares)
HANDOFF_TOP_FINAL := $(REV_C_SPARES_FINAL)
else ifeq ($(REVISION),d)
HANDOFF_TOP_FINAL := $(REV_D_TOP_FINAL)
else ifeq ($(REVISION),e)
HANDOFF_TOP_FINAL    := $(REV_E_TOP_FINAL)
HANDOFF_BANK         := rxdll_bank_e
HANDOFF_BANK_DIR     := $(BUILD)/bank_e
HANDOFF_BANK_FINAL   := $(BUILD)/bank_e/final/rxdll_bank_e
HANDOFF_BANK_SDC     := constraints/rxdll_bank_e_func.sdc
HANDOFF_BANK_SHIFT_SDC := constraints/rxdll_bank_e_shift.sdc
HANDOFF_PDN          := $(BUILD)/rev_e_top/2_pdn
HANDOFF_TOP_ABSTRACT := $(BUILD)/rev_e_top/flow/abstract.tcl
HANDOFF_TOP_SETTINGS := flow/top/settings_e.tcl $(TOP_SETTINGS)
else
$(error REVISION is base, eco, c, c_spares, d or e, not $(REVISION))
endif

HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_FINAL).odb
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_FINAL).def
HANDOFF_TOP_V   ?= $(HANDOFF_TOP_FINAL).v
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_FINAL).gds

# The final stages write their database, DEF and netlist together.
$(TOP_FINAL).odb $(TOP_FINAL).v: $(TOP_FINAL).def ;
$(BANK_FINAL).def $(BANK_FINAL).v: $(BANK_FINAL).odb ;

HANDOFF      := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK := $(BUILD)/handoff/work/$(REVISION)
CORNERS      := slow typical fast
BANK_LIBS     = $(foreach corner,$(CORNERS),$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$(corner).lib)

# ----------------------------------------------------------------------------
# Views of the flow, copied
# ----------------------------------------------------------------------------

HANDOFF_COPIES := $(HANDOFF)/gds/rxdll.gds $(HANDOFF)/gds/$(HANDOFF_BANK).gds \
                  $(HANDOFF)/netlist/rxdll.v $(HANDOFF)/netlist/$(HANDOFF_BANK).v \
                  $(HANDOFF)/lef/$(HANDOFF_BANK).lef \
                  $(foreach corner,$(CORNERS),$(HANDOFF)/lib/$(HANDOFF_BANK)_$(corner).lib) \
                  $(HANDOFF)/power/rxdll_bumps.txt

copy_view = mkdir -p $(dir $2) && cp $1 $2

$(HANDOFF)/gds/rxdll.gds:          $(HANDOFF_TOP_GDS) ; @$(call copy_view,$<,$@)
$(HANDOFF)/gds/$(HANDOFF_BANK).gds:   $(HANDOFF_BANK_FINAL).gds ; @$(call copy_view,$<,$@)
$(HANDOFF)/netlist/rxdll.v:          $(HANDOFF_TOP_V) ; @$(call copy_view,$<,$@)
$(HANDOFF)/netlist/$(HANDOFF_BANK).v: $(HANDOFF_BANK_FINAL).v ; @$(call copy_view,$<,$@)
$(HANDOFF)/lef/$(HANDOFF_BANK).lef:   $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef ; @$(call copy_view,$<,$@)
$(HANDOFF)/lib/$(HANDOFF_BANK)_%.lib: $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef
	@$(call copy_view,$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$*.lib,$@)

# The ECOs leave the power grid alone, so revisions A to D take the bump
# sites of the flow's grid, and revision E those of its own.
$(HANDOFF)/power/rxdll_bumps.txt:    $(HANDOFF_PDN).odb ; @$(call copy_view,$(HANDOFF_PDN).bumps,$@)

# ----------------------------------------------------------------------------
# Parasitics and clock insertion of both levels, one session a corner
# ----------------------------------------------------------------------------

HANDOFF_PARASITICS := flow/handoff/parasitics.tcl $(FLOW_COMMON)

$(HANDOFF_WORK)/rxdll_parasitics.sha256: $(HANDOFF_TOP_ODB) $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef FORCE
	@$(call stamp,$@,$(HANDOFF_TOP_ODB) $(HANDOFF_PARASITICS) $(TOP_SDC) $(BANK_LIBS))

$(HANDOFF_WORK)/$(HANDOFF_BANK)_parasitics.sha256: $(HANDOFF_BANK_FINAL).odb FORCE
	@$(call stamp,$@,$(HANDOFF_BANK_FINAL).odb $(HANDOFF_PARASITICS) $(HANDOFF_BANK_SDC))

$(HANDOFF)/spef/rxdll_%.spef: $(HANDOFF_WORK)/rxdll_parasitics.sha256
	@mkdir -p $(HANDOFF)/spef $(HANDOFF)/reports
	$(call layout,flow/handoff/parasitics.tcl,$(HANDOFF_WORK)/rxdll_parasitics_$*,IN=$(basename $(HANDOFF_TOP_ODB)) \
	  CORNER=$* LEVEL=rxdll SDC=$(TOP_SDC) BLOCK_LIBS=$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$*.lib SPEF=$@ \
	  REPORT=$(HANDOFF)/reports/rxdll_clocks_$*.rpt)

$(HANDOFF)/spef/$(HANDOFF_BANK)_%.spef: $(HANDOFF_WORK)/$(HANDOFF_BANK)_parasitics.sha256
	@mkdir -p $(HANDOFF)/spef $(HANDOFF)/reports
	$(call layout,flow/handoff/parasitics.tcl,$(HANDOFF_WORK)/$(HANDOFF_BANK)_parasitics_$*,IN=$(HANDOFF_BANK_FINAL) \
	  CORNER=$* LEVEL=$(HANDOFF_BANK) SDC=$(HANDOFF_BANK_SDC) BLOCK_LIBS= SPEF=$@ \
	  REPORT=$(HANDOFF)/reports/$(HANDOFF_BANK)_clocks_$*.rpt)

# ----------------------------------------------------------------------------
# Constraints of both levels, one file a mode and corner
# ----------------------------------------------------------------------------

# The constraints take each port budget from the register clock pin that the
# sign-off's helper finds nearest the mean clock arrival. The hand-off copies
# name that pin instead, as the helper picks it on the routed level, so they
# read without the helper. The pin differs between corners, hence a file
# each. The helper runs in openroad on the DEF, as the sign-off runs it,
# because the layout tool's own version of it picked other pins on the bank.
# The views of each level are written from a copy of its functional
# constraints, one corner a session, and those copies are handed off the
# same way.
SDC_MODES    := func shift views
HANDOFF_SDCS := $(foreach level,rxdll $(HANDOFF_BANK),$(foreach mode,$(SDC_MODES),\
                  $(foreach corner,$(CORNERS),$(HANDOFF)/sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_SDC_SCRIPTS := flow/handoff/sdc.tcl flow/handoff/sdc_slack.tcl scripts/compare_port_slack.py $(FLOW_COMMON)

# $(call port_slack,OUT,VARIABLES,TOOL)
# A constraint whose object is not found is only a warning of the timer.
port_slack = env $2 SLACK=$1.txt $3 -no_splash -exit -threads $(THREADS) flow/handoff/sdc_slack.tcl > $1.log 2>&1 || \
  { grep -h '^sdc_slack: FAIL\|^Error' $1.log; exit 1; }; \
  if grep -i 'warning.* not found' $1.log; then echo "handoff: the constraints name missing objects"; exit 1; fi

# $(call handoff_sdc,WORK,VARIABLES)
# VARIABLES name the SDC, the level, the corner and its views. The copy
# WORK.sdc passes when the worst setup and hold slack of the port paths at
# every endpoint, with the copy alone in sta on the netlist, is within 0.01 ps
# of that with the constraints and the helper in openroad on the DEF.
handoff_sdc = mkdir -p $(dir $1) && \
  env $2 HANDOFF_SDC=$1.sdc WORK=$1 THREADS=$(THREADS) \
  openroad -no_splash -exit -threads $(THREADS) flow/handoff/sdc.tcl > $1.log 2>&1 || { tail -20 $1.log; exit 1; }; \
  if grep -i 'warning.* not found' $1.log; then echo "handoff: the constraints name missing objects"; exit 1; fi; \
  grep '^handoff sdc' $1.log; \
  $(call port_slack,$1_signed,$2 PLAIN=0,openroad) && \
  $(call port_slack,$1_handoff,$2 SDC=$1.sdc DEF= PLAIN=1,sta) && \
  python3 scripts/compare_port_slack.py --signed $1_signed.txt --handoff $1_handoff.txt --tolerance 0.01

# Views of each level, by corner
top_views  = LEVEL=rxdll CORNER=$1 DEF=$(HANDOFF_TOP_DEF) NETLIST=$(HANDOFF_TOP_V) SPEF=$(HANDOFF)/spef/rxdll_$1.spef \
  BLOCK_LEFS=$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef BLOCK_LIBS=$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$1.lib
bank_views = LEVEL=$(HANDOFF_BANK) CORNER=$1 DEF=$(HANDOFF_BANK_FINAL).def NETLIST=$(HANDOFF_BANK_FINAL).v \
  SPEF=$(HANDOFF)/spef/$(HANDOFF_BANK)_$1.spef BLOCK_LEFS= BLOCK_LIBS=

SDC_WORK := $(HANDOFF_WORK)/sdc

.SECONDARY: $(foreach corner,$(CORNERS),$(SDC_WORK)/rxdll_$(corner).sha256 $(SDC_WORK)/$(HANDOFF_BANK)_$(corner).sha256)

# Each copy is written again when the content of its level's layout, views
# or scripts changes.
$(SDC_WORK)/rxdll_%.sha256: $(HANDOFF)/spef/rxdll_%.spef $(HANDOFF)/lib/rxdll_%.lib FORCE
	@mkdir -p $(SDC_WORK)
	@$(call stamp,$@,$(HANDOFF_TOP_DEF) $(HANDOFF_TOP_V) $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef \
	  $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$*.lib $(HANDOFF)/spef/rxdll_$*.spef $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  $(HANDOFF_WORK)/rxdll_views_$*.sdc $(HANDOFF_SDC_SCRIPTS))

$(SDC_WORK)/$(HANDOFF_BANK)_%.sha256: $(HANDOFF)/spef/$(HANDOFF_BANK)_%.spef $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef FORCE
	@mkdir -p $(SDC_WORK)
	@$(call stamp,$@,$(HANDOFF_BANK_FINAL).def $(HANDOFF_BANK_FINAL).v $(HANDOFF)/spef/$(HANDOFF_BANK)_$*.spef \
	  $(HANDOFF_BANK_SDC) $(HANDOFF_BANK_SHIFT_SDC) $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$*.sdc $(HANDOFF_SDC_SCRIPTS))

$(HANDOFF)/sdc/rxdll_func_%.sdc: $(SDC_WORK)/rxdll_%.sha256
	@$(call handoff_sdc,$(SDC_WORK)/rxdll_func_$*,SDC=$(TOP_SDC) $(call top_views,$*))
	@$(call copy_view,$(SDC_WORK)/rxdll_func_$*.sdc,$@)

$(HANDOFF)/sdc/rxdll_shift_%.sdc: $(SDC_WORK)/rxdll_%.sha256
	@$(call handoff_sdc,$(SDC_WORK)/rxdll_shift_$*,SDC=$(TOP_SHIFT_SDC) $(call top_views,$*))
	@$(call copy_view,$(SDC_WORK)/rxdll_shift_$*.sdc,$@)

$(HANDOFF)/sdc/rxdll_views_%.sdc: $(SDC_WORK)/rxdll_%.sha256
	@$(call handoff_sdc,$(SDC_WORK)/rxdll_views_$*,SDC=$(HANDOFF_WORK)/rxdll_views_$*.sdc $(call top_views,$*))
	@$(call copy_view,$(SDC_WORK)/rxdll_views_$*.sdc,$@)

$(HANDOFF)/sdc/$(HANDOFF_BANK)_func_%.sdc: $(SDC_WORK)/$(HANDOFF_BANK)_%.sha256
	@$(call handoff_sdc,$(SDC_WORK)/$(HANDOFF_BANK)_func_$*,SDC=$(HANDOFF_BANK_SDC) $(call bank_views,$*))
	@$(call copy_view,$(SDC_WORK)/$(HANDOFF_BANK)_func_$*.sdc,$@)

$(HANDOFF)/sdc/$(HANDOFF_BANK)_shift_%.sdc: $(SDC_WORK)/$(HANDOFF_BANK)_%.sha256
	@$(call handoff_sdc,$(SDC_WORK)/$(HANDOFF_BANK)_shift_$*,SDC=$(HANDOFF_BANK_SHIFT_SDC) $(call bank_views,$*))
	@$(call copy_view,$(SDC_WORK)/$(HANDOFF_BANK)_shift_$*.sdc,$@)

$(HANDOFF)/sdc/$(HANDOFF_BANK)_views_%.sdc: $(SDC_WORK)/$(HANDOFF_BANK)_%.sha256
	@$(call handoff_sdc,$(SDC_WORK)/$(HANDOFF_BANK)_views_$*,SDC=$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$*.sdc \
	  $(call bank_views,$*))
	@$(call copy_view,$(SDC_WORK)/$(HANDOFF_BANK)_views_$*.sdc,$@)

# ----------------------------------------------------------------------------
# Top abstract and timing views, one session a corner
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/rxdll_abstract.sha256: $(HANDOFF_TOP_ODB) $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef \
                                       $(HANDOFF_TOP_ABSTRACT) FORCE
	@$(call stamp,$@,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_ABSTRACT) $(HANDOFF_TOP_SETTINGS) $(FLOW_COMMON) $(TOP_SDC) \
	  $(BANK_LIBS))

$(HANDOFF)/lib/rxdll_%.lib: $(HANDOFF)/spef/rxdll_%.spef $(HANDOFF_WORK)/rxdll_abstract.sha256
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/lef
	$(call layout,$(HANDOFF_TOP_ABSTRACT),$(HANDOFF_WORK)/rxdll_abstract_$*,IN=$(basename $(HANDOFF_TOP_ODB)) \
	  CORNER=$* SDC=$(TOP_SDC) BANK_LIB=$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$*.lib SPEF=$< LIB=$@ \
	  LEF=$(HANDOFF)/lef/rxdll.lef MODEL_SDC=$(HANDOFF_WORK)/rxdll_views_$*.sdc)

# The LEF comes from the slow corner's session.
$(HANDOFF)/lef/rxdll.lef: $(HANDOFF)/lib/rxdll_slow.lib
	@test -s $@ || { echo "handoff: the slow session wrote no $@"; exit 1; }

# ----------------------------------------------------------------------------
# Pin order along each edge
# ----------------------------------------------------------------------------

EDGES := west north east south

$(foreach edge,$(EDGES),$(HANDOFF)/pins/rxdll_$(edge).pins) &: $(HANDOFF_TOP_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py --def $< --level rxdll --out $(HANDOFF)/pins

$(foreach edge,$(EDGES),$(HANDOFF)/pins/$(HANDOFF_BANK)_$(edge).pins) &: $(HANDOFF_BANK_FINAL).def scripts/pin_order.py
	python3 scripts/pin_order.py --def $< --level $(HANDOFF_BANK) --out $(HANDOFF)/pins

# The script must fail on a pin that lies on no edge of the die.
test-pin-order:
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/pin_order.py --def tests/cases/pin_order_bad.def --level bad --out $(BUILD)/tests/pin_order \
	  > $(BUILD)/tests/pin_order_bad.log; then echo "pin_order passed a pin inside the die"; exit 1; fi
	@grep '^pin_order: FAIL (pin inner_pin at .* lies on 0 edges, not one)' $(BUILD)/tests/pin_order_bad.log
	@echo "pin_order fails the pin inside the die"

# The hand-off SDC check must pass the test case's generated copy, which
# names the middle of three registers on a clock chain, and fail on the test
# case's own constraints, which source the sign-off's helper, and on a copy
# that takes its budgets from the first register.
HANDOFF_SDC_CASE  := tests/cases/handoff_sdc
HANDOFF_SDC_TESTS := $(BUILD)/tests/handoff_sdc
HANDOFF_SDC_VIEWS := LEVEL=handoff_sdc CORNER=slow DEF= NETLIST=$(HANDOFF_SDC_CASE)/handoff_sdc.v SPEF= \
                     BLOCK_LEFS= BLOCK_LIBS=

test-handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_TESTS)
	@( $(call handoff_sdc,$(HANDOFF_SDC_TESTS)/good,SDC=$(HANDOFF_SDC_CASE)/handoff_sdc.sdc $(HANDOFF_SDC_VIEWS)) ) \
	  > $(HANDOFF_SDC_TESTS)/good.out 2>&1 || \
	  { cat $(HANDOFF_SDC_TESTS)/good.out; echo "the hand-off SDC check failed the generated copy"; exit 1; }
	@grep -q 'reference_pin \[get_pins {second/CLK}\]' $(HANDOFF_SDC_TESTS)/good.sdc || \
	  { echo "the generated copy names another pin than second/CLK"; exit 1; }
	@if ( $(call port_slack,$(HANDOFF_SDC_TESTS)/unchanged,SDC=$(HANDOFF_SDC_CASE)/handoff_sdc.sdc $(HANDOFF_SDC_VIEWS) \
	  PLAIN=1,sta) ) > /dev/null 2>&1; then echo "the plain session read constraints that source the helper"; exit 1; fi
	@grep '^sdc_slack: FAIL (.* does not read on its own: .*sources .*sdc.tcl)' $(HANDOFF_SDC_TESTS)/unchanged.log
	@$(call port_slack,$(HANDOFF_SDC_TESTS)/wrong_pin,SDC=$(HANDOFF_SDC_CASE)/wrong_pin.sdc $(HANDOFF_SDC_VIEWS) PLAIN=1,sta)
	@if python3 scripts/compare_port_slack.py --signed $(HANDOFF_SDC_TESTS)/good_signed.txt \
	  --handoff $(HANDOFF_SDC_TESTS)/wrong_pin.txt --tolerance 0.01 > $(HANDOFF_SDC_TESTS)/wrong_pin.out; then \
	  echo "compare_port_slack passed budgets from the first register"; exit 1; fi
	@grep '^compare_port_slack: FAIL (4 slacks more than 0.01 ps apart, ' $(HANDOFF_SDC_TESTS)/wrong_pin.out
	@echo "the hand-off SDC check passes the generated copy and fails the helper's constraints and another register's pin"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_SDCS) \
                 $(HANDOFF)/lef/rxdll.lef \
                 $(foreach corner,$(CORNERS),$(HANDOFF)/lib/rxdll_$(corner).lib \
                   $(HANDOFF)/spef/rxdll_$(corner).spef $(HANDOFF)/spef/$(HANDOFF_BANK)_$(corner).spef) \
                 $(foreach edge,$(EDGES),$(HANDOFF)/pins/rxdll_$(edge).pins $(HANDOFF)/pins/$(HANDOFF_BANK)_$(edge).pins)

# Every file of the folder is listed, so a stray file shows too.
$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	@for file in $(HANDOFF_VIEWS); do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done
	cd $(HANDOFF) && find . -type f ! -name 'SHA256SUMS*' | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS.new
	mv $@.new $@
	@echo "handoff $(REVISION): $$(wc -l < $@) files in $(HANDOFF)"

handoff: $(HANDOFF)/SHA256SUMS

# The flow's stages that the hand-off reads, which several revisions share
handoff-sources: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_V) $(HANDOFF_TOP_GDS) \
                 $(HANDOFF_BANK_FINAL).odb $(HANDOFF_BANK_FINAL).def $(HANDOFF_BANK_FINAL).v $(HANDOFF_BANK_FINAL).gds \
                 $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef $(HANDOFF_PDN).odb $(HANDOFF_TOP_ABSTRACT)
