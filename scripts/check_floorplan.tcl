source flow/common.tcl
source scripts/check_common.tcl

if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
} else {
    set def $build/5_scan_stitch.def
}
read_physical_views
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc pass {text} {
    puts "pass $text"
}

# ASPECT
# The long edge faces the spine, so the outline stands 1.6 times as tall as it is wide.
set aspect [expr {$height / $width}]
if {abs($aspect - 1.6) > 0.05} {
    fail [format "aspect %.3f, wanted 1.6 within 0.05" $aspect]
} else {
    pass [format "outline %.2f x %.2f um, aspect %.3f" $width $height $aspect]
}

# MACROS
# Cell banks flush on the east edge, scratch banks in a column west of them across a 4 to 6 um pin channel;
# all in R0, with their pins on the west edge.
set banks {}
set scratch {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ne "R0"} {
        fail "macro [$inst getName] is [$inst getOrient], wanted R0"
    }
    switch $master {
        fakeregfile_128x64 { lappend banks $inst }
        fakeregfile_32x46 { lappend scratch $inst }
        default { fail "unexpected macro [$inst getName] ($master)" }
    }
}
if {[llength $banks] != 4 || [llength $scratch] != 8} {
    fail "found [llength $banks] cell banks and [llength $scratch] scratch banks, wanted 4 and 8"
}
set bank_west [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]]
set scratch_east [tcl::mathfunc::max {*}[lmap inst $scratch { [$inst getBBox] xMax }]]
foreach inst $banks {
    if {[[$inst getBBox] xMax] != [$die xMax] || [[$inst getBBox] xMin] != $bank_west} {
        fail "cell bank [$inst getName] is not in the column on the east edge"
    }
}
foreach inst $scratch {
    if {[[$inst getBBox] xMax] != $scratch_east} {
        fail "scratch bank [$inst getName] is not in the scratch column"
    }
}
set channel [expr {($bank_west - $scratch_east) / $dbu}]
if {$channel < 4.0 || $channel > 6.0} {
    fail [format "pin channel %.2f um, wanted 4 to 6" $channel]
} else {
    pass [format "macros: 4 cell banks on the east edge, 8 scratch banks west of them, channel %.2f um, all R0" $channel]
}

# HALOS
# No row comes within 2.5 um (east and west) or 2.0 um (north and south) of a macro.
set halo_x [expr {round(2.5 * $dbu)}]
set halo_y [expr {round(2.0 * $dbu)}]
set intrusions 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst [concat $banks $scratch] {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] + $halo_x && [$macro xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo_y && [$macro yMin] - $halo_y < [$box yMax]} {
            incr intrusions
        }
    }
}
if {$intrusions} {
    fail "$intrusions rows lie inside a macro halo"
} else {
    pass "halos: no row within 2.5 x 2.0 um of a macro"
}

# UTILIZATION
# Standard cells over the row area, fill aside. The starting target is 53%; where the macro stack alone sets
# the height, the rows are larger than the cells need and only the upper bound holds. A routed partition
# carries its clock tree, repair and hold buffers too, and is held to 70%.
set most [expr {[info exists ::env(CHECK_ROUTED)] ? 0.70 : 0.60}]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [[$row getBBox] dx] * double([[$row getBBox] dy])}]
}
set utilization [expr {$cell_area / $row_area}]
set stack [expr {max(4 * [[[lindex $banks 0] getBBox] getDY], 8 * [[[lindex $scratch 0] getBBox] getDY]) / $dbu}]
set stack_bound [expr {$height <= $stack + 4.0 + 0.27 + 1e-6}]
if {$utilization > $most} {
    fail [format "utilization %.1f%%, over %.0f%%" [expr {100 * $utilization}] [expr {100 * $most}]]
} elseif {$utilization < 0.46 && !$stack_bound} {
    fail [format "utilization %.1f%%, under 46%% with an outline not set by the macro stack" [expr {100 * $utilization}]]
} else {
    pass [format "utilization %.1f%% of %.0f um2 of rows%s" [expr {100 * $utilization}] [expr {$row_area / $dbu / $dbu}] \
        [expr {$stack_bound ? " (height set by the macro stack)" : ""}]]
}

# PINS
# Every signal pin lies on the west edge; supplies are M6 straps.
set off_edge {}
set high_layers {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} { lappend high_layers "[$bterm getName] on $layer" }
            } else {
                if {[$box xMin] != [$die xMin]} { lappend off_edge [$bterm getName] }
                if {$layer ni {M2 M3 M4 M5 M6}} { lappend high_layers "[$bterm getName] on $layer" }
            }
        }
    }
}
if {[llength $off_edge]} {
    fail "[llength $off_edge] signal pins off the west edge: [join [lrange [lsort -unique $off_edge] 0 7] {, }]"
} else {
    pass "signal pins: all [expr {[llength [$block getBTerms]] - 2}] on the west edge"
}

# ROUTING LAYERS
# Pins, the grid and any wire stay on M1 to M6.
set allowed {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set name [[$via getTopLayer] getName]
            } else {
                set name [[$box getTechLayer] getName]
            }
            if {$name ni $allowed} { lappend high_layers "[$net getName] grid on $name" }
        }
    }
}

foreach layer [def_signal_layers $def] {
    if {$layer ni $allowed} { lappend high_layers "signal wire on $layer" }
}
if {[llength $high_layers]} {
    fail "[llength $high_layers] shapes outside M1 to M6 or supply pins off M6: [join [lrange [lsort -unique $high_layers] 0 5] {, }]"
} else {
    pass "layers: pins, grid and wires on M1 to M6, supply pins on M6"
}

# SCAN CHAINS
# Sixteen chains from scan_in[n] to scan_out[n], lengths within one flop, every scan flop on exactly one, and
# none ending on a synchronizer's first stage.
proc scan_input_on {net} {
    set found {}
    foreach each [buffered_nets $net] {
        foreach iterm [$each getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [$iterm getInst] }
        }
    }
    return $found
}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] is unconnected"; continue }
    set next [scan_input_on [$bterm getNet]]
    set length 0
    set last ""
    while {[llength $next] == 1} {
        set flop [lindex $next 0]
        if {[dict exists $visited [$flop getName]]} { fail "chain $chain meets [$flop getName] twice"; break }
        dict set visited [$flop getName] $chain
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        set next [scan_input_on $net]
    }
    if {[llength $next] > 1} { fail "chain $chain forks after [$last getName]"; continue }

    # The last flop reaches its scan_out pin straight or through buffers.
    set ends {}
    foreach each [buffered_nets $net] {
        foreach net_bterm [$each getBTerms] { lappend ends [$net_bterm getName] }
    }
    if {"scan_out\[$chain\]" ni $ends} { fail "chain $chain does not end on scan_out\[$chain\]" }
    if {$last ne "" && [regexp -nocase {sync|(^|\.)stage1([^0-9A-Za-z_]|$)} [$last getName]]} {
        fail "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $lengths] == 16} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} { fail "chain lengths differ by $spread: $lengths" }
    if {[dict size $visited] != $scan_flops} { fail "[dict size $visited] of $scan_flops scan flops are on the chains" }
    if {$spread <= 1 && [dict size $visited] == $scan_flops} {
        pass "scan: 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, all $scan_flops scan flops"
    }
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $def"
    exit 1
}
puts "check_floorplan: all targets met in $def"
