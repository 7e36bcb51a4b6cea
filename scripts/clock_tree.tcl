source scripts/check_common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting CORNER SS]
set top [setting TOP gemshorn]
set clock_name [setting CLOCK clk_core]
set top_netlist [setting TOP_NETLIST build/gemshorn/final.v]
set top_spef [setting TOP_SPEF build/gemshorn/final.spef]
set part_netlist [setting PART_NETLIST build/osd_part/final.v]
set part_spef [setting PART_SPEF build/osd_part/final.spef]
set sdc [setting SDC constraints/$top.func.sdc]
set out [setting OUT build/checks/clock_tree]
set prefix $out/$corner
set_thread_count [setting FLOW_THREADS 1]
file mkdir $out
file delete -force $prefix.summary

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# The summary is written on every way out, so that the runner can tell a failed session from a missing one.
proc finish {} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    set channel [open $::prefix.summary w]
    foreach line $::results { puts $channel $line }
    foreach text $::failures { puts $channel "FAIL $text" }
    puts $channel "verdict $verdict"
    close $channel
    puts "clock_tree $::corner: $verdict"
    if {$verdict ne "PASS"} { exit 1 }
}
set results [list "corner $corner" "clock $clock_name" "top $top_netlist $top_spef" "partition $part_netlist $part_spef" \
    "sdc $sdc"]

foreach file [list $top_netlist $top_spef $part_netlist $part_spef $sdc] {
    if {![file readable $file]} { fail "missing $file" }
}
if {$corner ni {SS TT FF}} { fail "corner $corner is none of SS, TT and FF" }
if {[llength $failures]} { finish }

# LIBRARIES, NETLISTS, PARASITICS
lappend results "vt [read_check_libraries $corner]"
read_verilog $top_netlist
read_verilog $part_netlist
if {![link_design -no_black_boxes $top]} {
    fail "cells of $top_netlist or $part_netlist are in no Liberty file"
    finish
}
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "osd_part"} continue
    if {![get_property $cell is_hierarchical]} { fail "[get_full_name $cell] is not linked to the partition's netlist" }
    lappend partitions [get_full_name $cell]
}
if {![llength $partitions]} {
    fail "$top_netlist holds no instance of osd_part"
    finish
}
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

# CONSTRAINTS
# The functional mode behind the built tree. The derates are taken off, so that every figure is the nominal
# insertion delay of the corner; the SPEF is read again after the SDC has set the port loads.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $top_spef
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
    fail "$sdc defines no clock $clock_name"
    finish
}
set annotation [loaded_unannotated_drivers]
if {![llength $annotation]} {
    fail "report_parasitic_annotation gave no count"
} elseif {[llength [lindex $annotation 2]]} {
    fail "[llength [lindex $annotation 2]] drivers with loads lack parasitics, such as [join [lrange [lindex $annotation 2] 0 4] {, }]"
}

# ARRIVALS
# The arrival of the port's rising edge at a pin is the earlier of the pin's late rise and fall arrivals: a
# rise behind buffers, or a fall behind an inversion. The falling edge comes half a period later.
proc arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} { return "" }
    return [expr {min($rise, $fall)}]
}

proc inverted {pin} {
    expr {[get_property $pin arrival_max_fall] < [get_property $pin arrival_max_rise]}
}

# stats VALUES: count, min, mean, max and skew
proc stats {values} {
    if {![llength $values]} { return {0 - - - -} }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] [format %.1f $low] [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [format %.1f $high] [format %.1f [expr {$high - $low}]]
}

# SINKS
# Flops and latches on the clock, by level, and the register files apart from them. A pin that another clock
# also reaches has no single arrival and is counted apart.
set port [get_ports -quiet $clock_name]
if {![llength $port]} {
    fail "$top has no port $clock_name"
    finish
}
lappend results [format "port %s %.1f" $clock_name [arrival $port]]

set macro_cells {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*"] {
    dict set macro_cells [get_full_name $cell] 1
}
set clock_pin_of {}
set level_arrivals [dict create spine {}]
set level_macros [dict create spine {}]
foreach partition $partitions {
    dict set level_arrivals $partition {}
    dict set level_macros $partition {}
}
set shared 0
set inverted 0
set unclocked {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[llength [get_property $pin clocks]] != 1} {
        incr shared
        continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
        lappend unclocked $name
        continue
    }
    incr inverted [inverted $pin]
    set level spine
    set slash [string first / $name]
    if {$slash > 0 && [dict exists $level_arrivals [string range $name 0 [expr {$slash - 1}]]]} {
        set level [string range $name 0 [expr {$slash - 1}]]
    }
    if {[dict exists $macro_cells $cell]} {
        dict lappend level_macros $level $value
    } else {
        dict set clock_pin_of $cell $value
        dict lappend level_arrivals $level $value
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins of $clock_name have no arrival, such as [join [lrange $unclocked 0 2] {, }]"
}
lappend results "left_out other_clocks $shared inverted $inverted"
lappend results "registers all [stats [concat {*}[dict values $level_arrivals]]]"
lappend results "macros all [stats [concat {*}[dict values $level_macros]]]"

# (a) the spine's registers, (b) each partition's clock pin, (c) the registers of each partition, from the port
# and from the partition's own pin
lappend results "registers spine [stats [dict get $level_arrivals spine]]"
lappend results "macros spine [stats [dict get $level_macros spine]]"
if {![llength [dict get $level_arrivals spine]]} { fail "no register of the spine is on $clock_name" }
foreach partition $partitions {
    set pin [get_pins -quiet $partition/$clock_name]
    set pin_arrival [expr {[llength $pin] ? [arrival $pin] : ""}]
    if {$pin_arrival eq ""} {
        fail "no arrival at $partition/$clock_name"
        continue
    }
    set values [dict get $level_arrivals $partition]
    if {![llength $values]} { fail "no register of $partition is on $clock_name" }
    lappend results [format "pin %s %.1f" $partition $pin_arrival]
    lappend results "registers $partition [stats $values]"
    lappend results "own $partition [stats [lmap value $values { expr {$value - $pin_arrival} }]]"
    lappend results "macros $partition [stats [dict get $level_macros $partition]]"
}

# (d) ACROSS EACH PARTITION BOUNDARY
# For every data port of a partition, the registers that launch onto its net and those that capture from it,
# one side in the spine and the other in the partition. The skew of a pair is the capture register's arrival
# less the launch register's. Scan and test ports are timed in the shift mode and left out here.
proc side_registers {pins} {
    set cells {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $::clock_pin_of $cell]} { dict set cells $cell [dict get $::clock_pin_of $cell] }
    }
    return $cells
}

set channel [open $prefix.boundary.txt w]
foreach partition $partitions {
    foreach direction {input output} {
        set nets 0
        set skews {}
        set spine_side {}
        set partition_side {}
        foreach pin [get_pins -of_objects [get_cells $partition] -filter "direction == $direction"] {
            set port_name [string range [get_full_name $pin] [string length $partition/] end]
            if {[regexp {^(scan_|test_mode$)} $port_name] || $port_name eq $clock_name} continue
            set launch [side_registers [get_fanin -to $pin -startpoints_only -flat]]
            set capture [side_registers [get_fanout -from $pin -endpoints_only -flat]]
            if {![dict size $launch] || ![dict size $capture]} continue
            incr nets
            if {$direction eq "input"} {
                set spine_side [dict merge $spine_side $launch]
                set partition_side [dict merge $partition_side $capture]
            } else {
                set spine_side [dict merge $spine_side $capture]
                set partition_side [dict merge $partition_side $launch]
            }
            dict for {from from_arrival} $launch {
                dict for {to to_arrival} $capture {
                    set skew [expr {$to_arrival - $from_arrival}]
                    lappend skews $skew
                    puts $channel [format "%-8s %-7s %8.1f  %s -> %s" $partition $direction $skew $from $to]
                }
            }
        }
        if {!$nets} {
            fail "no $direction port of $partition has registers on both sides"
            continue
        }
        lassign [stats [dict values $spine_side]] spine_count - spine_mean
        lassign [stats [dict values $partition_side]] partition_count - partition_mean
        lassign [stats $skews] pairs skew_min skew_mean skew_max
        lappend results "boundary $partition $direction nets $nets spine $spine_count $spine_mean partition\
            $partition_count $partition_mean pairs $pairs $skew_min $skew_mean $skew_max"
    }
}
close $channel

finish
