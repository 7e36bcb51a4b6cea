# Hardened partition, four instances at the top; speed grade 1.125 GHz, so that 16 units serve an endcap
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
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Macro power scaled with the clock from the 1.0625 GHz figures
[power]
macro_mw.fakeregfile_128x64 = 3.18
macro_mw.fakeregfile_32x46 = 1.59

# The outline of release 1.1, so that either grade fits the same site
[[goal]]
figure = "die_area_um2"
max = 35900
