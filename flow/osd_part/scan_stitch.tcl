source flow/common.tcl

read_libraries
read_db $build/4_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set chain_count 16
set total [llength $flops]
if {$total < $chain_count} { error "only $total scan flops" }

# CHAIN ORDER
# Sixteen bands by height, each as long as the others to within one flop. A chain runs east along the lower
# half of its band and back west along the upper half, so both of its ends lie near the pin edge.
set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $outward $homeward] { lindex $entry 0 }]

    # A chain must not end on the first stage of a synchronizer (stage1 of the wrapper, or any flop of an
    # instance named for a synchronizer): hand its end to the nearest plain flop.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp -nocase {sync|(^|\.)stage1([^0-9A-Za-z_]|$)} [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "chain $chain holds synchronizer flops only" }
    if {$index != $last} {
        set plain [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $plain]]
    }
    lappend chains $order
}

# STITCHING
# SDFH has only QN, so each link inverts; the shift test accounts for it.
set chain 0
foreach order $chains {
    set previous [net_of_port scan_in\[$chain\]]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The netlist ties each scan output low until now.
    set bterm [$block findBTerm scan_out\[$chain\]]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIELO* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    # A buffer beside the last flop keeps the wire to the pin off the flop's functional net.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set out [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm Y] connect $out
    $bterm connect $out
    $buffer setLocation {*}[centre [lindex $order end]]
    $buffer setPlacementStatus PLACED
    puts "chain $chain: [llength $order] flops"
    incr chain
}

# SCAN ENABLE TREE
# Leaf buffers take groups of up to 24 SE pins split by location, and each level above takes up to 8 of the
# buffers below, until the port drives at most 8.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

set scan_enable [net_of_port scan_en]
$scan_enable setDoNotTouch 0
set loads {}
foreach iterm [$scan_enable getITerms] {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
set limit 24
while {[llength $loads] > 8} {
    set next {}
    set index 0
    foreach group [split_by_place $loads $limit] {
        set name scan_en_buffer_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        set x 0
        set y 0
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable level $level: $index buffers"
    set loads $next
    set limit 8
    incr level
}

# The scan pins were placed before they drove anything; place the pins again beside what they now reach.
# The spine-edge constraint of the floorplan still holds. A speed grade keeps its release's pins.
if {![info exists ::env(PIN_PLACEMENT)]} {
    place_pins -hor_layers M4 -ver_layers M5
}

global_connect
detailed_placement
check_placement -verbose

save_stage 5_scan_stitch
