# ============================================================================
# handoff.mk : hand-off views of both levels, by revision
# ============================================================================

.PHONY: handoff test-pin-order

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
                  $(foreach sdc,rxdll_func rxdll_shift $(HANDOFF_BANK)_func $(HANDOFF_BANK)_shift,$(HANDOFF)/sdc/$(sdc).sdc) \
                  $(HANDOFF)/sdc/$(HANDOFF_BANK)_views.sdc $(HANDOFF)/power/rxdll_bumps.txt

copy_view = mkdir -p $(dir $2) && cp $1 $2

$(HANDOFF)/gds/rxdll.gds:          $(HANDOFF_TOP_GDS) ; @$(call copy_view,$<,$@)
$(HANDOFF)/gds/$(HANDOFF_BANK).gds:   $(HANDOFF_BANK_FINAL).gds ; @$(call copy_view,$<,$@)
$(HANDOFF)/netlist/rxdll.v:          $(HANDOFF_TOP_V) ; @$(call copy_view,$<,$@)
$(HANDOFF)/netlist/$(HANDOFF_BANK).v: $(HANDOFF_BANK_FINAL).v ; @$(call copy_view,$<,$@)
$(HANDOFF)/lef/$(HANDOFF_BANK).lef:   $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef ; @$(call copy_view,$<,$@)
$(HANDOFF)/lib/$(HANDOFF_BANK)_%.lib: $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef
	@$(call copy_view,$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$*.lib,$@)
$(HANDOFF)/sdc/%.sdc:                constraints/%.sdc ; @$(call copy_view,$<,$@)

# The ECOs leave the power grid alone, so revisions A to D take the bump
# sites of the flow's grid, and revision E those of its own.
$(HANDOFF)/power/rxdll_bumps.txt:    $(HANDOFF_PDN).odb ; @$(call copy_view,$(HANDOFF_PDN).bumps,$@)

# The bank's views are written one corner a session, each from its own copy
# of the SDC, and the copies must agree.
$(HANDOFF)/sdc/$(HANDOFF_BANK)_views.sdc: $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK).lef
	@for corner in $(CORNERS); do \
	  cmp -s $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_slow.sdc $(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_$$corner.sdc || \
	    { echo "handoff: the bank's view SDC of $$corner differs from that of slow"; exit 1; }; \
	done
	@$(call copy_view,$(HANDOFF_BANK_DIR)/$(HANDOFF_BANK)_slow.sdc,$@)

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

$(HANDOFF)/sdc/rxdll_views.sdc: $(foreach corner,$(CORNERS),$(HANDOFF)/lib/rxdll_$(corner).lib)
	@for corner in $(CORNERS); do \
	  cmp -s $(HANDOFF_WORK)/rxdll_views_slow.sdc $(HANDOFF_WORK)/rxdll_views_$$corner.sdc || \
	    { echo "handoff: the top's view SDC of $$corner differs from that of slow"; exit 1; }; \
	done
	@$(call copy_view,$(HANDOFF_WORK)/rxdll_views_slow.sdc,$@)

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

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF_COPIES) \
                 $(HANDOFF)/lef/rxdll.lef $(HANDOFF)/sdc/rxdll_views.sdc \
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
