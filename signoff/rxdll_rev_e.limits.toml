# Narok-RXDLL top level, revision E stepping: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                         # twice the top's 20,000 with the position factors

[limits]
ir_drop_pct = 2.4                     # top's share of the 3% static drop per rail
                                      # SRAM power, 6 mW each, enters with each bank's own run

[routing]
top_layer = "M7"                      # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 for power

[timing]
max_delay_ns = 0.888                  # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88888                   # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                      # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "pcs_*"                        # PCS, adjacent, west edge
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "rd_*"                         # reader, far, east edge
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 20.0

[[timing.port]]
name = "tx_*"                         # transmit side ACK/NAK and credits, north edge
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in_*"                    # register ring, south edge
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"                       # scan, south edge
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"                            # every other port in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_beats_per_cycle"      # FIGURE beats_per_cycle of the sustained workload
min = 1.0

[[goal]]
figure = "die_area_um2"               # eight revision E banks of 3,810 um2, 10 um channels, the spine
max = 56000

[[goal]]
figure = "bench_beats_per_cycle_32"   # FIGURE beats_per_cycle_32: back-to-back 32-byte TLPs, three checkers
min = 1.0

[[goal]]
figure = "bench_max_commit_latency"   # FIGURE commit_latency of every run: last beat in to first line out, cycles
max = 7
