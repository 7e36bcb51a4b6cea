# Release 1.3's partition: release 1.0's partition with the slot planner's repair, laid out at 941 ps in release
# 1.0's outline.
include = "signoff/osd_part.limits.toml"
design = "designs/osd_part_13.json"

[files]
synth = "build/osd_part_13/synth/osd_part.v"
def = "build/osd_part_13/final.def"
gds = "build/osd_part_13/final.gds"

# Partition port budgets: 35% of the core period outside the partition on each side, set from the top's
# floorplan (specification, section "Partition budgets").
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/osd_part_13.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/osd_part_13.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osd_part_13.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added by the layout flow"
