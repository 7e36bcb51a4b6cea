# Speed grade 1.125 GHz of the partition, laid out from release 1.3's sources.
include = "signoff/osd_part_1125.limits.toml"
design = "designs/osd_part_1125.json"

[files]
synth = "build/osd_part_1125/synth/osd_part.v"
def = "build/osd_part_1125/final.def"
gds = "build/osd_part_1125/final.gds"

# Partition port budgets: 35% of the core period outside the partition on each side, 0.311 ns at 888 ps
# (specification, section "Partition budgets").
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]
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
sdc = ["constraints/osd_part_1125.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/osd_part_1125.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osd_part_1125.shift.sdc"]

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
