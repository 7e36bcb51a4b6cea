# The bump feed points are written by the layout's power grid stage from the die it built.
include = ["signoff/gemshorn.limits.toml", "build/gemshorn/power_sources.toml"]
design = "design.json"

[files]
synth = "build/gemshorn/synth/gemshorn.v"
def = "build/gemshorn/final.def"
gds = "build/gemshorn/final.gds"

# Budgets of the test ports in the functional modes (scan ports timed to clk_core like the partition ports),
# of the clocks and resets, and of every port in the shift mode (30% of the scan period outside the block).
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
optional = true

[[timing.port]]
name = "clk_*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/gemshorn.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gemshorn.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemshorn.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "osd_part"
lef = "build/gemshorn/views/osd_part.lef"
gds = "build/osd_part/final.gds"
lib = { slow = "build/gemshorn/views/osd_part_ss.lib", typical = "build/gemshorn/views/osd_part_tt.lib", fast = "build/gemshorn/views/osd_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added by the layout flow"
