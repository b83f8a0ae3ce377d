# ============================================================================
# tools.mk : command lines of gatesyn, laypnr, eqcheck and poppy
# ============================================================================

KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLOCKS[,LIKE])
# BLOCKS holds pairs of a hardened module and its slow Liberty view. LIKE,
# if given, is a choices file of an earlier synthesis (report_choices, or
# tools/select_choices.py's selection from one) whose operators an ECO's
# synthesis builds alike (synthesize -like). A
# constraint that fails or names nothing is only a warning (SDC-002) in
# gatesyn, and its run record still passes, so the log is searched for it.
synthesize = mkdir -p $2 && \
  SYNTH_TOP=$1 SYNTH_OUT=$2 SYNTH_SDC=$3 SYNTH_SOURCES="$4" SYNTH_BLOCKS="$5" SYNTH_LIKE="$6" \
  gatesyn --run-record $2/synth.run.json tools/synth.tcl > $2/synth.log 2>&1 || { tail -20 $2/synth.log; exit 1; }; \
  if grep 'SDC-002' $2/synth.log; then echo "synthesis: constraints not applied in full"; exit 1; fi \
  $(if $6,; $(call like_followed,$2/synth.log,$6))

# $(call like_followed,LOG,LIKE)
# FLOW-063 counts the operators that were built as the choices file tells.
# Each operator that the file names has to be among them, or the step fails.
like_followed = count=$$(grep -v '^cover ' $2 | cut -d' ' -f1 | sort -u | wc -l) && \
  grep "FLOW-063\] $$count of " $1 || \
  { echo "synthesis: not every operator of $2 was built alike"; grep 'FLOW-063' $1; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Hooks that the top's layout scripts source through LAYOUT_HOOK
TOP_HOOK := tools/laypnr/top_hooks.tcl

# Revision C's ECO adds its own repair settings to the top's
REV_C_HOOK := tools/laypnr/rev_c_hooks.tcl

# $(call layout,SCRIPT,OUT_PREFIX,VARIABLES)
# A constraint whose object is not found is only a warning of the timer.
layout = mkdir -p $(dir $2) && \
  env $3 OUT=$2 \
  laypnr -exit -no_splash -threads $(THREADS) -log $2.log $1 > /dev/null 2>&1 || \
  { tail -20 $2.log; exit 1; }; \
  if grep 'WARNING STA-.* not found' $2.log; then echo "layout: constraints name missing objects"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_LIBERTY = $(filter-out %_250407.lib.gz,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
                $(KIT_LIBERTY)/fakeram_256x64.lib

# $(call prove,TOP,NETLIST,WORK_DIR,RTL,CLOCKS,HINTS[,BLACKBOXES])
# Scan is held off and the scan outputs are compared on neither side.
# Hardened blocks named in BLACKBOXES are compared at their pins.
PROVE_FILES := tools/eqcheck/prove.py tools/eqcheck/netlist.yaml.in

prove = python3 tools/eqcheck/prove.py --top $1 --netlist $2 --work $3 --rtl $4 \
  --liberty $(EQUIV_LIBERTY) --clock $5 --hold scan_en=0 --remove-port scan_out \
  --hints $6 $(if $7,--blackbox $7) --threads $(THREADS) > $3.log 2>&1; \
  status=$$?; tail -3 $3.log; exit $$status

# $(call prove_rtl,TOP,WORK_DIR,REFERENCE_RTL,CHANGED_RTL,CLOCKS[,REMOVED_OUTPUTS])
# One module's RTL against another version of it, register by register, in
# both directions. REMOVED_OUTPUTS are outputs of the changed version only.
# Exit 0 is equivalent, 1 a difference, 2 no answer or a setup failure.
PROVE_RTL_FILES   := tools/eqcheck/prove_rtl.py
PROVE_RTL_LIBERTY := $(KIT_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

prove_rtl = python3 tools/eqcheck/prove_rtl.py --top $1 --work $2 --golden $3 --candidate $4 --clock $5 \
  $(if $6,--remove-port $6) --liberty $(PROVE_RTL_LIBERTY) --threads $(THREADS) > $2.log 2>&1; \
  status=$$?; grep '^prove_rtl:' $2.log; exit $$status

# ----------------------------------------------------------------------------
# Test of the choices file's selection and of its use
# ----------------------------------------------------------------------------

# like_followed passes a log that counts every operator that the file names
# and fails one that counts fewer, or none; select_choices.py fails on an
# operator that the file lacks. The logs and the file are written by hand.
LIKE_CASE := tests/cases/like

.PHONY: test-like-followed
test-like-followed:
	@mkdir -p $(BUILD)/checks
	@{ $(call like_followed,$(LIKE_CASE)_followed_good.log,$(LIKE_CASE)_choices.txt); } > /dev/null || \
	  { echo "like_followed failed a log that counts every operator"; exit 1; }
	@if ( $(call like_followed,$(LIKE_CASE)_followed_bad.log,$(LIKE_CASE)_choices.txt) ) > /dev/null; then \
	  echo "like_followed passed a log that counts too few operators"; exit 1; fi
	@if ( $(call like_followed,$(LIKE_CASE)_followed_missing.log,$(LIKE_CASE)_choices.txt) ) > /dev/null; then \
	  echo "like_followed passed a log without the count"; exit 1; fi
	@python3 tools/select_choices.py --choices $(LIKE_CASE)_choices.txt --operators 0123456789abcdef \
	  --out $(BUILD)/checks/like_good.txt > /dev/null
	@grep -c . $(BUILD)/checks/like_good.txt | grep -qx 3 || { echo "select_choices kept the wrong lines"; exit 1; }
	@if python3 tools/select_choices.py --choices $(LIKE_CASE)_choices.txt --operators 0123456789abcde0 \
	  --out $(BUILD)/checks/like_bad.txt 2> /dev/null; then echo "select_choices passed a missing operator"; exit 1; fi
	@echo "like_followed and select_choices pass the good cases and fail a short count, a missing count and a missing operator"
