source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_liberty -corner slow $::env(PARTITION_LIB)
read_liberty -corner fast $::env(PARTITION_FAST_LIB)
read_db $::env(START_DB)
source flow/gemshorn/modes.tcl
source flow/gemshorn/static_tree.tcl
set_mode func
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
unset_dont_use {HB*xp67_ASAP7*}

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
# Every cell of the release keeps its place; only fill gives way to the new cells.
set start_cells [llength [$block getInsts]]
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# PATCH
# The patch names new cells, new nets, and existing nets by a pin of the cell that drives them.
set new_cells {}
set new_registers {}
set touched {}

# Names from synthesis may stand with or without the escapes that the database keeps before brackets.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc eco_net {kind args} {
    switch $kind {
        new {
            set name [lindex $args 0]
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
        }
        pin {
            lassign $args inst_name pin
            set inst [find_inst $inst_name]
            if {$inst eq "NULL"} { error "patch: no instance $inst_name in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "patch: $inst_name/$pin drives no net" }
        }
        port {
            set net [[$::block findBTerm [lindex $args 0]] getNet]
            if {$net eq "NULL"} { error "patch: port [lindex $args 0] has no net" }
        }
    }
    dict set ::touched [$net getName] 1
    return $net
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "patch: cannot create $name ($master)" }
    lappend ::new_cells $inst
}

proc eco_register {name master siblings} {
    eco_cell $name $master
    dict set ::new_registers $name $siblings
}

proc eco_connect {inst_name pin kind args} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm connect [eco_net $kind {*}$args]
}

# A rewired endpoint leaves its old cone, which is swept below once nothing reads it.
set released {}
proc eco_rewire {kind name pin source args} {
    set net [eco_net $source {*}$args]
    if {$kind eq "port"} {
        set bterm [$::block findBTerm $name]
        lappend ::released [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        lappend ::released [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
}

source $::env(PATCH)
puts "patch: [llength $new_cells] cells, [dict size $new_registers] of them registers"

# DEAD LOGIC
# Buffers and gates that drove only a rewired endpoint are removed, back to the first cell that still has a load.
set swept 0
set pending $released
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DLL|fakeregfile|osd_part)} $master]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    dict set touched [$net getName] 1
    puts "swept [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        dict set touched [$input getName] 1
        lappend pending $input
    }
    incr swept
}
puts "swept $swept cells of the old cones"

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects to, found again a few times so that
# cells deep in a cone follow their neighbours; legalization then moves the new cells alone.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lappend points [centre $cell]
        }
    }
    return $points
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set points [placed_neighbours $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# SCAN CHAINS
# Each chain is traced from its scan_in port. A new register goes into a different chain each, so the chains
# stay within one flop of each other, between two flops of the core tree behind the lockup latch, at the link
# where it adds the least wire.
proc trace_chain {index} {
    set net [[$::block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    set direct 0
    while {1} {
        set next NULL
        set buffer NULL
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$cell getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                set next $cell
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                set buffer $cell
            }
        }
        if {$next eq "NULL" && $buffer ne "NULL"} {
            set net [[$buffer findITerm Y] getNet]
            set direct 0
            continue
        }
        if {$next eq "NULL"} break
        if {[string match DLL* [[$next getMaster] getName]]} {
            set flops {}
            set net [[$next findITerm Q] getNet]
            set direct 0
            continue
        }
        lappend flops [list $next $direct]
        set net [[$next findITerm QN] getNet]
        set direct 1
    }
    return $flops
}
set chain_count 8
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [trace_chain $chain]
}
set offers {}
dict for {name siblings} $new_registers {
    set inst [$block findInst $name]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [lindex $chains $chain]
        set best {}
        for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
            set before [lindex $flops $index 0]
            lassign [lindex $flops [expr {$index + 1}]] after direct
            if {!$direct} continue
            if {[dict exists $new_registers [$before getName]] || [dict exists $new_registers [$after getName]]} continue
            set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $chain $index] }
        }
        if {[llength $best]} { lappend offers [list {*}$best $name] }
    }
}
# The registers are dealt to the chains by the assignment with the shortest longest link, then the least
# added wire; with eight of each, every assignment is tried.
set cost_of {}
foreach offer $offers {
    lassign $offer cost chain index name
    dict set cost_of $name $chain [list $cost $index]
}
set names [dict keys $new_registers]
proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}
set best {}
foreach order [permutations [lrange [lsort -integer [dict keys [lindex [dict values $cost_of] 0]]] 0 end]] {
    set worst 0
    set total 0
    set fits 1
    foreach name $names chain $order {
        if {![dict exists $cost_of $name $chain]} { set fits 0; break }
        set cost [lindex [dict get $cost_of $name $chain] 0]
        if {$cost > $worst} { set worst $cost }
        incr total $cost
    }
    if {$fits && (![llength $best] || $worst < [lindex $best 0] || ($worst == [lindex $best 0] && $total < [lindex $best 1]))} {
        set best [list $worst $total $order]
    }
}
if {![llength $best]} { error "no assignment of the new registers to the chains" }
set long_link [expr {20 * [$block getDbUnitsPerMicron]}]
proc scan_link_buffer {net beside suffix} {
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] scan_link_buffer_$suffix]
    set output [odb::dbNet_create $::block scan_link_buffer_${suffix}_y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[centre $beside]
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    dict set ::touched [$output getName] 1
    return $output
}
set placed_registers {}
foreach name $names chain [lindex $best 2] {
    lassign [dict get $cost_of $name $chain] cost index
    set flops [lindex $chains $chain]
    set before [lindex $flops $index 0]
    set after [lindex $flops [expr {$index + 1}] 0]
    set inst [$block findInst $name]
    set link [[$before findITerm QN] getNet]
    set back [[$inst findITerm QN] getNet]
    set si [$after findITerm SI]
    $si disconnect
    dict set touched [$link getName] 1
    dict set touched [$back getName] 1

    # A long link gets a buffer at each end, so that neither flop's functional output carries the wire.
    if {$cost > $long_link} {
        set link [scan_link_buffer $link $before ${chain}_out]
        set back [scan_link_buffer $back $inst ${chain}_back]
    }
    [$inst findITerm SI] connect $link
    $si connect $back
    lappend placed_registers $name
    puts "chain $chain: $name between [$before getName] and [$after getName], [expr {$cost / 1000.0}] um more wire"
}
if {[llength $placed_registers] != [dict size $new_registers]} {
    error "only [llength $placed_registers] of [dict size $new_registers] new registers found a chain"
}

# LEGALIZATION
# The release's cells are locked while the new ones find free sites, then get their own status back.
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}

# CLOCKS AND SCAN ENABLE
# A new register takes the clock leaf and the scan-enable leaf of the nearest register that shares its clock
# in synthesis, so the trees keep their roots, buffers and balance.
dict for {name siblings} $new_registers {
    set inst [$block findInst $name]
    set nearest NULL
    foreach sibling $siblings {
        set other [find_inst $sibling]
        if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {$nearest eq "NULL" || [distance $inst $other] < [distance $inst $nearest]} { set nearest $other }
    }
    if {$nearest eq "NULL"} { error "no clock neighbour for $name" }
    # The leaf nets of the clock and static trees are kept from repair, so that mark is lifted for the join.
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $kept
        dict set touched [$net getName] 1
    }
    puts "$name: clock and scan enable from [$nearest getName], [expr {[distance $inst $nearest] / 1000.0}] um away"
}

global_connect

# ROUTING
# Only nets whose pins changed lose their wires; the router then routes them and leaves the rest.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "nets to route: $rerouted"
global_route -end_incremental
estimate_parasitics -global_routing
report_corners

detailed_route -output_drc $build/eco.drc.rpt -top_routing_layer M7 -verbose 1
puts "router violations [count_markers $build/eco.drc.rpt]"

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
puts "instances [llength [$block getInsts]], against $start_cells at the start, fill included"

save_stage final

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $build/eco.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $build/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.electrical.rpt
report_corners
