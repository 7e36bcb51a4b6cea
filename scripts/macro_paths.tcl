source scripts/check_common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level [setting LEVEL osd_part]
set netlist [setting NETLIST build/$level/final.v]
set spef [setting SPEF build/$level/final.spef]
set sdc [setting SDC constraints/$level.func.sdc]
set part_lib [setting PART_LIB build/gemshorn/views/osd_part_ss.lib]
set out [setting OUT build/checks/macro_paths]
set prefix $out/$level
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
    puts "macro_paths $::level: $verdict"
    if {$verdict ne "PASS"} { exit 1 }
}
set results [list "level $level" "netlist $netlist" "spef $spef" "sdc $sdc"]

# Register files of each level, with the count that the floorplan places
set kinds [dict create osd_part {fakeregfile_128x64 4 fakeregfile_32x46 8} gemshorn {fakeregfile_64x64 4}]
if {![dict exists $kinds $level]} {
    fail "level $level is neither osd_part nor gemshorn"
    finish
}
set inputs [list $netlist $spef $sdc]
if {$level eq "gemshorn"} {
    lappend inputs $part_lib
    lappend results "partition_view $part_lib"
}
foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
}
if {[llength $failures]} { finish }

# LIBRARIES AT SS
lappend results "vt [read_check_libraries SS]"
if {$level eq "gemshorn"} { read_liberty $part_lib }

# ONE LEVEL
# The top is linked with the partitions as their timing view, as sign-off times it.
read_verilog $netlist
if {![link_design -no_black_boxes $level]} {
    fail "cells of $netlist are in no Liberty file"
    finish
}

# PARASITICS AND CONSTRAINTS
# The functional mode behind a built clock tree. The BIST mux selects are left free, as the constraints leave
# them. The SPEF is read again after the SDC has set the port loads.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
foreach clock [all_clocks] {
    lappend results [format "clock %s %.1f" [get_name $clock] [get_property $clock period]]
}

# Drivers without parasitics, which must not lie on a reported path
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
        -> count names partial partial_names]} {
    fail "report_parasitic_annotation gave no count"
} else {
    foreach name [regexp -all -inline {\S+} "$names $partial_names"] { dict set unannotated [string map {\\ {}} $name] 1 }
    lappend results "annotation unannotated $count partial $partial"
}

# BIST NAMES
# The register names of the structure check, matched without the suffix that synthesis adds. Ports count by
# their own name.
set bist_names {
    {^u_bist\.}
    {(^|\.)bist_\w+(\[\d+\])?$}
    {\.u_(collar|scratch)\.((check|expect)_(pin|macro|capture)|fail)(\[\d+\])?$}
    {\.u_row_buffer\.expect_(read|value)\[\d+\]$}
    {(?i)bist}
}
proc is_bist {name} {
    set name [regsub {\$.*$} [string map {\\ {}} $name] {}]
    foreach pattern $::bist_names {
        if {[regexp $pattern $name]} { return 1 }
    }
    return 0
}

proc object_name {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [get_full_name [get_cells -of_objects $pin]]
}

# A cell on the path is a BIST cell if its name is, or if a register or port behind any of its inputs is. The
# start and end are judged by name alone, since their data inputs belong to the cycle before or after.
proc bist_cells {points} {
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
    }
    set names [dict keys $cells]
    set found {}
    dict for {name cell} $cells {
        if {[is_bist $name]} {
            lappend found $name
            continue
        }
        if {$name eq [lindex $names 0] || $name eq [lindex $names end]} continue
        foreach source [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -flat -startpoints_only] {
            if {[is_bist [object_name $source]]} {
                lappend found "$name<-[object_name $source]"
                break
            }
        }
    }
    return $found
}

proc unannotated_on {path_end} {
    set pins [lmap point [get_property $path_end points] { get_full_name [get_property $point pin] }]
    return [lmap pin $pins { if {![dict exists $::unannotated $pin]} continue; set pin }]
}

# WORST PATH OF EACH KIND AND DIRECTION
# Into a macro: every input pin but the clocks, to its setup check. Out of it: every read-data bit, to the
# register that captures it. Pins held constant (the tied mask bits) and read bits that load nothing have no
# path. Every other pin must have one, so that the worst is taken over all of them.
set table {}
dict for {kind expected} [dict get $kinds $level] {
    set macros [get_cells -quiet -filter "ref_name == $kind"]
    if {[llength $macros] != $expected} {
        fail "$netlist holds [llength $macros] instances of $kind, $expected expected"
    }
    lappend results "macros $kind [llength $macros]"
    set pins [get_pins -quiet -of_objects $macros -filter "direction == input"]
    set data_inputs [lmap pin $pins { if {[get_property $pin lib_pin_name] in {rclk wclk}} continue; set pin }]
    set read_data [get_pins -quiet -of_objects $macros -filter "direction == output"]

    foreach direction {into register out} {
        if {$direction eq "register"} {
            # The pin registers that drive the macro's inputs through buffers, whose data inputs the BIST muxes
            # and the lane-to-bank crossbar share.
            set registers {}
            foreach pin $data_inputs {
                if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
                foreach source [get_fanin -to $pin -flat -startpoints_only] {
                    if {[get_property $source is_port]} continue
                    dict set registers [get_full_name [get_cells -of_objects $source]] [get_cells -of_objects $source]
                }
            }
            set active {}
            dict for {name cell} $registers {
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[get_property $pin is_clock]} continue
                    if {[get_property $pin lib_pin_name] ni {D}} continue
                    lappend active $pin
                }
            }
            # The mux selects start at BIST registers; the functional paths through the muxes are the ones asked
            # for, so paths that start at a BIST register are set aside.
            set path_ends {}
            if {[llength $active]} {
                foreach path_end [find_timing_paths -to $active -path_delay max -group_path_count 1000000 \
                        -endpoint_path_count 20 -unique_paths_to_endpoint] {
                    if {![is_bist [object_name [get_property $path_end startpoint]]]} { lappend path_ends $path_end }
                }
            }
            set reached [lmap path_end $path_ends { get_full_name [get_property $path_end endpoint] }]
            set held 0
        } elseif {$direction eq "into"} {
            set active [lmap pin $data_inputs { if {[sta::pin_sim_logic_value $pin] in {0 1}} continue; set pin }]
            set path_ends [expr {[llength $active] ? [find_timing_paths -to $active -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] : {}}]
            set reached [lmap path_end $path_ends { get_full_name [get_property $path_end endpoint] }]
            set held [expr {[llength $data_inputs] - [llength $active]}]
        } else {
            set active [lmap pin $read_data {
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
                set pin
            }]
            set path_ends [expr {[llength $active] ? [find_timing_paths -through $active -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] : {}}]
            set reached [lmap path_end $path_ends { get_full_name [get_property $path_end startpoint] }]
            set held [expr {[llength $read_data] - [llength $active]}]
        }
        set missed [lmap pin $active { if {[get_full_name $pin] in $reached} continue; get_full_name $pin }]
        lappend results "pins $kind $direction [llength $active] timed [expr {[llength $active] - [llength $missed]}] held $held"
        # A pin register's twenty worst paths may all start at BIST registers; its functional paths are then
        # further from failing than the worst taken here.
        if {[llength $missed] && $direction ne "register"} {
            fail "[llength $missed] $direction pins of $kind have no timed path, such as [join [lrange $missed 0 2] {, }]"
        }
        if {![llength $path_ends]} {
            fail "no setup path $direction $kind"
            continue
        }

        set worst [lindex $path_ends 0]
        foreach path_end $path_ends {
            if {[get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
        }
        set slack [get_property $worst slack]
        set startpoint [get_full_name [get_property $worst startpoint]]
        set endpoint [get_full_name [get_property $worst endpoint]]
        set bist [bist_cells [get_property $worst points]]
        set line [format "path %s %s %.1f %.1f %.1f %s %s %s" $kind $direction $slack [get_property $worst arrival] \
            [get_property $worst required] [expr {[llength $bist] ? "yes:[join $bist ,]" : "no"}] $startpoint $endpoint]
        lappend results $line
        lappend table $line
        if {$slack < 0} { fail [format "%s %s slack %.1f ps" $direction $kind $slack] }
        set bare [unannotated_on $worst]
        if {[llength $bare]} {
            fail "the worst path $direction $kind has drivers without parasitics: [join [lrange $bare 0 2] {, }]"
        }
        report_checks -through [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay max \
            -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $prefix.$kind.$direction.rpt
    }
}

# TABLE
puts [format "%-20s %-5s %8s %8s %8s %-4s %s" kind path slack arrival required bist "startpoint -> endpoint"]
foreach line $table {
    lassign $line -> kind direction slack arrival required bist startpoint endpoint
    puts [format "%-20s %-5s %8s %8s %8s %-4s %s -> %s" $kind $direction $slack $arrival $required \
        [lindex [split $bist :] 0] $startpoint $endpoint]
    if {$bist ne "no"} { puts "  BIST cells: [string range $bist 4 end]" }
}

finish
