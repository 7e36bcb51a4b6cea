# Release 1.2: release 1.1's sources with the repairs of release 1.2, laid out afresh around release 1.0's
# partition with release 1.0's top scripts, outline, grid and constraints. The grid is release 1.0's, so its
# committed bump feed points serve here too, and CI compares them with this top's grid stage.
include = ["signoff/gemshorn.limits.toml", "signoff/gemshorn.power.toml", "signoff/gemshorn.common.toml"]
design = "designs/gemshorn_12.json"

[files]
synth = "build/gemshorn_12/synth/gemshorn.v"
def = "build/gemshorn_12/final.def"
gds = "build/gemshorn_12/final.gds"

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
lef = "build/gemshorn_12/views/osd_part.lef"
gds = "build/osd_part/final.gds"
lib = { slow = "build/gemshorn_12/views/osd_part_ss.lib", typical = "build/gemshorn_12/views/osd_part_tt.lib", fast = "build/gemshorn_12/views/osd_part_ff.lib" }
report = "build/signoff/osd_part/report.json"
