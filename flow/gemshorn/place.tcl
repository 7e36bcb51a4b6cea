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

# RESET SYNCHRONIZERS
# A build may hold both reset synchronizers in a region at their pins. The path from each reset pin to its
# synchronizer must arrive within one core period of the tree's latency, and the placer can otherwise pull the
# synchronizer 150 um inward toward the synchronized reset's register (run R12-T1).
if {[info exists ::env(RESET_SYNC_REGION)] && $::env(RESET_SYNC_REGION)} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach port {rst_core_n rst_reg_n} {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 8]
    set depth [ord::microns_to_dbu 10]
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
    set y_mid [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$y_mid - [$core yMin] < [$core yMax] - $y_mid} {
        set y0 [$core yMin]
        set y1 [expr {$y0 + $depth}]
    } else {
        set y1 [$core yMax]
        set y0 [expr {$y1 - $depth}]
    }
    set region [odb::dbRegion_create $block reset_synchronizers]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region reset_synchronizers]
    foreach inst [$block getInsts] {
        if {[string match {u_clock_reset.u_*_reset_sync.*} [$inst getName]]} { $group addInst $inst }
    }
    puts "reset synchronizers: [llength [$group getInsts]] cells in [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
}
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
