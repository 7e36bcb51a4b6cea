source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_liberty -corner slow $::env(PARTITION_LIB)
read_liberty -corner fast $::env(PARTITION_FAST_LIB)
read_db $build/5_scan_stitch.odb
source flow/gemshorn/modes.tcl
set_mode func
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
report_cells

# PORT BUFFERS
# The register port's upper write data bits reach no register; their buffers would drive nothing and
# leave unconstrained endpoints, so they go again.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        puts "removed the unloaded port buffer on [$input getName]"
    }
}

# The reset ports' buffers are kept: their paths are bounded by a maximum delay with much to spare, and the
# repair's buffer removal took the buffer of rst_core_n out (T21), which left the port on the synchronizer's
# reset pins.
foreach port {rst_core_n rst_reg_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}

# The scan clock is held at 0 by case analysis in the functional modes, so the port buffers leave it out;
# it gets its buffer here.
set scan_clock [[$block findBTerm clk_scan] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_clock getName] -buffer_name clk_scan_port_buffer \
    -net_name clk_scan_buffered

# CLOCK ENTRY
# Clocks that enter through the west channel cross 150 um of it to the spine. The entry rows at the three clock
# pins are emptied, so that the tree's root buffers and the scan clock's port buffer stand at the pins and drive
# that wire; the rows are filled again once the tree is built.
set channel_entry [expr {[info exists ::env(CLOCK_ENTRY)] && $::env(CLOCK_ENTRY) eq "channel"}]
if {$channel_entry} {
    source flow/gemshorn/clock_entry.tcl
    set entry_heights {}
    foreach port {clk_core clk_reg clk_scan} {
        set pin [[$block findBTerm $port] getBBox]
        lappend entry_heights [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    open_entry_rows $entry_heights
    set scan_buffer [[lindex [[[$block findBTerm clk_scan] getNet] getITerms] 0] getInst]
    $scan_buffer setLocation [ord::microns_to_dbu 2.0] [lindex $entry_heights 2]
}
detailed_placement

# CLOCK TREE
# The partitions' views carry their pin-to-register latency as clock tree paths, which the tree builder
# takes as the sinks' insertion delay: their branches leave the tree that much earlier than the spine's
# registers, so each partition's port registers are clocked with the spine's. Copies of the clock mux would
# put a second tree ahead of it, so the mux stays single. A speed grade may build the tree of a faster flavour
# of the same buffer.
set clock_buffer [expr {[info exists ::env(CLOCK_BUFFER)] ? $::env(CLOCK_BUFFER) : "BUFx12_ASAP7_75t_R"}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew 40 -no_gate_clones
detailed_placement
if {$channel_entry} {
    refill_entry_rows
}

# TEST MODE TREE
# Built over the clock gates where the tree builder left them.
source flow/gemshorn/static_tree.tcl
build_static_tree test_mode
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corners

# Latest arrival at each partition's clock pin, against the spine registers' mean at the slow corner.
set mean [mean_clock_arrival clk_core slow]
foreach name {u_part0 u_part1 u_part2 u_part3} {
    puts [format "%s clock pin %.1f ps, spine registers %.1f ps" $name [get_property [get_pins $name/clk_core] arrival_max] $mean]
}

# REGISTER PORT TREE
# In shift both muxes pass clk_scan, so the register port's tree and the core tree carry one clock and every
# path between them sees the gap in their latencies as skew: 588 ps of hold at SS in a flat run. The
# crossings all run between the register block's two sides, so buffers go in at the register port tree's
# root, next to its mux, until its registers' mean arrival comes within 10 ps of that of the register
# block's core-side registers. In the functional modes the two clocks stay asynchronous and this costs
# nothing; what spread is left is repaired on the shift constraints at the next stage.

# Mean latency at the slow corner, in ps, of the clock's registers whose names match the pattern, as the
# constraints' own measure of the tree takes it.
proc mean_clock_pin_arrival {clock pattern} {
    set arrivals {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow] {
        if {[string match $pattern [get_full_name $pin]]} { lappend arrivals $latency }
    }
    if {![llength $arrivals]} { error "no register of $clock matches $pattern" }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set reg_mux [$block findInst u_clock_reset.u_reg_clock_mux.u_mux]
set root_net [[$reg_mux findITerm Y] getNet]
set core_side [mean_clock_pin_arrival clk_core u_regs.*]
set location [lmap value [$reg_mux getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
for {set count 0} {$count < 80} {incr count} {
    if {[mean_clock_pin_arrival clk_reg *] >= $core_side - 10.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$root_net getName] -location $location \
        -buffer_name reg_tree_delay_$count -net_name reg_tree_delay_$count
    estimate_parasitics -placement
}
puts [format "register port tree: %d buffers at its root, mean arrival %.1f ps against the register block's core side %.1f ps" \
    $count [mean_clock_pin_arrival clk_reg *] $core_side]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
add_shift_mode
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
