# Narok-RXDLL bank partition, revision E stepping: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                         # twice the bank's planned 20,000

[limits]
ir_drop_pct = 0.6                     # bank's share of the 3% static drop per rail

[routing]
top_layer = "M5"                      # partitions use M1 to M5
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 6.0         # each SRAM

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88888                   # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                      # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"               # 56% of cells and both SRAMs with a staging window of 8 lines, (570.5 + 1404.5 + 158) / 0.56
max = 3810
