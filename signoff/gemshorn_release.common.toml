# Releases 1.0 and 1.1 at 941 ps: the modes, release 1.0's partition and the scan budgets that follow
# clk_core. Outside shift the scan inputs are timed like the partition ports, at 35% of the cycle.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.329]
driver = "BUFx2_ASAP7_75t_R"

# The scan outputs carry no functional data; outside shift they leave 10% of the cycle outside.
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

[[macro]]
name = "osd_part"
lef = "build/gemshorn/views/osd_part.lef"
gds = "build/osd_part/final.gds"
lib = { slow = "build/gemshorn/views/osd_part_ss.lib", typical = "build/gemshorn/views/osd_part_tt.lib", fast = "build/gemshorn/views/osd_part_ff.lib" }
