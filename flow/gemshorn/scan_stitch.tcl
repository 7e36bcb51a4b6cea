source flow/common.tcl

read_libraries
read_liberty $::env(PARTITION_LIB)
read_db $build/4_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
source flow/gemshorn/static_tree.tcl

# The clock root of a flop is the first cell upstream of its clock pin that is neither a buffer, an inverter
# nor a clock gate: one of the two clock muxes.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [$cell getName]
        }
    }
    return unclocked
}

# SCAN FLOPS BY CLOCK DOMAIN
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root $inst] [list $inst {*}[centre $inst]]
    }
}
set domain_names [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
foreach name $domain_names {
    puts "clock domain $name: [llength [dict get $domains $name]] scan flops"
}
set chain_count 8
set total 0
dict for {name flops} $domains { incr total [llength $flops] }
if {$total < $chain_count} { error "only $total scan flops" }
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# HEADS OF THE SMALLER DOMAINS
# The smaller clock domains fill the starts of the last chains, each ahead of a lockup latch, so every chain
# crosses between clock trees at most once and ends in its own strip, next to its scan_out port. A head runs
# from north to south, towards the foot of the strip where the main domain takes over.
set heads [lrepeat $chain_count {}]
set chain [expr {$chain_count - 1}]
foreach name [lrange $domain_names 1 end] {
    set flops [lsort -integer -decreasing -index 2 [dict get $domains $name]]
    while {[llength $flops]} {
        if {$chain < 0} { error "the smaller clock domains do not fit the chain ends" }
        set room [expr {[lindex $lengths $chain] - 1}]
        lset heads $chain [lrange $flops 0 [expr {$room - 1}]]
        set flops [lrange $flops $room end]
        incr chain -1
    }
}

# CHAIN ORDER
# The main domain is cut into eight strips by x, one a chain, each sized so that the chains come out within one
# flop of each other, and each chain climbs its strip from its scan_in port at the spine's south end to its
# scan_out port at the north end. Within the strip it snakes through rows a few cells high, so that each
# link, an extra load on a functional QN, stays about a cell pitch long.
set step [expr {round(1.62 * [$block getDbUnitsPerMicron])}]
set main [lsort -integer -index 1 [dict get $domains [lindex $domain_names 0]]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {[lindex $lengths $chain] - [llength [lindex $heads $chain]]}]
    set strip [lrange $main $start [expr {$start + $length - 1}]]
    incr start $length
    set keyed {}
    foreach entry $strip {
        lassign $entry inst x y
        set row [expr {$y / $step}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
    set head [lmap entry [lindex $heads $chain] { lindex $entry 0 }]
    lappend chains [list $order $head]
}

# A chain must not end on a synchronizer stage: hand its end to the nearest plain flop of the same part.
proc plain_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp -nocase {sync} [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "a chain part holds synchronizer flops only" }
    if {$index == $last} { return $order }
    concat [lreplace $order $index $index] [list [lindex $order $index]]
}

# STITCHING
# SDFH has only QN, so each link inverts; the shift test accounts for it.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set chain 0
foreach parts $chains {
    lassign $parts order head
    set order [plain_end $order]
    set previous [net_of_port scan_in\[$chain\]]
    foreach inst [concat $head [list lockup] $order] {
        if {$inst eq "lockup"} {
            if {![llength $head]} continue
            # The latch is transparent while the launching tree's clock is low, so the next tree may capture
            # late without losing the bit.
            set launcher [lindex $head end]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[centre $launcher]
            $latch setPlacementStatus PLACED
            continue
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The port may lie at the far end of the spine, so a buffer beside the last flop drives it and the flop's
    # functional paths see no long wire.
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_out_buffer_${chain}_y]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[centre $last]
    $buffer setPlacementStatus PLACED

    # The netlist ties the spine's scan outputs low until now.
    set bterm [$block findBTerm scan_out\[$chain\]]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match TIELO* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $bterm connect $previous
    puts "chain $chain: [expr {[llength $order] + [llength $head]}] flops[expr {[llength $head] ? ", [llength $head] ahead of a lockup latch" : ""}]"
    incr chain
}

# SCAN ENABLE TREE
# test_mode's tree waits for the clock tree stage, because the tree builder moves the clock gates that it
# reaches.
build_static_tree scan_en

# ELECTRICAL REPAIR
# Links to a chain's far port and the lockup latches' links to the other domain are long wires.
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
repair_design

global_connect
detailed_placement
check_placement -verbose
check_supplies

save_stage 5_scan_stitch
