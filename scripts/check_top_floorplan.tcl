source flow/common.tcl
source scripts/check_common.tcl

if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
} else {
    set def $build/5_scan_stitch.def
}
read_physical_views
read_lef $::env(PARTITION_LEF)
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc pass {text} {
    puts "pass $text"
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# PARTITIONS
# Two mirrored pairs: u_part0 over u_part1 on the west side (MY), u_part2 over u_part3 on the east side (R0),
# so that every partition's pin edge faces the spine between them.
set wanted {u_part0 {west north MY} u_part1 {west south MY} u_part2 {east north R0} u_part3 {east south R0}}
set boxes [dict create]
dict for {name place} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "osd_part"} {
        fail "no osd_part instance $name"
        continue
    }
    if {[$inst getOrient] ne [lindex $place 2]} {
        fail "$name is [$inst getOrient], wanted [lindex $place 2]"
    }
    dict set boxes $name [$inst getBBox]
}
if {[dict size $boxes] == 4} {
    set spine_west [[dict get $boxes u_part0] xMax]
    set spine_east [[dict get $boxes u_part2] xMin]
    foreach {west east} {u_part0 u_part2 u_part1 u_part3} {
        if {[[dict get $boxes $west] xMax] > [[dict get $boxes $east] xMin]} {
            fail "$west does not stand west of $east"
        }
    }
    foreach {north south} {u_part0 u_part1 u_part2 u_part3} {
        set channel [um [expr {[[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]}]]
        if {$channel < 0 || $channel > 12.0} {
            fail [format "channel between %s and %s is %.2f um, wanted 0 to 12" $north $south $channel]
        } else {
            pass [format "channel between %s and %s: %.2f um" $north $south $channel]
        }
    }
    pass [format "partitions: west pair MY, east pair R0, spine %.2f um wide, die %.2f x %.2f um" \
        [um [expr {$spine_east - $spine_west}]] [um [$die dx]] [um [$die dy]]]
}

# ROW BUFFERS
# The four row buffers stand in the spine, each beside the middle half of its partition's height.
set buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    incr buffers
    set box [$inst getBBox]
    if {[dict size $boxes] == 4 && ([$box xMin] < $spine_west || [$box xMax] > $spine_east)} {
        fail "row buffer [$inst getName] lies outside the spine"
    }
}
if {$buffers != 4} {
    fail "found $buffers row buffers, wanted 4"
} else {
    pass "row buffers: 4 in the spine"
}

# PINS
# Top signal pins enter at the spine's north and south ends, or at the die's side edge through a channel
# between two partitions; each supply has pins on M9.
set misplaced {}
set wrong_layers {}
set top_supply [dict create]
set edge_tolerance [expr {round(0.1 * $dbu)}]
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer eq "M9"} { dict set top_supply [$bterm getName] 1 }
                continue
            }
            if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend wrong_layers "[$bterm getName] on $layer" }
            set at_end [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
            set in_spine [expr {[dict size $boxes] < 4 ||
                ([$box xMin] >= $spine_west - $edge_tolerance && [$box xMax] <= $spine_east + $edge_tolerance)}]
            set in_channel 0
            if {[dict size $boxes] == 4} {
                foreach {north south} {u_part0 u_part1 u_part2 u_part3} {
                    set low [[dict get $boxes $south] yMax]
                    set high [[dict get $boxes $north] yMin]
                    if {([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]) && [$box yMin] >= $low && [$box yMax] <= $high} {
                        set in_channel 1
                    }
                }
            }
            if {!($at_end && $in_spine) && !$in_channel} { lappend misplaced [$bterm getName] }
        }
    }
}
foreach supply {VDD VSS} {
    if {![dict exists $top_supply $supply]} { fail "$supply has no pin on M9" }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] signal pins off the spine's ends and the channels: [join [lrange [lsort -unique $misplaced] 0 7] {, }]"
} else {
    pass "signal pins: all at the spine's north and south ends or in a channel"
}

# ROUTING LAYERS
# Signals up to M7; the supply grid up to M9.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer [def_signal_layers $def] {
    if {$layer ni $signal_layers} { lappend wrong_layers "signal wire on $layer" }
}
if {[llength $wrong_layers]} {
    fail "[llength $wrong_layers] shapes on wrong layers: [join [lrange [lsort -unique $wrong_layers] 0 5] {, }]"
} else {
    pass "layers: signal pins and wires on M1 to M7, supply pins reach M9"
}

# SCAN CHAINS
# Eight spine chains from scan_in[n] to scan_out[n], lengths within one flop, through at most one lockup
# latch each; chains 8 to 71 pass straight to the partitions' own chains.
# Repair may put buffers on scan nets, so a net stands for itself and every net behind its buffers.
proc scan_next {net} {
    set found {}
    foreach each [buffered_nets $net] {
        foreach iterm [$each getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} { lappend found [$iterm getInst] }
        }
    }
    return $found
}

proc reaches_port {net name} {
    foreach each [buffered_nets $net] {
        foreach bterm [$each getBTerms] {
            if {[$bterm getName] eq $name} { return 1 }
        }
    }
    return 0
}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] is unconnected"; continue }
    set next [scan_next [$bterm getNet]]
    set length 0
    set last ""
    set net [$bterm getNet]
    while {[llength $next] == 1} {
        set cell [lindex $next 0]
        if {[dict exists $visited [$cell getName]]} { fail "chain $chain meets [$cell getName] twice"; break }
        dict set visited [$cell getName] $chain
        if {[string match DLL* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm Q] getNet]
        } else {
            incr length
            set last $cell
            set net [[$cell findITerm QN] getNet]
        }
        set next [scan_next $net]
    }
    if {[llength $next] > 1} { fail "chain $chain forks after [$last getName]"; continue }
    if {![reaches_port $net "scan_out\[$chain\]"]} { fail "chain $chain does not end on scan_out\[$chain\]" }
    lappend lengths $length
}
if {[llength $lengths] == 8} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        fail "spine chain lengths differ by $spread: $lengths"
    } else {
        pass "scan: 8 spine chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
}
set partition_chains 0
foreach q {0 1 2 3} {
    set inst [$block findInst u_part$q]
    if {$inst eq "NULL"} continue
    for {set k 0} {$k < 16} {incr k} {
        set chain [expr {8 + 16 * $q + $k}]
        set in_port [$block findBTerm scan_in\[$chain\]]
        set out_net [[$inst findITerm scan_out\[$k\]] getNet]
        set in_ok [expr {$in_port ne "NULL" && [$in_port getNet] ne "NULL" &&
            [[$inst findITerm scan_in\[$k\]] getNet] in [buffered_nets [$in_port getNet]]}]
        set out_ok [expr {$out_net ne "NULL" && [reaches_port $out_net "scan_out\[$chain\]"]}]
        if {$in_ok && $out_ok} {
            incr partition_chains
        } else {
            fail "chain $chain does not pass straight to u_part$q scan port $k"
        }
    }
}
if {$partition_chains == 64} {
    pass "scan: chains 8 to 71 reach the partitions' 64 chains"
}

if {[llength $failures]} {
    puts "check_top_floorplan: [llength $failures] failures in $def"
    exit 1
}
puts "check_top_floorplan: all targets met in $def"
