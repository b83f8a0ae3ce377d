# ============================================================================
# top_rev_c.mk : revision C's ECO on revision B's routed top
# ============================================================================

.PHONY: rev-c-synth rev-c-plan rev-c-layout rev-c-gds rev-c-picture rev-c-equiv rev-c-scan-shift \
        rev-c-flat-timing rev-c-signoff rev-c-check-targets rev-c-same-cone

REV_C_TOP_RTL      = $(REV_C_SRC)/rtl/rxdll_pkg.sv $(filter-out $(REV_C_SRC)/rtl/rxdll_pkg.sv,$(sort $(wildcard $(REV_C_SRC)/rtl/*.sv)))
REV_C_TOP_SYNTH   := $(REV_C_BUILD)/synth
REV_C_TOP_NETLIST := $(REV_C_TOP_SYNTH)/rxdll.v
REV_C_TOP_DIR     := $(REV_C_BUILD)/top
REV_C_TOP_PLAN    := $(REV_C_TOP_DIR)/plan.tcl
REV_C_TOP_FINAL   := $(REV_C_BUILD)/final/rxdll
REV_C_TOP_PREFIX  := rev_c_
REV_C_SETTINGS    := flow/top/rev_c_settings.tcl
REV_C_SIGNOFF     := $(BUILD)/signoff/rxdll_rev_c

# Fallback: 1 places the read control again with the new cells, every other
# cell held, and 0 locks every cell of revision B. The plan's trials decide
# it, and the stage judges timing at global route either way. With the
# base locked, revision C missed setup at global route (run record
# "Revision C ECO plan").
REV_C_REPLACE ?= 1

# A setup limit in ps at global route, below which detailed routing is not
# started, in place of the settings' own. Empty keeps the settings' limit.
REV_C_ROUTE_SETUP_LIMIT ?=

rev-c-synth:   $(REV_C_TOP_NETLIST)
rev-c-plan:    $(REV_C_TOP_DIR)/plan.rpt $(REV_C_TOP_DIR)/plan_replace.rpt
rev-c-layout:  $(REV_C_TOP_FINAL).def
rev-c-gds:     $(REV_C_TOP_FINAL).gds
rev-c-picture: $(REV_C_TOP_DIR)/rev_c_picture.png
rev-c-equiv:   $(REV_C_TOP_DIR)/equiv.pass

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, as the base top's
# ----------------------------------------------------------------------------

$(REV_C_TOP_SYNTH)/inputs.sha256: $(REV_C_SRC)/patched $(TOP_BANK_LEF) FORCE
	@$(call stamp,$@,$(REV_C_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_COMMON) $(TOP_BANK_LIB))

$(REV_C_TOP_NETLIST): $(REV_C_TOP_SYNTH)/inputs.sha256
	$(call synthesize,rxdll,$(REV_C_TOP_SYNTH),$(TOP_SDC),$(REV_C_TOP_RTL),rxdll_bank $(TOP_BANK_LIB))

# ----------------------------------------------------------------------------
# The sign-off's synthesis: the same RTL, with the credit decode's data sum
# built as revision B's synthesis built it
# ----------------------------------------------------------------------------

# Built anew, the credit decode's data sum (11 bits, a sum of 17 rows, whose
# source revision C does not change) comes out as another adder tree than
# the one that the layout keeps from revision B, and the sign-off's equiv
# left six of its registers undecided against that netlist (run record
# "Revision C, sign-off"). This second synthesis of the same RTL builds that
# one operator as revision B's synthesis did, from the lines of revision B's
# choices file that name it, and every other operator anew. It is the
# sign-off's files.synth and guides make rev-c-equiv. The ECO is still
# planned from the first synthesis: planned from this one, it ended 35 ps
# short at global route (run record "Revision C, equivalence").
REV_C_LIKE_OPERATORS := ceafa51bd033f691
REV_C_LIKE_SYNTH     := $(REV_C_BUILD)/synth_like
REV_C_LIKE_NETLIST   := $(REV_C_LIKE_SYNTH)/rxdll.v
REV_C_SYNTH_LIKE     := $(REV_C_LIKE_SYNTH)/like.txt

rev-c-synth: $(REV_C_LIKE_NETLIST)

$(REV_C_SYNTH_LIKE): $(ECO_TOP_NETLIST) tools/select_choices.py
	@mkdir -p $(dir $@)
	python3 tools/select_choices.py --choices $(ECO_TOP_SYNTH)/choices.txt --operators $(REV_C_LIKE_OPERATORS) --out $@

$(REV_C_LIKE_SYNTH)/inputs.sha256: $(REV_C_SRC)/patched $(TOP_BANK_LEF) $(REV_C_SYNTH_LIKE) FORCE
	@$(call stamp,$@,$(REV_C_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FLOW_COMMON) $(TOP_BANK_LIB) $(REV_C_SYNTH_LIKE))

$(REV_C_LIKE_NETLIST): $(REV_C_LIKE_SYNTH)/inputs.sha256
	$(call synthesize,rxdll,$(REV_C_LIKE_SYNTH),$(TOP_SDC),$(REV_C_TOP_RTL),rxdll_bank $(TOP_BANK_LIB),$(REV_C_SYNTH_LIKE))

# ----------------------------------------------------------------------------
# Plan: changed cones, and a trial of them on revision B's routed top
# ----------------------------------------------------------------------------

# Changed ends are found against revision B's synthesized netlist. Revision
# B's layout keeps the net names of neither synthesis, so the cones reuse
# the gates of its layout netlist, which is simulated for that.
REV_C_MODULE := $(shell sed -n 's/^set eco_replace_module *//p' $(REV_C_SETTINGS))

$(REV_C_TOP_DIR)/plan.sha256: $(REV_C_TOP_NETLIST) $(ECO_TOP_FINAL).def FORCE
	@$(call stamp,$@,$(REV_C_TOP_NETLIST) $(ECO_TOP_NETLIST) $(ECO_TOP_FINAL).v flow/top/eco_cones.py \
	  scripts/scan_shift.py $(TOP_SETTINGS) $(REV_C_SETTINGS))

$(REV_C_TOP_PLAN): $(REV_C_TOP_DIR)/plan.sha256
	python3 flow/top/eco_cones.py --base $(ECO_TOP_NETLIST) --patched $(REV_C_TOP_NETLIST) --layout $(ECO_TOP_FINAL).v \
	  --models $(ECO_CONE_MODELS) --liberty $(ECO_CONE_LIBERTY) --inverter INVx1_ASAP7_75t_R --top rxdll \
	  --reuse layout --group '$(shell sed -n 's/^set eco_credit_cells *//p' $(TOP_SETTINGS))' --group-by-name \
	  --replace-group $(REV_C_MODULE) --prefix $(REV_C_TOP_PREFIX) --out $@ \
	  > $(REV_C_TOP_DIR)/plan.log 2>&1 || { cat $(REV_C_TOP_DIR)/plan.log; exit 1; }
	@cat $(REV_C_TOP_DIR)/plan.log

# Each trial lays the cones as the stage does and stops at global route,
# once with the base locked and once with the fallback.
REV_C_LAYOUT := $(ECO_TOP_FINAL).odb flow/top/eco_function.tcl $(REV_C_SETTINGS) $(TOP_TIMING) $(REV_C_HOOK)
REV_C_RUN     = IN=$(ECO_TOP_FINAL) PLAN=$(REV_C_TOP_PLAN) PREFIX=$(REV_C_TOP_PREFIX) ECO_SETTINGS=$(REV_C_SETTINGS) \
                $(TOP_SCENES) LAYOUT_HOOK=$(REV_C_HOOK)

$(REV_C_TOP_DIR)/trial.sha256: $(REV_C_TOP_PLAN) FORCE
	@$(call stamp,$@,$(REV_C_TOP_PLAN) $(REV_C_LAYOUT))

$(REV_C_TOP_DIR)/plan.rpt: $(REV_C_TOP_DIR)/trial.sha256
	$(call layout,flow/top/eco_function.tcl,$(REV_C_TOP_DIR)/trial,$(REV_C_RUN) REPLACE=0 PLAN_REPORT=$@)
	@grep -v '^end ' $@

$(REV_C_TOP_DIR)/plan_replace.rpt: $(REV_C_TOP_DIR)/trial.sha256
	$(call layout,flow/top/eco_function.tcl,$(REV_C_TOP_DIR)/trial_replace,$(REV_C_RUN) REPLACE=1 PLAN_REPORT=$@)
	@grep -v '^end ' $@

# ----------------------------------------------------------------------------
# Layout on revision B's routed top, and its GDS
# ----------------------------------------------------------------------------

# The fallback's setting is part of the stage's inputs.
$(REV_C_TOP_DIR)/layout.sha256: $(REV_C_TOP_PLAN) FORCE
	@$(call write_if_changed,$(REV_C_TOP_DIR)/options,\
	  printf 'REPLACE=%s\nROUTE_SETUP_LIMIT=%s\n' "$(REV_C_REPLACE)" "$(REV_C_ROUTE_SETUP_LIMIT)")
	@$(call stamp,$@,$(REV_C_TOP_PLAN) $(REV_C_LAYOUT) $(REV_C_TOP_DIR)/options flow/top/eco_fix.tcl \
	  flow/top/eco_frozen.py)

# The ECO, then repair of its own cells where the routed wires still miss,
# then the exceptions of the sign-off's frozen start, from the start's DEF
# and the stage's own
$(REV_C_TOP_FINAL).def: $(REV_C_TOP_DIR)/layout.sha256
	$(call layout,flow/top/eco_function.tcl,$(REV_C_TOP_DIR)/eco_function,$(REV_C_RUN) REPLACE=$(REV_C_REPLACE) \
	  ROUTE_SETUP_LIMIT=$(REV_C_ROUTE_SETUP_LIMIT) FINAL=$(REV_C_TOP_FINAL) REPORT=$(REV_C_TOP_DIR)/eco_function.rpt)
	$(call layout,flow/top/eco_fix.tcl,$(REV_C_TOP_DIR)/eco_fix,IN=$(REV_C_TOP_DIR)/eco_function PLAN=$(REV_C_TOP_PLAN) PREFIX=$(REV_C_TOP_PREFIX) \
	  ECO_SETTINGS=$(REV_C_SETTINGS) $(TOP_SCENES) LAYOUT_HOOK=$(REV_C_HOOK) FINAL=$(REV_C_TOP_FINAL) \
	  REPORT=$(REV_C_TOP_DIR)/eco_function.rpt)
	@grep '^eco_function: \|^eco_fix: ' $(REV_C_TOP_DIR)/eco_function.rpt
	python3 flow/top/eco_frozen.py --start $(ECO_TOP_FINAL).def --final $@ --out $(REV_C_TOP_DIR)/frozen.toml

$(REV_C_TOP_DIR)/gds.sha256: $(REV_C_TOP_FINAL).def $(TOP_BANK_GDS) FORCE
	@$(call stamp,$@,$(REV_C_TOP_FINAL).def $(TOP_BANK_GDS) $(TOP_BANK_LEF) flow/top/stream.py)

$(REV_C_TOP_FINAL).gds: $(REV_C_TOP_DIR)/gds.sha256
	python3 flow/top/stream.py --def $(REV_C_TOP_FINAL).def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_LEF) $(TOP_BANK_LEF) --cells $(TOP_KIT_GDS) --block rxdll_bank $(TOP_BANK_GDS) --allow-empty "^fakeram_256x64$$" \
	  --out $@ > $(REV_C_TOP_FINAL).stream.log 2>&1 || { cat $(REV_C_TOP_FINAL).stream.log; exit 1; }
	@cat $(REV_C_TOP_FINAL).stream.log

# Picture of the reader's end of the spine with the ECO's cells
$(REV_C_TOP_DIR)/rev_c_picture.png: $(REV_C_TOP_FINAL).def flow/top/eco_function_picture.tcl
	DEF=$(REV_C_TOP_FINAL).def BANK_LEF=$(TOP_BANK_LEF) REPORT=$(REV_C_TOP_DIR)/eco_function.rpt PLAN=$(REV_C_TOP_PLAN) \
	  AREA=added RESOLUTION=0.08 PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash flow/top/eco_function_picture.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	convert $@ -colors 16 PNG8:$@

# ----------------------------------------------------------------------------
# Checks of revision C
# ----------------------------------------------------------------------------

# The layout netlist against the patched RTL. The banks are compared at
# their pins, and both clocks are listed.
$(REV_C_TOP_DIR)/equiv.sha256: $(REV_C_TOP_FINAL).def $(REV_C_LIKE_NETLIST) FORCE
	@$(call stamp,$@,$(REV_C_TOP_FINAL).v $(REV_C_TOP_RTL) $(PROVE_FILES) $(REV_C_LIKE_NETLIST))

$(REV_C_TOP_DIR)/equiv.pass: $(REV_C_TOP_DIR)/equiv.sha256
	@rm -f $@
	$(call prove,rxdll,$(REV_C_TOP_FINAL).v,$(REV_C_TOP_DIR)/equiv,$(REV_C_TOP_RTL),core_clk ring_clk,$(REV_C_LIKE_SYNTH)/stages,rxdll_bank)
	@cp $(REV_C_TOP_DIR)/equiv.sha256 $@

# The credit decode's data sum, which revision C does not change, keeps
# revision B's cells and nets in the layout, and its source is the same, so
# its equivalence rests on revision B's proof of that cone.
REV_C_SAME_CONE := '^u_reader\.u_credit_decode\.freed_data\['

rev-c-same-cone: $(REV_C_TOP_FINAL).def $(REV_C_SRC)/patched $(ECO_SRC)/patched
	@python3 scripts/check_same_cone.py --netlist $(REV_C_TOP_FINAL).v --reference $(ECO_TOP_FINAL).v \
	  --registers $(REV_C_SAME_CONE) --source $(REV_C_SRC)/rtl/rxdll_credit_decode.sv \
	  --reference-source $(ECO_SRC)/rtl/rxdll_credit_decode.sv

# Shift through every chain of revision C's layout, the changed ones
# included, with the bank's final netlist
rev-c-scan-shift: $(REV_C_TOP_FINAL).def
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_STAGE=$(REV_C_TOP_FINAL).def SCAN_TOP_NETLIST=$(REV_C_TOP_FINAL).v \
	  SCAN_BANK_STAGE=$(BANK_FINAL).odb SCAN_BANK_NETLIST=$(BANK_FINAL).v SCAN_DIR=$(REV_C_BUILD)/scan

# Flat timing on revision C's sign-off run and the bank's, in func and shift
rev-c-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_SOURCE=signoff SIGNOFF_TOP=$(REV_C_SIGNOFF) \
	  FLAT_DIR=$(REV_C_BUILD)/flat

rev-c-signoff: $(REV_C_TOP_FINAL).gds $(REV_C_LIKE_NETLIST)
	signoff run signoff/rxdll_rev_c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REV_C_SIGNOFF)

# The targets that the sign-off does not judge, on revision C's run
rev-c-check-targets:
	@$(MAKE) --no-print-directory check-targets SIGNOFF_TOP=$(REV_C_SIGNOFF) CHECKS=$(REV_C_BUILD)/checks
