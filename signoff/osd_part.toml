include = "signoff/osd_part.limits.toml"
design = "designs/osd_part.json"

[files]
synth = "build/osd_part/synth/osd_part.v"
def = "build/osd_part/final.def"
gds = "build/osd_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/osd_part.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/osd_part.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osd_part.shift.sdc"]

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
