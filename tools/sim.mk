# ============================================================================
# sim.mk : simulator command line of the project's own checks
# ============================================================================

# $(call simulate,TOP,FILE_LIST,LOG)
# Poppy runs in four states with every register unknown at the start, and
# exits 1 on $error or a failed assertion.
simulate = poppy sim -f $2 --top $1 --timescale 1ps/1ps --seed 1 --threads $(CHECK_THREADS) > $3 2>&1

# Gate-level shift of the scan chains: the check's script fills in {top} and
# {files}, and the cells' timing blocks are left out.
SIM_NETLIST = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top {top} -f {files}

# $(call simulate_netlist,TOP,FILE_LIST,LOG)
# The kit's cell models set a time scale of their own, so the bench's is
# imposed on every file.
simulate_netlist = poppy sim -nospecify -f $2 --top $1 --timescale-override 1ps/1ps --seed 1 \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $3 2>&1
