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

# STATIC TEST CONTROL TREES
# Leaf buffers take groups of up to 24 loads split by location, the partitions' scan_en pins among them, and
# each level above takes up to 8 of the buffers below. A group is also split while its pins span more than
# 60 um, so that no net of the tree is a long wire; the levels end in one buffer, which a row of repeaters at
# most 60 um apart joins to the port.
proc split_by_place {items limit span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && $width + $height <= $span} { return [list $items] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_place [lrange $sorted $half end] $limit $span]
}

proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { return [centre $inst] }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [centre $inst] }
    list $x $y
}

proc place_tree_buffer {block master name input x y} {
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $input
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::tree_buffers $buffer
    return $buffer
}

# Both static test controls get such a tree: the scan enable at scan stitching, and test_mode, which reaches
# every clock gate's test enable and both clock muxes, once the clock tree builder has moved the gates. Both
# are constant in every mode, so timing never sees their slew, and later sizing took the tree's buffers down
# to hold cells (451 ps of slew at the leaves at SS, T8). The tree is therefore kept from repair.
proc build_static_tree {port} {
    set root [net_of_port $port]
    $root setDoNotTouch 0

    # Buffers that placement's repair put on the net go first, so the tree is built over all of its loads.
    set removed 1
    while {$removed} {
        set removed 0
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
            set output [[$inst findITerm Y] getNet]
            if {[llength [$output getBTerms]]} continue
            foreach load [$output getITerms] {
                if {[$load getInst] eq $inst} continue
                $load disconnect
                $load connect $root
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set removed 1
            break
        }
    }

    set loads {}
    foreach iterm [$root getITerms] {
        lappend loads [list $iterm {*}[pin_place $iterm]]
    }
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set ::tree_buffers {}
    set span [ord::microns_to_dbu 60]
    set repeaters 0
    set level 0
    set limit 24
    while {[llength $loads] > 1} {
        # High in the tree the buffers stand further apart than the span, and groups by place no longer form:
        # there a buffer takes up to four by count, and each link longer than the span gets repeaters.
        set groups [split_by_place $loads $limit $span]
        if {[llength $groups] > [llength $loads] / 2} {
            set limit 4
            set groups [split_by_place $loads $limit [expr {100 * $span}]]
        }
        set next {}
        set index 0
        foreach group $groups {
            set x 0
            set y 0
            foreach load $group {
                incr x [lindex $load 1]
                incr y [lindex $load 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set name ${port}_buffer_${level}_$index
            set buffer [place_tree_buffer $block $buffer_master $name $root $x $y]
            set net [[$buffer findITerm Y] getNet]
            foreach load $group {
                lassign $load iterm load_x load_y
                set steps [expr {int(ceil((abs($load_x - $x) + abs($load_y - $y)) / double($span))) - 1}]
                set input $net
                for {set step 1} {$step <= $steps} {incr step} {
                    set fraction [expr {double($step) / ($steps + 1)}]
                    set repeater [place_tree_buffer $block $buffer_master ${name}_repeater_[incr repeaters] $input \
                        [expr {round($x + $fraction * ($load_x - $x))}] [expr {round($y + $fraction * ($load_y - $y))}]]
                    set input [[$repeater findITerm Y] getNet]
                }
                $iterm disconnect
                $iterm connect $input
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "$port level $level: $index buffers"
        set loads $next
        if {$limit == 24} { set limit 8 }
        incr level
    }

    # Repeaters from the port to the top buffer, the first of them at the pin.
    lassign [lindex $loads 0] top x y
    set bpin [lindex [[$block findBTerm $port] getBPins] 0]
    set pin_box [$bpin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set steps [expr {int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / double($span)))}]
    set input $root
    for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set repeater [place_tree_buffer $block $buffer_master ${port}_repeater_$step $input \
            [expr {round($pin_x + $fraction * ($x - $pin_x))}] [expr {round($pin_y + $fraction * ($y - $pin_y))}]]
        set input [[$repeater findITerm Y] getNet]
    }
    $top disconnect
    $top connect $input
    $root setDoNotTouch 1
    foreach buffer $::tree_buffers {
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
    puts "$port: [expr {$level}] levels, $steps repeaters from the port"
}
