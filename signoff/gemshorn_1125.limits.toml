# Top level: spine with four hardened partitions; speed grade 1.125 GHz, so that 16 units serve an endcap
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "cell*"
modes = ["func", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clus_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Macro power scaled with the clock from the 1.0625 GHz figure
[power]
macro_mw.fakeregfile_64x64 = 2.12

# One event every 16 crossings (399.2 ns) at 0.888 ns
[[goal]]
figure = "bench_event_cycles"
max = 449

[[goal]]
figure = "bench_bist_cycles"
max = 1999

# The outline of release 1.1, so that either grade fits the same site
[[goal]]
figure = "die_area_um2"
max = 163800
