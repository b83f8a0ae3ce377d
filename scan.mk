# ============================================================================
# scan.mk : scan shift simulation through every chain
# ============================================================================

.PHONY: scan-shift-bank scan-shift-top test-scan-shift

SCAN_DIR := $(BUILD)/scan

# Stage whose netlist is shifted, and the netlist itself
SCAN_BANK_STAGE   ?= $(BANK_DIR)/4_place.odb
SCAN_BANK_NETLIST ?= $(BANK_DIR)/4_place.v
SCAN_TOP_STAGE    ?= $(TOP_DIR)/5_stitch.odb
SCAN_TOP_NETLIST  ?= $(TOP_DIR)/5_stitch.v

# The kit's sequential file also declares ICGx1_ASAP7_75t_R. The simulator
# keeps the last declaration, so the project's clock gate model comes after it.
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS     := $(SCAN_KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(SCAN_KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   $(SCAN_KIT_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v \
                   $(SCAN_KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(SCAN_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(SCAN_KIT_MODELS)/empty.v \
                   tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv

SCAN_SHIFT = python3 scripts/scan_shift.py --models $(SCAN_MODELS) --max-length 700 \
  --not-last '*_sync.stage1*' --period-ns 10 --simulate "$(SIM_NETLIST)"

SCAN_BANK = --top rxdll_bank --hold scan_en=1
SCAN_TOP  = --top rxdll --block rxdll_bank=$(SCAN_BANK_NETLIST) --hold scan_en=1 --hold test_mode=1

# ----------------------------------------------------------------------------
# Shift through each level
# ----------------------------------------------------------------------------

scan-shift-bank: $(SCAN_BANK_STAGE)
	$(SCAN_SHIFT) $(SCAN_BANK) --netlist $(SCAN_BANK_NETLIST) --work $(SCAN_DIR)/bank

# The top links in the bank's own netlist, whose chains are traced first.
scan-shift-top: $(SCAN_TOP_STAGE) $(SCAN_BANK_STAGE)
	$(SCAN_SHIFT) $(SCAN_TOP) --netlist $(SCAN_TOP_NETLIST) --work $(SCAN_DIR)/top

# ----------------------------------------------------------------------------
# The check on broken chains
# ----------------------------------------------------------------------------

# Three copies of the bank's netlist are broken: the first SI pin in the file
# tied low, the first SE pin tied low, and the scan_en input of chain 0's
# output gate tied high. The first must stop the trace. The other two still
# trace, and the shift must show mismatches, in shift and with scan_en low.
SCAN_BROKEN := $(SCAN_DIR)/broken

test-scan-shift: $(SCAN_BANK_STAGE)
	@mkdir -p $(SCAN_BROKEN)
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_BANK_NETLIST) > $(SCAN_BROKEN)/si_tied.v
	@if $(SCAN_SHIFT) $(SCAN_BANK) --netlist $(SCAN_BROKEN)/si_tied.v --work $(SCAN_BROKEN)/si_tied \
	  > $(SCAN_BROKEN)/si_tied.log; then echo "scan_shift passed a chain with SI tied low"; exit 1; fi
	@grep "^scan_shift: SI of .* is tied to 1'b0" $(SCAN_BROKEN)/si_tied.log
	@grep "^scan_shift: FAIL (.* not every chain is whole)" $(SCAN_BROKEN)/si_tied.log
	@sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SCAN_BANK_NETLIST) > $(SCAN_BROKEN)/se_tied.v
	@if $(SCAN_SHIFT) $(SCAN_BANK) --netlist $(SCAN_BROKEN)/se_tied.v --work $(SCAN_BROKEN)/se_tied \
	  > $(SCAN_BROKEN)/se_tied.log; then echo "scan_shift passed a chain with SE tied low"; exit 1; fi
	@grep "^scan_shift: FAIL ([0-9]* of [0-9]* bits checked, [1-9][0-9]* mismatches)" $(SCAN_BROKEN)/se_tied.log
	@sed "/scan_out_gate_0 /,/;/s/\.B([^)]*)/.B(1'b1)/" $(SCAN_BANK_NETLIST) > $(SCAN_BROKEN)/gate_open.v
	@if $(SCAN_SHIFT) $(SCAN_BANK) --netlist $(SCAN_BROKEN)/gate_open.v --work $(SCAN_BROKEN)/gate_open \
	  > $(SCAN_BROKEN)/gate_open.log; then echo "scan_shift passed an output gate held open"; exit 1; fi
	@grep -m 1 "chain 0 cycle [0-9]* with scan_en low: scan_out 1, expected 0" $(SCAN_BROKEN)/gate_open.log
	@grep "^scan_shift: FAIL ([0-9]* of [0-9]* bits checked, [1-9][0-9]* mismatches)" $(SCAN_BROKEN)/gate_open.log
	@echo "scan_shift fails all three broken copies"
