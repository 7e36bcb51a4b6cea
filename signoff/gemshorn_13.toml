# Release 1.3: release 1.2's sources with the slot planner's repair, laid out at 941 ps as release 1.2's top
# around the partition osd_part_13, with release 1.0's top scripts, outline, grid and constraints.
include = ["signoff/gemshorn.limits.toml", "signoff/gemshorn.power.toml", "signoff/gemshorn.common.toml"]
design = "designs/gemshorn_13.json"

[files]
synth = "build/gemshorn_13/synth/gemshorn.v"
def = "build/gemshorn_13/final.def"
gds = "build/gemshorn_13/final.gds"

# Scan budgets that follow clk_core: the inputs at the partition's 35% of the cycle, the outputs at 10%.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.329]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.094]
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

# The levels check reads the partition's own run, whose GDS this top merges.
[[macro]]
name = "osd_part"
lef = "build/gemshorn_13/views/osd_part.lef"
gds = "build/osd_part_13/final.gds"
lib = { slow = "build/gemshorn_13/views/osd_part_ss.lib", typical = "build/gemshorn_13/views/osd_part_tt.lib", fast = "build/gemshorn_13/views/osd_part_ff.lib" }
report = "build/signoff/osd_part_13/report.json"
