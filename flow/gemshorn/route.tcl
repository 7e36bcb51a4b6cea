source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_liberty -corner slow $::env(PARTITION_LIB)
read_liberty -corner fast $::env(PARTITION_FAST_LIB)
read_db $build/7_cts.odb
source flow/gemshorn/modes.tcl
set_mode func
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
unset_dont_use {HB*xp67_ASAP7*}

block_register_file_pin_edges

# GLOBAL ROUTE
# Signals may use M7 over the partitions; the partitions' own M1 to M6 are obstructed by their views.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M7 0.15
# The router writes its congestion report only when an edge overflows, so an empty one stands first.
close [open $build/8_route.congestion.rpt w]
global_route -congestion_report_file $build/8_route.congestion.rpt -verbose
puts "overflow [count_markers $build/8_route.congestion.rpt] gcell edges"

estimate_parasitics -global_routing
report_corners

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -hold -hold_margin 3

# A build may list register pins that get one more delay cell. The repair times the ports against the mean
# clock arrival of the top alone, and flat timing against that of both levels, which left some input port
# paths of the shift mode short of hold at FF in flat timing alone (run R12-C2).
if {[info exists ::env(HOLD_DELAY_PINS)] && $::env(HOLD_DELAY_PINS) ne ""} {
    set channel [open $::env(HOLD_DELAY_PINS)]
    set delayed 0
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name eq "" || [string index $name 0] eq "#"} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} { error "hold delay: no pin $name" }
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_delay_$delayed \
            -net_name hold_delay_net_$delayed
        incr delayed
    }
    close $channel
    puts "hold delay cells: $delayed"
}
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
detailed_route -output_drc $build/8_route.drc.rpt -top_routing_layer M7 -verbose 1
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
