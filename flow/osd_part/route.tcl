source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
unset_dont_use {HB*xp67_ASAP7*}

set block [ord::get_db_block]

block_register_file_pin_edges

# GLOBAL ROUTE
# M2 keeps a larger reserve for the access to the cells' M1 pins. Above it, a quarter held back left the lanes'
# and-or mux clusters over capacity while every layer was a third full, so M3 to M6 keep 15%. One gcell edge
# in those clusters still ends a track over the reduced capacity, with tracks free; detailed routing closes
# there.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M6 0.15
# The router writes its congestion report only when an edge overflows, so an empty one stands first.
close [open $build/8_route.congestion.rpt w]
global_route -congestion_report_file $build/8_route.congestion.rpt -verbose
puts "overflow [count_markers $build/8_route.congestion.rpt] gcell edges"

estimate_parasitics -global_routing
report_corners

# REPAIR ON GLOBAL ROUTES
# Fast hold lost about 6 ps from the placed estimates to the global routes, so both repairs keep a few ps of
# hold in hand for the wires that follow.
repair_design
repair_timing -setup -hold -hold_margin 3
global_route -start_incremental
detailed_placement
close [open $build/8_route.congestion.rpt w]
global_route -end_incremental -congestion_report_file $build/8_route.congestion.rpt
puts "overflow [count_markers $build/8_route.congestion.rpt] gcell edges"
estimate_parasitics -global_routing
if {"SLVT" in $vt_flavors} {
    source flow/vt_plan.tcl
    swap_planned_vt slow 5 0.30
}
report_corners

# DETAILED ROUTE
detailed_route -output_drc $build/8_route.drc.rpt -top_routing_layer M6 -verbose 1
puts "router violations [count_markers $build/8_route.drc.rpt]"

# FILL
set fillers {}
foreach vt $vt_flavors {
    set suffix [dict get $vt_lef_suffix $vt]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose

# The router's patches go when the parasitics are extracted, so the layout is saved first.
save_stage final

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build/8_route.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/8_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_route.electrical.rpt
report_clock_skew
report_corners
report_cells
