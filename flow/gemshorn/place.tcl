source flow/common.tcl

read_libraries
read_liberty $::env(PARTITION_LIB)
read_db $build/3_scan_swap.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The scan enable stays whole here: its tree is built by location once the chains are stitched.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# GLOBAL PLACEMENT
# A first pass with the pins free on their edges, then the pins where their registers went within their
# ends of the spine, then the timing-driven pass.
set density 0.6
global_placement -skip_io -density $density
source flow/gemshorn/pins.tcl
place_top_pins
global_placement -timing_driven -routability_driven -density $density

# LEGALIZATION
# The stage is saved legal, so that the supply check finds every cell on its rails.
detailed_placement
check_placement

# PLACED TIMING
estimate_parasitics -placement
if {"SLVT" in $vt_flavors} {
    source flow/vt_plan.tcl
    swap_planned_vt "" 25 0.30
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build/4_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/4_place.hold.rpt
report_wns -digits 1
report_tns -digits 1

save_stage 4_place
