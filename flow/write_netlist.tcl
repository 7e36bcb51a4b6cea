source flow/common.tcl

read_physical_views
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
read_db $::env(DB)

# Fill and tap cells have no logic and stay out of the netlist.
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT)
