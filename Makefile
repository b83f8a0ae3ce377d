# ============================================================================
# Makefile : Narok-RXDLL build by stage
# ============================================================================

BUILD   ?= build
THREADS ?= 8
export THREADS

.DELETE_ON_ERROR:
.PHONY: FORCE synth-bank floorplan-bank pdn-bank scan-bank place-bank equiv-bank abstract-bank \
        cts-bank route-bank eco-bank gds-bank final-bank picture-bank signoff-bank \
        check-floorplan-bank test-check-floorplan test-model function-bank function-top early-bank \
        early-top pictures bench-directed bench-faults directed-misses directed-mends bench-power-up trace-reader bench-bank proof-credit-decode ci signoff layouts \
        bank-signoff-and-layouts top-signoffs flat-timings handoffs

include tools/tools.mk
include tools/sim.mk

# A stage reruns only when the content of its inputs changes. Its stamp holds
# their sums and is rewritten only when a sum differs. The hand-offs of
# several revisions are built by makes side by side that reach the same
# stages, so every recipe that two of them can both run writes through a
# temporary file of its own, never one of a fixed name.
# $(call settle,NEW,FILE): the temporary file NEW replaces FILE if it differs
settle = { cmp -s $1 $2 && rm $1 || mv $1 $2; }
# $(call write_if_changed,FILE,COMMAND): FILE takes COMMAND's output if it differs
write_if_changed = mkdir -p $(dir $1) && new=$$(mktemp $1.XXXXXX) && $2 > $$new && $(call settle,$$new,$1)
stamp = $(call write_if_changed,$1,sha256sum $2)

FLOW_COMMON := flow/common/kit.tcl

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------

BANK_RTL      ?= rtl/rxdll_pkg.sv rtl/rxdll_segment_decode.sv rtl/rxdll_sram.sv \
                 rtl/rxdll_clock_gate.sv $(sort $(wildcard rtl/rxdll_bank_*.sv)) rtl/rxdll_bank.sv
BANK_SDC      ?= constraints/rxdll_bank_func.sdc
BANK_SHIFT_SDC ?= constraints/rxdll_bank_shift.sdc
BANK_SETTINGS := flow/bank/settings.tcl
BANK_SYNTH    := $(BUILD)/bank/synth
BANK_DIR      := $(BUILD)/bank
BANK_NETLIST  := $(BANK_SYNTH)/rxdll_bank.v
BANK_LAYOUT   := $(BANK_SETTINGS) $(FLOW_COMMON) $(BANK_SDC)
BANK_FINAL    := $(BANK_DIR)/final/rxdll_bank
BANK_TIMING   := flow/bank/timing.tcl $(BANK_SHIFT_SDC)
BANK_MODES    := SDC=$(BANK_SDC) SHIFT_SDC=$(BANK_SHIFT_SDC)

synth-bank:     $(BANK_NETLIST)
floorplan-bank: $(BANK_DIR)/1_floorplan.odb
pdn-bank:       $(BANK_DIR)/2_pdn.odb
scan-bank:      $(BANK_DIR)/3_scan.odb
place-bank:     $(BANK_DIR)/4_place.odb
equiv-bank:     $(BANK_DIR)/equiv.pass
cts-bank:       $(BANK_DIR)/5_cts.odb
route-bank:     $(BANK_DIR)/6_route.odb
eco-bank:       $(BANK_FINAL).odb
gds-bank:       $(BANK_FINAL).gds
abstract-bank:  $(BANK_DIR)/rxdll_bank.lef
final-bank:     $(BANK_FINAL).gds $(BANK_DIR)/rxdll_bank.lef

# Synthesis
$(BANK_SYNTH)/inputs.sha256: FORCE
	@$(call stamp,$@,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl $(FLOW_COMMON))

$(BANK_NETLIST): $(BANK_SYNTH)/inputs.sha256
	$(call synthesize,rxdll_bank,$(BANK_SYNTH),$(BANK_SDC),$(BANK_RTL),)

# Floorplan
$(BANK_DIR)/1_floorplan.sha256: $(BANK_NETLIST) FORCE
	@$(call stamp,$@,$(BANK_NETLIST) flow/bank/floorplan.tcl $(BANK_LAYOUT))

$(BANK_DIR)/1_floorplan.odb: $(BANK_DIR)/1_floorplan.sha256
	$(call layout,flow/bank/floorplan.tcl,$(BANK_DIR)/1_floorplan,NETLIST=$(BANK_NETLIST) SDC=$(BANK_SDC))

# Power grid
$(BANK_DIR)/2_pdn.sha256: $(BANK_DIR)/1_floorplan.odb FORCE
	@$(call stamp,$@,$(BANK_DIR)/1_floorplan.odb flow/bank/pdn.tcl $(BANK_LAYOUT))

$(BANK_DIR)/2_pdn.odb: $(BANK_DIR)/2_pdn.sha256
	$(call layout,flow/bank/pdn.tcl,$(BANK_DIR)/2_pdn,IN=$(BANK_DIR)/1_floorplan)

# Scan flops
$(BANK_DIR)/3_scan.sha256: $(BANK_DIR)/2_pdn.odb FORCE
	@$(call stamp,$@,$(BANK_DIR)/2_pdn.odb flow/bank/scan.tcl $(BANK_LAYOUT))

$(BANK_DIR)/3_scan.odb: $(BANK_DIR)/3_scan.sha256
	$(call layout,flow/bank/scan.tcl,$(BANK_DIR)/3_scan,IN=$(BANK_DIR)/2_pdn)

# Placement
$(BANK_DIR)/4_place.sha256: $(BANK_DIR)/3_scan.odb FORCE
	@$(call stamp,$@,$(BANK_DIR)/3_scan.odb flow/bank/place.tcl $(BANK_LAYOUT))

$(BANK_DIR)/4_place.odb: $(BANK_DIR)/4_place.sha256
	$(call layout,flow/bank/place.tcl,$(BANK_DIR)/4_place,IN=$(BANK_DIR)/3_scan SDC=$(BANK_SDC))

# Clock tree and repair at both corners and modes
$(BANK_DIR)/5_cts.sha256: $(BANK_DIR)/4_place.odb FORCE
	@$(call stamp,$@,$(BANK_DIR)/4_place.odb flow/bank/cts.tcl $(BANK_TIMING) $(BANK_LAYOUT))

$(BANK_DIR)/5_cts.odb: $(BANK_DIR)/5_cts.sha256
	$(call layout,flow/bank/cts.tcl,$(BANK_DIR)/5_cts,IN=$(BANK_DIR)/4_place $(BANK_MODES))

# Routing, fill, netlist and parasitics
$(BANK_DIR)/6_route.sha256: $(BANK_DIR)/5_cts.odb FORCE
	@$(call stamp,$@,$(BANK_DIR)/5_cts.odb flow/bank/route.tcl $(BANK_TIMING) $(BANK_LAYOUT))

$(BANK_DIR)/6_route.odb: $(BANK_DIR)/6_route.sha256
	$(call layout,flow/bank/route.tcl,$(BANK_DIR)/6_route,IN=$(BANK_DIR)/5_cts $(BANK_MODES))

# Hold mending on the routed database, then the final database
$(BANK_DIR)/7_eco.sha256: $(BANK_DIR)/6_route.odb FORCE
	@$(call stamp,$@,$(BANK_DIR)/6_route.odb flow/bank/eco.tcl $(BANK_TIMING) $(BANK_LAYOUT))

$(BANK_FINAL).odb: $(BANK_DIR)/7_eco.sha256
	$(call layout,flow/bank/eco.tcl,$(BANK_FINAL),IN=$(BANK_DIR)/6_route $(BANK_MODES))

# GDS of the final layout, with the kit's cells merged and the SRAMs left as
# black boxes, since the kit has no layout for them
KIT_DIR  := $(FLOW_HOME)/platforms/asap7
BANK_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(KIT_DIR)/lef/fakeram_256x64.lef
BANK_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_FINAL).gds: $(BANK_FINAL).odb flow/bank/stream.py
	python3 flow/bank/stream.py --def $(BANK_FINAL).def --top rxdll_bank --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(BANK_LEF) --gds $(BANK_GDS) --allow-empty 'fakeram_.*' --out $@ > $(BANK_FINAL).stream.log 2>&1 || \
	  { cat $(BANK_FINAL).stream.log; exit 1; }

# Equivalence of the last netlist with the RTL
$(BANK_DIR)/equiv.sha256: $(BANK_DIR)/4_place.odb FORCE
	@$(call stamp,$@,$(BANK_DIR)/4_place.v $(BANK_RTL) $(PROVE_FILES))

$(BANK_DIR)/equiv.pass: $(BANK_DIR)/equiv.sha256
	@rm -f $@
	$(call prove,rxdll_bank,$(BANK_DIR)/4_place.v,$(BANK_DIR)/equiv,$(BANK_RTL),core_clk,$(BANK_SYNTH)/stages)
	@cp $(BANK_DIR)/equiv.sha256 $@

# Views for the top, one session a corner
ABSTRACT_SOURCE ?= $(BANK_FINAL)

$(BANK_DIR)/abstract.sha256: $(ABSTRACT_SOURCE).odb FORCE
	@$(call stamp,$@,$(ABSTRACT_SOURCE).odb flow/bank/abstract.tcl $(BANK_LAYOUT))

$(BANK_DIR)/rxdll_bank.lef: $(BANK_DIR)/abstract.sha256
	$(call layout,flow/bank/abstract.tcl,$(BANK_DIR)/rxdll_bank,IN=$(ABSTRACT_SOURCE) SDC=$(BANK_SDC) CORNER=fast)
	@mv $(BANK_DIR)/rxdll_bank.log $(BANK_DIR)/rxdll_bank_fast.log
	$(call layout,flow/bank/abstract.tcl,$(BANK_DIR)/rxdll_bank,IN=$(ABSTRACT_SOURCE) SDC=$(BANK_SDC) CORNER=typical)
	@mv $(BANK_DIR)/rxdll_bank.log $(BANK_DIR)/rxdll_bank_typical.log
	$(call layout,flow/bank/abstract.tcl,$(BANK_DIR)/rxdll_bank,IN=$(ABSTRACT_SOURCE) SDC=$(BANK_SDC) CORNER=slow)
	@mv $(BANK_DIR)/rxdll_bank.log $(BANK_DIR)/rxdll_bank_slow.log

# Floorplan and scan targets of the placed bank
CHECK_BANK_FLOORPLAN = python3 scripts/check_floorplan.py --settings $(BANK_SETTINGS) \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --package rtl/rxdll_pkg.sv \
  --chains-constant BANK_SCAN_CHAINS --limits signoff/rxdll_bank.limits.toml

check-floorplan-bank: $(BANK_DIR)/4_place.odb
	$(CHECK_BANK_FLOORPLAN) --def $(BANK_DIR)/4_place.def

# Picture of the routed bank for the run records, named after its run
BANK_PICTURE ?= bank_routed

picture-bank: $(BANK_FINAL).gds
	@mkdir -p $(BUILD)/pictures
	$(call picture,$(BANK_FINAL).def,$(BUILD)/pictures/$(BANK_PICTURE).png,,0.08)
	cp $(BUILD)/pictures/$(BANK_PICTURE).png runs/

# Full sign-off of the bank, one run at a time on this machine
signoff-bank: $(BANK_FINAL).gds $(BANK_DIR)/rxdll_bank.lef
	signoff run signoff/rxdll_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxdll_bank

# The check must fail on the faulty layout, and on exactly the listed checks
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	@if $(CHECK_BANK_FLOORPLAN) --def tests/cases/floorplan_bad_bank.def > $(BUILD)/tests/floorplan_bad_bank.log; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; fi
	@sed -n 's/^check_floorplan: FAIL (\(.*\))$$/\1/p' $(BUILD)/tests/floorplan_bad_bank.log | tr -d ' ' | tr ',' '\n' \
	  > $(BUILD)/tests/floorplan_bad_bank.failed
	@grep -v '^#' tests/cases/floorplan_bad_bank.expect | diff - $(BUILD)/tests/floorplan_bad_bank.failed
	@echo "check_floorplan fails the faulty layout on the $$(wc -l < $(BUILD)/tests/floorplan_bad_bank.failed) expected checks"

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

-include flow/rxdll.mk
include scan.mk
include checks.mk
include handoff.mk
include model/murphi/model.mk
include eco/eco.mk
include eco/c/revision_c.mk
include eco/d/revision_d.mk
include eco/e/revision_e.mk
include eco/e/checks.mk
include flow/bank_e.mk
include flow/top_rev_e.mk
include flow/top_eco.mk
include flow/top_rev_c.mk
include flow/top_spares.mk
include flow/top_rev_d.mk

# ----------------------------------------------------------------------------
# Pictures of the placed levels for the run records
# ----------------------------------------------------------------------------

# The picture is drawn fine enough to show the top's cells, then cut to 16
# colours to keep each file near 100 KB.
picture = DEF=$1 EXTRA_LEF="$3" RESOLUTION=$4 PNG=$2 QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_splash scripts/layout_picture.tcl > $(basename $2).log 2>&1 && \
  convert $2 -colors 16 PNG8:$2 && rm $(basename $2).log

pictures: $(BANK_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	@mkdir -p $(BUILD)/pictures
	$(call picture,$(BANK_DIR)/4_place.def,$(BUILD)/pictures/bank_placed.png,,0.08)
	$(call picture,$(TOP_DIR)/4_place.def,$(BUILD)/pictures/top_placed.png,$(TOP_BANK_LEF),0.25)
	cp $(BUILD)/pictures/bank_placed.png $(BUILD)/pictures/top_placed.png runs/

# ----------------------------------------------------------------------------
# Cells of both synthesized levels by module, for the planned size
# ----------------------------------------------------------------------------

.PHONY: cell-counts

cell-counts: $(BANK_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(BUILD)/size
	python3 scripts/count_cells.py --netlist $(BANK_NETLIST) --top rxdll_bank --blocks fakeram_256x64 --depth 1 \
	  > $(BUILD)/size/rxdll_bank.txt
	python3 scripts/count_cells.py --netlist $(TOP_NETLIST) --top rxdll --blocks rxdll_bank --depth 2 \
	  > $(BUILD)/size/rxdll.txt
	@cat $(BUILD)/size/rxdll_bank.txt $(BUILD)/size/rxdll.txt

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

SIGNOFF_JOBS     ?= 8
SIGNOFF_FLAGS    ?=
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

test-model:
	python3 -m pytest -q model/test_model.py

function-bank:
	signoff run signoff/rxdll_bank.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function-bank

function-top:
	signoff run signoff/rxdll.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function-top

early-bank: $(BANK_DIR)/4_place.odb
	signoff run signoff/rxdll_bank.toml -j $(SIGNOFF_JOBS) --early $(BANK_DIR)/4_place.def --out $(BUILD)/signoff/early-bank

early-top: $(TOP_NETLIST)
	signoff run signoff/rxdll.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST) --out $(BUILD)/signoff/early-top

# The sign-off bench takes at most twelve runs, all listed in design.json.
# These cases run on the same bench, built as the sign-off bench builds it.
DIRECTED_CASES := rewind_staging reset_pulses
DIRECTED_DIR   := $(BUILD)/bench/directed

bench-directed:
	@mkdir -p $(DIRECTED_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j $(THREADS) --top-module rxdll_tb \
	  -Mdir $(DIRECTED_DIR)/obj -f tb/rxdll_tb.f > $(DIRECTED_DIR)/build.log 2>&1 || { tail -20 $(DIRECTED_DIR)/build.log; exit 1; }
	@failed=0; \
	for case in $(DIRECTED_CASES); do \
	  $(DIRECTED_DIR)/obj/Vrxdll_tb +test=$$case +period_ns=0.88888 > $(DIRECTED_DIR)/$$case.log 2>&1; \
	  if grep -q '^BENCH PASS' $(DIRECTED_DIR)/$$case.log && ! grep -q -E 'BENCH FAIL|%Error' $(DIRECTED_DIR)/$$case.log; then \
	    echo "$$case: pass"; \
	  else echo "$$case: FAIL, log in $(DIRECTED_DIR)/$$case.log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Listed misses of both revisions
# ----------------------------------------------------------------------------

# Cases that the released RTL fails, run on both revisions. A failure must
# have its row in signoff/pending, as revision_a:NAME or revision_b:NAME, and
# the target fails only where a result and the list disagree. A run without
# a verdict or without a failed check disagrees with both. credit_wrap runs
# on revision B alone: its link partner spends credits that revision B's idle
# timer returns, while revision A may hold back up to three headers.
MISS_CASES := latency_lcrc_line latency_rewind_fetch latency_two_empty_lines latency_fetch_pace held_idle
MISS_DIR   := $(BUILD)/bench/misses
PENDING    ?= signoff/pending

$(MISS_DIR)/base/Vrxdll_tb: $(ECO_SRC)/patched
	@mkdir -p $(MISS_DIR)
	$(ECO_VERILATE) -Mdir $(MISS_DIR)/base -f tb/rxdll_tb.f > $(MISS_DIR)/base.log 2>&1 || \
	  { tail -20 $(MISS_DIR)/base.log; exit 1; }

# $(call miss_run,REVISION,NAME,BENCH,DIRECTORY,PLUSARGS)
miss_run = log=$(MISS_DIR)/$1_$2.log; \
  (cd $4 && $(abspath $3) +test=$2 $5 +period_ns=0.88888) > $$log 2>&1; \
  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|CHECK FAILED|%Error' $$log; then result=pass; \
  elif grep -q '^BENCH FAIL' $$log && grep -q '^CHECK FAILED' $$log; then result=FAIL; \
  else result="no verdict"; fi; \
  if grep -q '^$1:$2 ' $(PENDING); then listed=FAIL; else listed=pass; fi; \
  if [ "$$result" = $$listed ]; then echo "$1 $2: $$result, as listed"; \
  else echo "$1 $2: $$result, but $(PENDING) says $$listed (log in $$log)"; differ=1; fi; \
  grep -m 3 '^CHECK FAILED' $$log | sed 's/^/    /'; \
  grep -E '^(ACCOUNT|CREDITS) ' $$log | sed 's/^/    /'

directed-misses: $(MISS_DIR)/base/Vrxdll_tb $(ECO_BENCH)/eco/Vrxdll_tb
	@differ=0; \
	$(foreach case,$(MISS_CASES),$(call miss_run,revision_a,$(case),$(MISS_DIR)/base/Vrxdll_tb,.,);) \
	echo "revision_a credit_wrap: not run, the case needs revision B's idle timer"; \
	$(foreach case,$(MISS_CASES) credit_wrap,$(call miss_run,revision_b,$(case),$(ECO_BENCH)/eco/Vrxdll_tb,$(ECO_SRC),);) \
	test $$differ -eq 0

# ----------------------------------------------------------------------------
# Reset orders at power-up
# ----------------------------------------------------------------------------

# A CONTROL write waits in the ring node from power-up, and each order of the
# pins and ring_clk runs on its own, on every revision. The bench is built in
# each source copy from the RTL that the copy's main bench list names. The
# last argument is CONTROL's reset value in that revision.
POWER_UP_ORDERS := filed late_ring_clock late_ring_clock_idle ring_first

# $(call power_up_bench,SOURCE,DIR,CONTROL_RESET)
power_up_bench = mkdir -p $2 && \
  (cd $1 && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j $(THREADS) \
    --top-module rxdll_power_up_tb -Mdir $(abspath $2)/obj $$(grep '^rtl/' tb/rxdll_tb.f) $(ECO_CELLS) \
    tests/power_up/rxdll_power_up_tb.sv) > $2/build.log 2>&1 || { tail -20 $2/build.log; exit 1; }; \
  for order in $(POWER_UP_ORDERS); do \
    $2/obj/Vrxdll_power_up_tb +order=$$order +control_reset=$3 > $2/$$order.log 2>&1; \
    if grep -q '^BENCH PASS' $2/$$order.log && ! grep -q -E 'BENCH FAIL|%Error' $2/$$order.log; then \
      echo "power_up $(notdir $2) $$order: pass"; \
    else echo "power_up $(notdir $2) $$order: FAIL, log in $2/$$order.log"; \
      grep -m 3 '^CHECK FAILED' $2/$$order.log | sed 's/^/    /'; failed=1; fi; \
  done

POWER_UP_DIR := $(BUILD)/bench/power_up

bench-power-up: $(ECO_SRC)/patched $(REV_C_SRC)/patched $(REV_D_SRC)/patched $(REV_E_SRC)/patched
	@failed=0; \
	$(call power_up_bench,.,$(POWER_UP_DIR)/revision_a,0010); \
	$(call power_up_bench,$(ECO_SRC),$(POWER_UP_DIR)/revision_b,0110); \
	$(call power_up_bench,$(REV_C_SRC),$(POWER_UP_DIR)/revision_c,0110); \
	$(call power_up_bench,$(REV_D_SRC),$(POWER_UP_DIR)/revision_d,0110); \
	$(call power_up_bench,$(REV_E_SRC),$(POWER_UP_DIR)/revision_e,0110); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Mended faults on every revision
# ----------------------------------------------------------------------------

# Each case failed on the RTL of release 1.3 and must pass on every revision
# that is handed off (run record "Mends of release 1.4").
MEND_CASES := rewind_writes_nothing stale_rewind_target short_ends_cut short_ends_eight \
              short_ends_nullified short_ends_mixed
MEND_DIR   := $(BUILD)/bench/mends

# $(call mend_run,REVISION,BENCH,DIRECTORY)
mend_run = for case in $(MEND_CASES); do \
    log=$(MEND_DIR)/$1_$$case.log; \
    (cd $3 && $(abspath $2) +test=$$case +period_ns=0.88888) > $$log 2>&1; \
    if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|CHECK FAILED|%Error' $$log; then echo "$1 $$case: pass"; \
    else echo "$1 $$case: FAIL, log in $$log"; failed=1; fi; \
  done

directed-mends: $(MISS_DIR)/base/Vrxdll_tb $(ECO_BENCH)/eco/Vrxdll_tb $(REV_C_BENCH)/obj/Vrxdll_tb \
                $(REV_D_BENCH)/obj/Vrxdll_tb $(REV_E_BENCH)/obj/Vrxdll_tb
	@mkdir -p $(MEND_DIR); failed=0; \
	$(call mend_run,revision_a,$(MISS_DIR)/base/Vrxdll_tb,.); \
	$(call mend_run,revision_b,$(ECO_BENCH)/eco/Vrxdll_tb,$(ECO_SRC)); \
	$(call mend_run,revision_c,$(REV_C_BENCH)/obj/Vrxdll_tb,$(REV_C_SRC)); \
	$(call mend_run,revision_d,$(REV_D_BENCH)/obj/Vrxdll_tb,$(REV_D_SRC)); \
	$(call mend_run,revision_e,$(REV_E_BENCH)/obj/Vrxdll_tb,$(REV_E_SRC)); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Faults that the bench must catch on revision A
# ----------------------------------------------------------------------------

# Each patch in tests/faults plants a one-line fault in revision A's RTL,
# named with the case that must catch it as NAME:CASE. The bench is built
# on the faulty RTL as the sign-off builds it, and the case must count
# failed checks; a pass, a crash, a time-out or a build failure is no catch.
A_FAULTS        := refusal_cleared:core_reset
A_FAULT_DIR     := $(BUILD)/bench/faults
A_FAULT_SECONDS := 600

bench-faults:
	@missed=0; \
	for entry in $(A_FAULTS); do \
	  name=$${entry%%:*}; case=$${entry##*:}; dir=$(A_FAULT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl tb $$dir/; \
	  patch -p1 -s -d $$dir < tests/faults/$$name.patch || exit 1; \
	  (cd $$dir && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j $(THREADS) \
	    --top-module rxdll_tb -Mdir obj -f tb/rxdll_tb.f > build.log 2>&1) || { tail -20 $$dir/build.log; exit 1; }; \
	  timeout $(A_FAULT_SECONDS) $$dir/obj/Vrxdll_tb +test=$$case +period_ns=0.88888 > $$dir/$$case.log 2>&1; \
	  if grep -q -E '^[0-9]+ checks failed' $$dir/$$case.log; then \
	    echo "$$name: caught by $$case: $$(grep -m1 '^CHECK FAILED' $$dir/$$case.log | sed 's/^CHECK FAILED at [0-9]*: //')"; \
	  else echo "$$name: NOT caught by $$case, log in $$dir/$$case.log"; missed=1; fi; \
	done; \
	test $$missed -eq 0

# Cycle trace of the reader on a case of revision A, with what each line
# written in the window holds: make trace-reader CASE=NAME FROM=CYCLE TO=CYCLE
TRACE_DIR := $(BUILD)/bench/trace

$(TRACE_DIR)/obj/Vreader_trace: $(ECO_SRC)/patched tests/trace/reader_trace.sv
	@mkdir -p $(TRACE_DIR)
	$(ECO_VERILATE:rxdll_tb=reader_trace) -Mdir $(TRACE_DIR)/obj -f tb/rxdll_tb.f tests/trace/reader_trace.sv \
	  > $(TRACE_DIR)/build.log 2>&1 || { tail -20 $(TRACE_DIR)/build.log; exit 1; }

trace-reader: $(TRACE_DIR)/obj/Vreader_trace
	python3 tests/trace/line_contents.py $(CASE) $(FROM) $(TO)
	$(TRACE_DIR)/obj/Vreader_trace +test=$(CASE) +period_ns=0.88888 +trace_from=$(FROM) +trace_to=$(TO) | \
	  grep -E '^(TRACE|CHECK FAILED)'

# The bank unit test alone on one bank, with the tests and seeds of its
# sign-off runs
BANK_TESTS      := random:1 dense:2 reset:3
BANK_BENCH_DIR  := $(BUILD)/bench/bank
BANK_BENCH_SRCS := $(BANK_RTL) tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/INVx1_ASAP7_75t_R.sv \
                   tb/AO22x1_ASAP7_75t_R.sv tb/rxdll_bank_unit.sv tests/bank/rxdll_bank_tb.sv

bench-bank:
	@mkdir -p $(BANK_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j $(THREADS) --top-module rxdll_bank_tb \
	  -Mdir $(BANK_BENCH_DIR)/obj $(BANK_BENCH_SRCS) > $(BANK_BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(BANK_BENCH_DIR)/build.log; exit 1; }
	@failed=0; \
	for entry in $(BANK_TESTS); do \
	  test=$${entry%%:*}; seed=$${entry##*:}; log=$(BANK_BENCH_DIR)/$$test.log; \
	  $(BANK_BENCH_DIR)/obj/Vrxdll_bank_tb +test=$$test +seed=$$seed +period_ns=0.88888 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
	    echo "$$test: pass"; \
	  else echo "$$test: FAIL, log in $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The credit decode reads its carried data credits only where a register
# loaded by every start would hold the same value, under legal presentations.
PROOF_DIR := $(BUILD)/formal/credit_decode_carry

proof-credit-decode:
	@mkdir -p $(dir $(PROOF_DIR))
	sby -f -d $(PROOF_DIR) tests/formal/credit_decode_carry.sby > $(PROOF_DIR).log 2>&1 || { tail -5 $(PROOF_DIR).log; exit 1; }
	@tail -1 $(PROOF_DIR).log

CI_STEPS := test-model function-bank function-top bench-directed bench-faults directed-mends bench-power-up proof-credit-decode \
            four-state test-four-state four-state-netlist \
            place-bank equiv-bank \
            check-floorplan-bank test-check-floorplan scan-shift-bank test-scan-shift test-check-targets test-check-same-cone test-like-followed test-pin-order \
            test-def-compare test-def-prune test-handoff-sdc \
            rev-e-lint rev-e-test-model rev-e-signoff-cases rev-e-signoff-judge rev-e-write-side-proof \
            test-rev-e-write-side-proof \
            early-bank early-top

# Every step runs, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "=== $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Both levels and every revision from the sources to GDS, the sign-off runs,
# the project's own checks on the final netlists and the hand-off views of
# every revision. Revision C is signed off as its layout with spares, the
# one that goes to the chip; its layout without spares is the stage that the
# spares start from. The sign-offs of both banks run beside the layouts of
# the top. Revisions A, B and C with spares are signed off beside each other,
# each with half the sign-off jobs, and revisions D and E after them, also
# side by side: with four top sign-offs at once, each taking about 6 GB
# besides its tools, the 47 GB machine ran out of memory and lost one run. A
# step that fails does not stop the later ones that do not need it, and the
# last line counts them.
SIGNOFF_STEPS := final-bank bank-signoff-and-layouts top-signoffs flat-timings \
                 check-targets eco-check-targets rev-c-spares-check-targets rev-d-check-targets rev-e-check-targets \
                 scan-shift-bank scan-shift-top eco-scan-shift rev-c-spares-scan-shift rev-d-scan-shift rev-e-scan-shift \
                 eco-equiv rev-c-spares-equiv rev-d-equiv rev-e-top-equiv rev-e-bank-equiv rev-c-same-cone \
                 four-state rev-c-four-state rev-d-four-state rev-e-four-state \
                 rev-e-signoff-judge rev-e-directed rev-e-stall-sweep rev-e-faults rev-e-write-side-proof \
                 directed-mends bench-power-up handoffs
SIGNOFF_FINAL := FLAT_SOURCE=signoff SCAN_BANK_STAGE=$(BANK_FINAL).odb SCAN_BANK_NETLIST=$(BANK_FINAL).v \
                 SCAN_TOP_STAGE=$(TOP_FINAL).def SCAN_TOP_NETLIST=$(TOP_FINAL).v
HALF_JOBS     := $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))

# The routed base comes first, since revision B is a stage on it, then
# revision C on revision B, its spares on revision C and revision D on the
# spares. The spare stage reads revision D's count of spares, so revision
# D's synthesis comes before it. The sign-off syntheses are built here too,
# since the sign-offs read them. Revision E's top comes last, on bank E's
# views, which bank-signoff-and-layouts builds first.
layouts:
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-gds eco-picture
	$(MAKE) --no-print-directory rev-c-gds rev-c-picture rev-c-synth rev-d-synth
	$(MAKE) --no-print-directory rev-c-spares-gds rev-c-spares-picture
	$(MAKE) --no-print-directory rev-d-gds rev-d-picture
	$(MAKE) --no-print-directory rev-e-top-gds

# Each pair runs its sign-off commands side by side, and only one make builds,
# so that no two makes run the same stage. Bank E's layout comes first, so
# that its sign-off runs beside the tops' layouts too.
SIGNOFF_BANK_RUN   = signoff run signoff/rxdll_bank.toml -j $(HALF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxdll_bank
SIGNOFF_BANK_E_RUN = signoff run signoff/rxdll_bank_e.toml -j $(HALF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxdll_bank_e

bank-signoff-and-layouts: $(BANK_FINAL).gds $(BANK_DIR)/rxdll_bank.lef
	@$(SIGNOFF_BANK_RUN) > $(BUILD)/signoff-bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory layout-bank-e; bank_e_layout=$$?; \
	$(SIGNOFF_BANK_E_RUN) > $(BUILD)/signoff-bank-e.log 2>&1 & bank_e=$$!; \
	$(MAKE) --no-print-directory layouts; layouts=$$?; \
	wait $$bank; status=$$?; cat $(BUILD)/signoff-bank.log; \
	wait $$bank_e; status_e=$$?; cat $(BUILD)/signoff-bank-e.log; \
	test $$status -eq 0 -a $$status_e -eq 0 -a $$bank_e_layout -eq 0 -a $$layouts -eq 0

# $(call top_signoff,CONFIG,NAME,JOBS): one top sign-off in the background
top_signoff = signoff run signoff/$1.toml -j $3 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$1 \
  > $(BUILD)/signoff-$1.log 2>&1 & $2=$$!

top-signoffs: check-power-sources $(ECO_TOP_FINAL).gds $(ECO_TOP_DIR)/frozen.toml $(REV_C_SPARES_FINAL).gds $(REV_C_SPARES_DIR)/frozen.toml \
              $(REV_C_LIKE_NETLIST) $(REV_D_TOP_FINAL).gds $(REV_D_LIKE_NETLIST) \
              rev-e-check-power-sources $(REV_E_TOP_FINAL).gds $(REV_E_TOP_NETLIST)
	@$(call top_signoff,rxdll,base,$(HALF_JOBS)); $(call top_signoff,rxdll_eco,eco,$(HALF_JOBS)); \
	$(call top_signoff,rxdll_rev_c_spares,spares,$(HALF_JOBS)); \
	failed=0; \
	for run in "$$base rxdll" "$$eco rxdll_eco" "$$spares rxdll_rev_c_spares"; do \
	  set -- $$run; wait $$1 || failed=1; cat $(BUILD)/signoff-$$2.log; \
	done; \
	$(call top_signoff,rxdll_rev_d,rev_d,$(HALF_JOBS)); $(call top_signoff,rxdll_rev_e,rev_e,$(HALF_JOBS)); \
	for run in "$$rev_d rxdll_rev_d" "$$rev_e rxdll_rev_e"; do \
	  set -- $$run; wait $$1 || failed=1; cat $(BUILD)/signoff-$$2.log; \
	done; \
	test $$failed -eq 0

flat-timings:
	@$(MAKE) --no-print-directory eco-flat-timing > $(BUILD)/flat-timing-eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory rev-c-spares-flat-timing > $(BUILD)/flat-timing-rev-c-spares.log 2>&1 & spares=$$!; \
	$(MAKE) --no-print-directory rev-d-flat-timing > $(BUILD)/flat-timing-rev-d.log 2>&1 & rev_d=$$!; \
	$(MAKE) --no-print-directory rev-e-flat-timing > $(BUILD)/flat-timing-rev-e.log 2>&1 & rev_e=$$!; \
	$(MAKE) --no-print-directory flat-timing; base=$$?; \
	failed=$$base; \
	for run in "$$eco eco" "$$spares rev-c-spares" "$$rev_d rev-d" "$$rev_e rev-e"; do \
	  set -- $$run; wait $$1 || failed=1; cat $(BUILD)/flat-timing-$$2.log; \
	done; \
	test $$failed -eq 0

# Hand-off views of every revision, each in a folder of its own. The five
# revisions are built side by side, each with two fifths of the threads.
# The flow's stages that each hand-off reads are built first, one revision
# after another, so that no two makes run a stage at once. The shared
# recipes that the side-by-side makes still run are the stamps of those
# stages, each writing through a temporary file of its own.
HANDOFF_REVISIONS := base eco c_spares d e
HANDOFF_THREADS   := $(shell echo $$(( $(THREADS) * 2 / 5 > 1 ? $(THREADS) * 2 / 5 : 1 )))

handoffs:
	@for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-sources REVISION=$$revision || exit 1; \
	done
	@pids=""; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff REVISION=$$revision THREADS=$(HANDOFF_THREADS) \
	    > $(BUILD)/handoff-$$revision.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; set -- $$pids; \
	for revision in $(HANDOFF_REVISIONS); do \
	  wait $$1 || { failed=1; echo "handoff $$revision failed, log in $(BUILD)/handoff-$$revision.log"; }; shift; \
	  tail -1 $(BUILD)/handoff-$$revision.log; \
	done; \
	test $$failed -eq 0

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_FINAL); then passed=$$((passed + 1)); \
	  else echo "=== $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
