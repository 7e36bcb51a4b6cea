# Hardened partition, four instances at the top
kind = "block"
kit = "asap7"
# Twice the synthesized size at LANES = 8 (98,327 cells), the fewest lanes that meet throughput
cells = 200000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_32x46 = 1.5

# Outline at 53% starting utilization and 1.6:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 35900
