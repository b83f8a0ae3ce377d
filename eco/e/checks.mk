# ============================================================================
# checks.mk : revision E's planted faults and write side proof
# ============================================================================

.PHONY: rev-e-faults rev-e-write-side-proof test-rev-e-write-side-proof

# ----------------------------------------------------------------------------
# Faults that the bench of revision E must catch
# ----------------------------------------------------------------------------

# Each patch in eco/e/faults plants a bug in revision E's new logic: the
# capture enable, the stale marking at a rewind, the fetch of a line at the
# window's far edge and the slot and output selects. The judging cases are
# revision D's, the three latency cases that revision E lifts and the cases
# of revision E's own changes. A case judges the faults only when it passes
# on revision E itself, and one that signoff/pending lists as
# revision_e:NAME is left out as a listed miss. A run must count failed
# checks on the fault; a crash, a time-out or a build failure is no catch. A
# fault that signoff/pending lists as revision_e:fault:NAME must be caught by
# no case.
REV_E_FAULTS       := $(sort $(wildcard eco/e/faults/*.patch))
REV_E_FAULT_LIFTED := line_pairs_stalled latency_fetch_pace token_lines_3_stalled
REV_E_FAULT_CASES  := $(REV_D_FAULT_CASES) $(REV_E_FAULT_LIFTED) \
                      $(filter-out $(REV_D_FAULT_CASES) $(REV_E_FAULT_LIFTED),$(REV_E_CASES))
REV_E_FAULT_DIR    := $(REV_E_BUILD)/fault
REV_E_FAULT_BENCH  := $(REV_E_FAULT_DIR)/clean
REV_E_FAULT_SECONDS = 600

$(REV_E_FAULT_BENCH)/obj/Vrxdll_tb: $(REV_E_SRC)/patched
	@mkdir -p $(REV_E_FAULT_BENCH)
	cd $(REV_E_SRC) && $(ECO_VERILATE) -Mdir $(abspath $(REV_E_FAULT_BENCH))/obj -f tb/rxdll_tb.f \
	  > $(abspath $(REV_E_FAULT_BENCH))/build.log 2>&1 || { tail -20 $(REV_E_FAULT_BENCH)/build.log; exit 1; }

# $(call rev_e_fault_run,BINARY,CASE,LOG)
rev_e_fault_run = (cd $(REV_E_SRC) && timeout $(REV_E_FAULT_SECONDS) $1 +test=$2 +period_ns=0.88888) > $3 2>&1

rev-e-faults: $(REV_E_FAULT_BENCH)/obj/Vrxdll_tb
	@test -n "$(REV_E_FAULTS)" || { echo "rev-e-faults: no fault in eco/e/faults"; exit 1; }
	@judges=""; unjudged=0; \
	for case in $(REV_E_FAULT_CASES); do \
	  log=$(REV_E_FAULT_BENCH)/$$case.log; \
	  $(call rev_e_fault_run,$(abspath $(REV_E_FAULT_BENCH))/obj/Vrxdll_tb,$$case,$$log); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error' $$log; then judges="$$judges $$case"; \
	  elif grep -q "^revision_e:$$case " $(PENDING); then \
	    echo "$$case: fails on revision E itself, as listed, so it judges no fault"; \
	  else echo "$$case: fails on revision E itself, so it judges no fault, log in $$log"; unjudged=1; fi; \
	done; \
	missed=0; \
	for fault in $(REV_E_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(REV_E_FAULT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(REV_E_SRC)/rtl $(REV_E_SRC)/tb $$dir/; \
	  patch -p1 -s -d $$dir < $$fault || exit 1; \
	  (cd $$dir && $(ECO_VERILATE) -Mdir obj -f tb/rxdll_tb.f > build.log 2>&1) || { tail -20 $$dir/build.log; exit 1; }; \
	  caught=""; \
	  for case in $$judges; do \
	    $(call rev_e_fault_run,$(abspath $(REV_E_FAULT_DIR))/$$name/obj/Vrxdll_tb,$$case,$$dir/$$case.log); \
	    if grep -q -E '^[0-9]+ checks failed' $$dir/$$case.log; then caught=$$case; break; fi; \
	  done; \
	  if grep -q "^revision_e:fault:$$name " $(PENDING); then listed=1; else listed=0; fi; \
	  if [ -n "$$caught" ] && [ $$listed -eq 0 ]; then \
	    echo "$$name: caught by $$caught: $$(grep -m1 'CHECK FAILED' $$dir/$$caught.log | cut -d: -f2-)"; \
	  elif [ -n "$$caught" ]; then echo "$$name: caught by $$caught, but $(PENDING) lists it as a miss"; missed=1; \
	  elif [ $$listed -eq 1 ]; then echo "$$name: NOT caught, as listed"; \
	  else echo "$$name: NOT caught"; missed=1; fi; \
	done; \
	test $$missed -eq 0 -a $$unjudged -eq 0

# ----------------------------------------------------------------------------
# Write side of revision E against revision D's
# ----------------------------------------------------------------------------

# rxdll_check holds the verdict, the write pointer, the open TLP's record and
# the SRAM write controls. It is compared without revision E's new output
# wr_capture, and the commit queue is compared alone. Each side is built from
# its own revision's package, so a use of the grown STAGE_SLOTS in these
# units shows as a difference.
REV_E_PROOF_DIR := $(REV_E_BUILD)/proof
REV_E_CHECK_RTL := rxdll_pkg.sv rxdll_check.sv rxdll_framing.sv rxdll_segment_decode.sv rxdll_lcrc_combine.sv \
                   rxdll_verdict.sv rxdll_write_control.sv
REV_E_QUEUE_RTL := rxdll_pkg.sv rxdll_commit_queue.sv rxdll_clock_gate.sv

# $(call rev_e_prove_check,WORK_DIR,CHANGED_RTL_DIR)
rev_e_prove_check = $(call prove_rtl,rxdll_check,$1,$(addprefix $(REV_D_SRC)/rtl/,$(REV_E_CHECK_RTL)), \
  $(addprefix $2/,$(REV_E_CHECK_RTL)),core_clk,wr_capture)

rev-e-write-side-proof: $(REV_D_SRC)/patched $(REV_E_SRC)/patched
	@mkdir -p $(REV_E_PROOF_DIR)
	@$(call rev_e_prove_check,$(REV_E_PROOF_DIR)/check,$(REV_E_SRC)/rtl)
	@$(call prove_rtl,rxdll_commit_queue,$(REV_E_PROOF_DIR)/commit_queue,$(addprefix $(REV_D_SRC)/rtl/,$(REV_E_QUEUE_RTL)), \
	  $(addprefix $(REV_E_SRC)/rtl/,$(REV_E_QUEUE_RTL)),core_clk)
	@echo "rev-e-write-side-proof: revision E's write side is equivalent to revision D's"

# The proof must find a difference in a copy of revision E whose write control
# drives wr_addr bit 0 inverted. No answer or a setup failure fails the test.
REV_E_PROOF_BAD := $(REV_E_PROOF_DIR)/bad_rtl

test-rev-e-write-side-proof: $(REV_D_SRC)/patched $(REV_E_SRC)/patched
	@rm -rf $(REV_E_PROOF_BAD) && mkdir -p $(REV_E_PROOF_BAD)
	@cp $(REV_E_SRC)/rtl/*.sv $(REV_E_PROOF_BAD)/
	@sed -i "s/^  assign wr_addr    = write_line\[LINE_W-1:1\];/  assign wr_addr    = write_line[LINE_W-1:1] ^ SRAM_ADDR_W'(1);/" \
	  $(REV_E_PROOF_BAD)/rxdll_write_control.sv
	@! cmp -s $(REV_E_SRC)/rtl/rxdll_write_control.sv $(REV_E_PROOF_BAD)/rxdll_write_control.sv || \
	  { echo "test-rev-e-write-side-proof: the bad write control was not made"; exit 1; }
	@( $(call rev_e_prove_check,$(REV_E_PROOF_DIR)/bad_check,$(REV_E_PROOF_BAD)) ); status=$$?; \
	if [ $$status -ne 1 ]; then echo "test-rev-e-write-side-proof: exit $$status, not a difference"; exit 1; fi; \
	grep -q 'wr_addr\[0\]' $(REV_E_PROOF_DIR)/bad_check.log || \
	  { echo "test-rev-e-write-side-proof: the difference does not name wr_addr[0]"; exit 1; }
	@echo "test-rev-e-write-side-proof: the proof finds wr_addr[0] different with bit 0 inverted"
