source scripts/check_common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level [setting LEVEL osd_part]
set corner [setting CORNER SS]
set netlist [setting NETLIST build/handoff/$level/$level.v]
set spef [setting SPEF build/handoff/$level/$level.spef]
set part_netlist [setting PART_NETLIST ""]
set part_spef [setting PART_SPEF ""]
set out [setting OUT build/handoff/work/$level/flat.$corner.txt]
set sdc_level [setting SDC_LEVEL $level]
set_thread_count [setting FLOW_THREADS 1]
file mkdir [file dirname $out]
file delete -force $out

set lines {}
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# The figures file is written on every way out, and its last line tells a finished session from a broken one.
proc finish {} {
    set channel [open $::out w]
    foreach line $::lines { puts $channel $line }
    foreach text $::failures { puts $channel "FAIL $text" }
    puts $channel "verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]"
    close $channel
    puts "check_liberty flat figures $::level $::corner: [llength $::lines] lines, [llength $::failures] failures"
    if {[llength $::failures]} { exit 1 }
}
lappend lines "level $level" "corner $corner" "netlist $netlist $spef" "sdc $sdc_level"

set inputs [list $netlist $spef]
if {$part_netlist ne ""} { lappend inputs $part_netlist $part_spef }
foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
}
if {$corner ni {SS TT FF}} { fail "corner $corner is none of SS, TT and FF" }
if {[llength $failures]} { finish }

# LIBRARIES OF ONE CORNER
# As the views are written: one corner a session.
lappend lines "vt [read_check_libraries $corner]"

# NETLIST AND PARASITICS
# At the top the partition is linked from its own netlist under every instance, so that nothing is timed
# through its abstract view.
read_verilog $netlist
if {$part_netlist ne ""} { read_verilog $part_netlist }
if {![link_design -no_black_boxes $level]} {
    fail "cells of $netlist are in no Liberty file"
    finish
}
set partitions {}
if {$part_netlist ne ""} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ne "osd_part"} continue
        if {![get_property $cell is_hierarchical]} { fail "[get_full_name $cell] is not linked to $part_netlist" }
        lappend partitions [get_full_name $cell]
    }
    if {![llength $partitions]} { fail "$netlist holds no instance of osd_part" }
    lappend lines "partitions $partitions"
}

log_begin [file rootname $out].spef.log
read_spef $spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}
log_end
set channel [open [file rootname $out].spef.log]
set spef_text [read $channel]
close $channel
set strays [regexp -all -line -inline {^.*(?:not found|ignored|mismatch).*$} $spef_text]
if {[llength $strays]} { fail "[llength $strays] SPEF lines name nothing in the netlist, such as [lindex $strays 0]" }

# CONSTRAINTS
# The functional constraints as the views read them: without set_driving_cell, whose cell the model would count
# into every arc, and with the clock propagated behind the built tree. A speed grade's files source the base
# level's, so every file is copied.
set sdc_dir [file rootname $out].sdc
file mkdir $sdc_dir
foreach path [glob constraints/*.sdc] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set channel [open $sdc_dir/[file tail $path] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
    close $channel
}
read_sdc $sdc_dir/$sdc_level.func.sdc
set_propagated_clock [all_clocks]

# The level above times the model's clock-to-output arcs as cell delays under its own derates, so the session's
# cell derates go into the figures file, read back from the constraints as the timer holds them.
set written [file rootname $out].written.sdc
write_sdc $written
set channel [open $written]
set derates {early 1.0 late 1.0}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$} [string trim $line] -> side value]} {
        dict set derates $side $value
    }
}
close $channel
dict for {side value} $derates { lappend lines "derate $side $value" }

# ANNOTATION
# A driver without parasitics may only be one that drives nothing, or an output left unconnected.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed [regexp -inline {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation]
if {![llength $listed]} {
    fail "report_parasitic_annotation gave no count"
} else {
    lassign $listed -> unannotated unannotated_pins partial partial_pins
    set loaded {}
    foreach name [concat $unannotated_pins $partial_pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} {
            lappend loaded $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "NULL"} continue
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            lappend loaded $name
        }
    }
    lappend lines "annotation unannotated $unannotated partial $partial loaded [llength $loaded]"
    if {[llength $loaded]} {
        fail "[llength $loaded] drivers with loads lack parasitics, such as [join [lrange $loaded 0 4] {, }]"
    }
}

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    lappend clock_ports {*}$sources
    lappend lines "clock [get_name $clock] $sources"
}
foreach port [get_ports *] {
    lappend lines "port [get_full_name $port] [get_property $port direction]"
}
foreach port [all_outputs] {
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    lappend lines [format "load %s %.4f" [get_full_name $port] $load]
}

# FIGURES
# An input's constraint against a clock is its worst over the endpoints it reaches: the data delay from the
# port less the capture clock's latency plus the library check for setup and recovery, and the reverse for hold
# and removal. Uncertainty stays out, as the level above applies its own. An output's figure is its latest and
# earliest arrival at the port after the launching clock edge.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# The launching edge stands in the path's tag, as in "0 default ^max clk_core ^ ...".
proc launch {path_end} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path_end path] tag] -> clock mark]} { return {} }
    set edge [edge_name $mark]
    set clock [lindex [get_clocks $clock] 0]
    set time [ps [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    return [list [get_name $clock] $edge $time]
}

# A port that set_max_delay bounds is listed with the capturing clock: a model has no arc for such a bound.
set path_count [setting PATH_COUNT 1000000]
set arcs 0
set bounded {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach transition {rise fall} {
        foreach delay {max min} {
            set worst {}
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
                    -group_path_count $path_count -endpoint_path_count 1] {
                set clock [get_property $path_end endpoint_clock]
                if {[$path_end is_path_delay] && $clock ne ""} {
                    dict set bounded "$name [get_name $clock]" 1
                    continue
                }
                if {![$path_end is_check]} continue
                set edge [edge_name [[$path_end target_clk_edge] transition]]
                set role [$path_end check_role]
                set start [ps [[[$path_end path] start_path] arrival]]
                set data [expr {[ps [$path_end data_arrival_time]] - $start}]
                set latency [ps [$path_end target_clk_delay]]
                set check [ps [$path_end margin]]
                set value [expr {$delay eq "max" ? $data - $latency + $check : $latency + $check - $data}]
                set key [list [get_name $clock] $edge $role]
                if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $value [get_full_name [get_property $path_end endpoint]]]
                }
            }
            dict for {key figure} $worst {
                lassign $key clock edge role
                lassign $figure value endpoint
                lappend lines [format "input %s %s %s %s %s %.3f %s" $name $clock $edge [string map {{ } _} $role] \
                    $transition $value $endpoint]
                incr arcs
            }
        }
    }
}

foreach key [dict keys $bounded] {
    lappend lines "bounded $key"
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach delay {max min} {
            set extreme {}
            foreach path_end [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count $path_count] {
                set edge [launch $path_end]
                if {![llength $edge]} {
                    fail "$name: no launching clock edge in the tag of a path"
                    continue
                }
                lassign $edge clock edge time
                set value [expr {[ps [$path_end data_arrival_time]] - $time}]
                set key [list $clock $edge]
                if {![dict exists $extreme $key] || ($delay eq "max" ? $value > [dict get $extreme $key]
                        : $value < [dict get $extreme $key])} {
                    dict set extreme $key $value
                }
            }
            dict for {key value} $extreme {
                lassign $key clock edge
                lappend lines [format "output %s %s %s %s %s %.3f" $name $clock $edge $delay $transition $value]
                incr arcs
            }
        }
    }
}
if {!$arcs} { fail "no path from or to a port is timed" }

finish
