source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/5_scan_stitch.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
report_cells

set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Some inputs reach gates and some outputs leave inverters directly; every port that switches gets a buffer of
# its own beside its pin.
buffer_ports -inputs -outputs
detailed_placement

set clock_net [[$block findBTerm clk_core] getNet]

# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked well apart from their
# pin registers. They leave the clock net here and join the register tree below.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}

# CLOCK TREE
# The platform's clock wire is priced at 51 ohm/um; the trunks run on M5, which has 19. A speed grade may
# build the tree of a faster flavour of the same buffer.
set clock_buffer [expr {[info exists ::env(CLOCK_BUFFER)] ? $::env(CLOCK_BUFFER) : "BUFx12_ASAP7_75t_R"}]
set clusters [expr {[info exists ::env(CLOCK_CLUSTERS)] ? $::env(CLOCK_CLUSTERS) : {}}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew 40 {*}$clusters

# MACROS ON THE REGISTER TREE
# Each register file gets a buffer of its own beside its clock pins, driven from the tree one level above the
# leaf buffer of most of its pin registers. Its own buffer and the wire across the scratch column then bring
# it in a little before those registers, which takes part of the 50 ps of hold at its inputs.
proc ungated {net} {
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# The register behind a macro input, through at most two inverters or buffers.
proc pin_register {net} {
    for {set step 0} {$step < 3} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(INV|BUF)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set macro_buffer_master [$db findMaster $clock_buffer]
set index 0
foreach inst [lsort -unique [lmap iterm $macro_clock_pins { $iterm getInst }]] {
    set leaf_nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm in $macro_clock_pins} continue
        set register [pin_register [$iterm getNet]]
        if {$register eq ""} continue
        set leaf_net [[$register findITerm CLK] getNet]
        set leaf [$leaf_net getFirstOutput]
        if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
        set feed [[[$leaf getInst] findITerm A] getNet]
        set upper [$feed getFirstOutput]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} continue
        set feed [[[$upper getInst] findITerm A] getNet]
        if {[ungated $feed]} { dict incr leaf_nets $feed }
    }
    if {![dict size $leaf_nets]} { error "no ungated leaf feeds the pin registers of [$inst getName]" }
    set feed [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]

    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $macro_clock_pins {
        if {[$iterm getInst] eq $inst} {
            $iterm connect $net
            set pin [$iterm getBBox]
        }
    }
    $buffer setLocation [expr {[$pin xMin] - 2000}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] clocked from [$feed getName]"
    incr index
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints count the port delays from the mean clock arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corners

# TIMING REPAIR
# The hold delay cells are barred with the other small drives, but they pad the register file inputs and the
# short scan links in far fewer cells than buffers do.
repair_design
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose
if {"SLVT" in $vt_flavors} {
    source flow/vt_plan.tcl
    estimate_parasitics -placement
    swap_planned_vt slow 10 0.30
}

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build/7_cts.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/7_cts.hold.rpt
report_clock_skew
report_corners
report_cells

save_stage 7_cts
