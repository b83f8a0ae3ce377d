# ============================================================================
# top_rev_d.mk : revision D, a metal-only ECO on revision C with spares
# ============================================================================

.PHONY: rev-d-synth rev-d-need rev-d-plan rev-d-layout rev-d-gds rev-d-picture rev-d-masks rev-d-equiv \
        rev-d-scan-shift rev-d-flat-timing rev-d-signoff rev-d-check-targets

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

# ----------------------------------------------------------------------------
# Metal-only layout on revision C's layout with spares
# ----------------------------------------------------------------------------

REV_D_TOP_FINAL := $(REV_D_BUILD)/final/rxdll
REV_D_SIGNOFF   := $(BUILD)/signoff/rxdll_rev_d

# The stage reads the layout with spares by content and does not build it:
# make rev-c-spares-layout first, or point this at a copy. The plan is made
# first, and may also be given as a copy.
REV_D_START ?= $(REV_C_SPARES_FINAL)
REV_D_PLAN  ?= $(REV_D_TOP_PLAN)

# Layers of the changed nets, below the masks that the sign-off holds
REV_D_METAL_LAYERS ?= M2-M4
REV_D_HELD_LAYERS  := $(shell sed -n 's/^layers *= *\[\(.*\)\]/\1/p' signoff/rxdll_rev_d_layout.toml | tr -d '",')

rev-d-layout:  $(REV_D_TOP_FINAL).def $(REV_D_TOP_DIR)/masks.tsv $(REV_D_TOP_DIR)/metal.rpt
rev-d-gds:     $(REV_D_TOP_FINAL).gds
rev-d-picture: $(REV_D_TOP_DIR)/rev_d_picture.png
rev-d-masks:   $(REV_D_TOP_DIR)/masks.tsv
	@cat $<
rev-d-equiv:   $(REV_D_TOP_DIR)/equiv.pass

REV_D_METAL := flow/top/eco_metal.tcl flow/top/def_prune.py flow/top/eco_metal_route.tcl flow/top/eco_metal_final.tcl \
               flow/top/def_splice.py flow/top/def_nets.py $(TOP_SETTINGS) $(FLOW_COMMON) flow/top/scenes.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)

$(REV_D_TOP_DIR)/layout.sha256: $(REV_D_PLAN) FORCE
	@$(call write_if_changed,$(REV_D_TOP_DIR)/layers,echo "$(REV_D_METAL_LAYERS)")
	@$(call stamp,$@,$(REV_D_START).odb $(REV_D_PLAN) $(REV_D_METAL) $(REV_D_TOP_DIR)/layers)

# The netlist edit on the database with spares, the nets that lost a pin
# cut back to the pins they keep, routing of the changed nets in a scratch
# session from that DEF, the routed nets spliced into it, and the final
# views read back from that
$(REV_D_TOP_FINAL).def: $(REV_D_TOP_DIR)/layout.sha256
	$(call layout,flow/top/eco_metal.tcl,$(REV_D_TOP_DIR)/metal_edit,IN=$(REV_D_START) PLAN=$(REV_D_PLAN) $(TOP_SCENES) \
	  NETS=$(REV_D_TOP_DIR)/metal_nets.txt SPARES=$(REV_D_TOP_DIR)/metal_spares.tsv HELD=$(REV_D_TOP_DIR)/metal_held.txt \
	  PINS=$(REV_D_TOP_DIR)/metal_pins.txt)
	python3 flow/top/def_prune.py --def $(REV_D_TOP_DIR)/metal_edit.def --pins $(REV_D_TOP_DIR)/metal_pins.txt \
	  --held $(REV_D_HELD_LAYERS) --out $(REV_D_TOP_DIR)/metal_pruned.def --report $(REV_D_TOP_DIR)/metal_pruned.tsv
	$(call layout,flow/top/eco_metal_route.tcl,$(REV_D_TOP_DIR)/metal_route,IN=$(REV_D_TOP_DIR)/metal_pruned \
	  BANK_LEF=$(TOP_BANK_LEF) NETS=$(REV_D_TOP_DIR)/metal_nets.txt PRUNED=$(REV_D_TOP_DIR)/metal_pruned.tsv \
	  LAYERS=$(REV_D_METAL_LAYERS))
	@grep '^eco_metal_route: .* violations' $(REV_D_TOP_DIR)/metal_route.log
	python3 flow/top/def_splice.py --patched $(REV_D_TOP_DIR)/metal_pruned.def --routed $(REV_D_TOP_DIR)/metal_route.def \
	  --nets $(REV_D_TOP_DIR)/metal_nets.txt --pruned $(REV_D_TOP_DIR)/metal_pruned.tsv --out $(REV_D_TOP_DIR)/metal_spliced.def
	$(call layout,flow/top/eco_metal_final.tcl,$(REV_D_TOP_DIR)/metal_final,IN=$(REV_D_TOP_DIR)/metal_spliced \
	  START=$(REV_D_START) $(TOP_SCENES) FINAL=$(REV_D_TOP_FINAL) NETS=$(REV_D_TOP_DIR)/metal_nets.txt \
	  HELD=$(REV_D_TOP_DIR)/metal_held.txt SPARES=$(REV_D_TOP_DIR)/metal_spares.tsv PRUNED=$(REV_D_TOP_DIR)/metal_pruned.tsv \
	  REPORT=$(REV_D_TOP_DIR)/metal_timing.rpt)
	@cat $(REV_D_TOP_DIR)/metal_timing.rpt

$(REV_D_TOP_FINAL).odb $(REV_D_TOP_FINAL).v: $(REV_D_TOP_FINAL).def ;

# Wires and vias by layer against the start: fails if a held mask changed or
# a net outside the ECO did
$(REV_D_TOP_DIR)/masks.tsv: $(REV_D_TOP_FINAL).def flow/top/def_compare.py flow/top/def_nets.py
	python3 flow/top/def_compare.py --start $(REV_D_START).def --final $< --nets $(REV_D_TOP_DIR)/metal_nets.txt \
	  --held $(REV_D_HELD_LAYERS) --out $@.new
	@mv $@.new $@

$(REV_D_TOP_DIR)/metal.rpt: $(REV_D_TOP_DIR)/masks.tsv
	@{ cat $(REV_D_TOP_DIR)/metal_timing.rpt; echo; sed 's/^/spares: /' $(REV_D_TOP_DIR)/metal_spares.tsv; echo; \
	  sed 's/^/pruned: /' $(REV_D_TOP_DIR)/metal_pruned.tsv; echo; sed 's/^/masks: /' $<; } > $@
	@cat $@

# A compare of a DEF whose M6 wire moved, and of one with a net outside the
# list changed, must fail.
DEF_COMPARE_CASE := tests/cases/def_compare

.PHONY: test-def-compare
test-def-compare:
	@mkdir -p $(BUILD)/tests
	@python3 flow/top/def_compare.py --start $(DEF_COMPARE_CASE)_start.def --final $(DEF_COMPARE_CASE)_good.def \
	  --nets $(DEF_COMPARE_CASE)_nets.txt --held M6 V6 --out $(BUILD)/tests/def_compare_good.tsv \
	  > $(BUILD)/tests/def_compare_good.log || { cat $(BUILD)/tests/def_compare_good.log; exit 1; }
	@for bad in held stranger; do \
	  if python3 flow/top/def_compare.py --start $(DEF_COMPARE_CASE)_start.def --final $(DEF_COMPARE_CASE)_$$bad.def \
	    --nets $(DEF_COMPARE_CASE)_nets.txt --held M6 V6 --out $(BUILD)/tests/def_compare_$$bad.tsv \
	    > $(BUILD)/tests/def_compare_$$bad.log 2>&1; then echo "def_compare passed the $$bad case"; exit 1; fi; \
	done
	@grep -q 'held layer M6 changed on 1 nets' $(BUILD)/tests/def_compare_held.log
	@grep -q '1 nets outside the ECO changed: other' $(BUILD)/tests/def_compare_stranger.log
	@echo "def_compare passes the ECO's own change and fails a moved M6 wire and a changed net outside the list"

# The cut of a net back to the pins it keeps: branches to lost pins go
# down to the held layers, whose wiring stays; a net below them loses its
# wiring whole; a pin that the wiring does not reach leaves the net to the
# router; a path that the cut cannot read fails.
DEF_PRUNE_CASE := tests/cases/def_prune
DEF_PRUNE_HELD := M6 V6 M7 V7 M8 V8 M9

.PHONY: test-def-prune
test-def-prune:
	@mkdir -p $(BUILD)/tests
	@python3 flow/top/def_prune.py --def $(DEF_PRUNE_CASE).def --pins $(DEF_PRUNE_CASE)_pins.txt --held $(DEF_PRUNE_HELD) \
	  --out $(BUILD)/tests/def_prune.def --report $(BUILD)/tests/def_prune.tsv > $(BUILD)/tests/def_prune.log 2>&1 \
	  || { cat $(BUILD)/tests/def_prune.log; exit 1; }
	@grep -q -P '^credit\t23\t6\t5\t1\tyes$$' $(BUILD)/tests/def_prune.tsv || \
	  { echo "def_prune: credit not cut to 17 elements with its held wiring whole and the pad under its stub"; cat $(BUILD)/tests/def_prune.tsv; exit 1; }
	@grep -q -P '^low\t6\t6\t0\t0\tno$$' $(BUILD)/tests/def_prune.tsv || \
	  { echo "def_prune: low, below the held layers, not left to be routed anew"; cat $(BUILD)/tests/def_prune.tsv; exit 1; }
	@printf 'lost credit\nlost low\n' > $(BUILD)/tests/def_prune_nets.txt
	@python3 flow/top/def_compare.py --start $(DEF_PRUNE_CASE).def --final $(BUILD)/tests/def_prune.def \
	  --nets $(BUILD)/tests/def_prune_nets.txt --held $(DEF_PRUNE_HELD) --out $(BUILD)/tests/def_prune_masks.tsv \
	  > $(BUILD)/tests/def_prune_masks.log 2>&1 || { cat $(BUILD)/tests/def_prune_masks.log; exit 1; }
	@python3 flow/top/def_prune.py --def $(DEF_PRUNE_CASE).def --pins $(DEF_PRUNE_CASE)_pins_unreached.txt \
	  --held $(DEF_PRUNE_HELD) --out $(BUILD)/tests/def_prune_unreached.def --report $(BUILD)/tests/def_prune_unreached.tsv \
	  > $(BUILD)/tests/def_prune_unreached.log 2>&1 || { cat $(BUILD)/tests/def_prune_unreached.log; exit 1; }
	@grep -q -P '^credit\t23\t\d+\t5\t\d+\tno$$' $(BUILD)/tests/def_prune_unreached.tsv || \
	  { echo "def_prune: a pin that no wire reaches was not reported"; cat $(BUILD)/tests/def_prune_unreached.tsv; exit 1; }
	@if python3 flow/top/def_prune.py --def $(DEF_PRUNE_CASE)_taper.def --pins $(DEF_PRUNE_CASE)_pins.txt \
	  --held $(DEF_PRUNE_HELD) --out $(BUILD)/tests/def_prune_taper.def --report $(BUILD)/tests/def_prune_taper.tsv \
	  > $(BUILD)/tests/def_prune_taper.log 2>&1; then echo "def_prune read a path with TAPER"; exit 1; fi
	@grep -q 'token TAPER not handled' $(BUILD)/tests/def_prune_taper.log
	@echo "def_prune cuts lost branches down to the held layers, clears a net below them, leaves an unreached pin to the router and fails an unread path"

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

$(REV_D_TOP_DIR)/gds.sha256: $(REV_D_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(REV_D_TOP_FINAL).def $(TOP_BANK_GDS) $(TOP_BANK_LEF) flow/top/stream.py)

$(REV_D_TOP_FINAL).gds: $(REV_D_TOP_DIR)/gds.sha256
	python3 flow/top/stream.py --def $(REV_D_TOP_FINAL).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_LEF) $(TOP_BANK_LEF) --cells $(TOP_KIT_GDS) --block rxdll_bank $(TOP_BANK_GDS) --allow-empty "^fakeram_256x64$$" \
	  --out $@ > $(REV_D_TOP_FINAL).stream.log 2>&1 || { cat $(REV_D_TOP_FINAL).stream.log; exit 1; }
	@cat $(REV_D_TOP_FINAL).stream.log

# Picture of the spares taken and the nets routed again
$(REV_D_TOP_DIR)/rev_d_picture.png: $(REV_D_TOP_FINAL).def flow/top/eco_metal_picture.tcl
	DEF=$(REV_D_TOP_FINAL).def BANK_LEF=$(TOP_BANK_LEF) NETS=$(REV_D_TOP_DIR)/metal_nets.txt \
	  SPARES=$(REV_D_TOP_DIR)/metal_spares.tsv RESOLUTION=0.02 PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash flow/top/eco_metal_picture.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	convert $@ -colors 16 PNG8:$@

# ----------------------------------------------------------------------------
# Checks of revision D
# ----------------------------------------------------------------------------

# The layout netlist against revision D's RTL, with the sign-off
# synthesis's stages as hints. The layout keeps revision C's six
# lines_waiting registers, which the new synthesis names otherwise, so the
# stages' register ladder is first pointed at the layout's instances.
$(REV_D_TOP_DIR)/equiv.sha256: $(REV_D_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(REV_D_TOP_FINAL).v $(REV_D_TOP_RTL) $(PROVE_FILES) $(REV_D_LIKE_NETLIST) tools/ladder_names.py)

$(REV_D_TOP_DIR)/equiv.pass: $(REV_D_TOP_DIR)/equiv.sha256
	@rm -f $@
	python3 tools/ladder_names.py --stages $(REV_D_LIKE_SYNTH)/stages --netlist $(REV_D_TOP_FINAL).v \
	  --out $(REV_D_TOP_DIR)/equiv_stages
	$(call prove,rxdll,$(REV_D_TOP_FINAL).v,$(REV_D_TOP_DIR)/equiv,$(REV_D_TOP_RTL),core_clk ring_clk,$(REV_D_TOP_DIR)/equiv_stages,rxdll_bank)
	@cp $(REV_D_TOP_DIR)/equiv.sha256 $@

# Shift through every chain of revision D's layout
rev-d-scan-shift: $(REV_D_TOP_FINAL).def
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_STAGE=$(REV_D_TOP_FINAL).def SCAN_TOP_NETLIST=$(REV_D_TOP_FINAL).v \
	  SCAN_BANK_STAGE=$(BANK_FINAL).odb SCAN_BANK_NETLIST=$(BANK_FINAL).v SCAN_DIR=$(REV_D_BUILD)/scan

rev-d-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=signoff SIGNOFF_TOP=$(REV_D_SIGNOFF) \
	  FLAT_DIR=$(REV_D_BUILD)/flat

rev-d-signoff: $(REV_D_TOP_FINAL).gds $(REV_D_TOP_DIR)/masks.tsv $(REV_D_LIKE_NETLIST)
	signoff run signoff/rxdll_rev_d.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REV_D_SIGNOFF)

rev-d-check-targets:
	@$(MAKE) --no-print-directory check-targets SIGNOFF_TOP=$(REV_D_SIGNOFF) CHECKS=$(REV_D_BUILD)/checks
