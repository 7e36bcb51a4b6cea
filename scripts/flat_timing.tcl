source scripts/check_common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set top [setting TOP gemshorn]
set top_netlist [setting TOP_NETLIST build/gemshorn/final.v]
set top_spef [setting TOP_SPEF build/gemshorn/final.spef]
set part_netlist [setting PART_NETLIST build/osd_part/final.v]
set part_spef [setting PART_SPEF build/osd_part/final.spef]
set sdc [setting SDC constraints/$top.$mode.sdc]
set out [setting OUT build/checks/flat_timing]
set prefix $out/$mode.$corner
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
    puts "flat_timing $::mode $::corner: $verdict"
    if {$verdict ne "PASS"} { exit 1 }
}
set results [list "mode $mode" "corner $corner" "top $top_netlist $top_spef" "partition $part_netlist $part_spef" "sdc $sdc"]

foreach file [list $top_netlist $top_spef $part_netlist $part_spef $sdc] {
    if {![file readable $file]} { fail "missing $file" }
}
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
if {[llength $failures]} { finish }

# LIBRARIES OF ONE CORNER
# The cells of read_corner_libraries at this corner only.
lappend results "vt [read_check_libraries $corner]"

# BOTH LEVELS
# The partition is linked from its netlist, not its abstract view, so every instance of it is timed flat. With
# no LEF read, a cell that no Liberty file holds stops the link.
read_verilog $top_netlist
read_verilog $part_netlist
if {![link_design -no_black_boxes $top]} {
    fail "cells of $top_netlist or $part_netlist are in no Liberty file"
    finish
}
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "osd_part"} continue
    if {![get_property $cell is_hierarchical]} {
        fail "[get_full_name $cell] is not linked to the partition's netlist"
    }
    lappend partitions [get_full_name $cell]
}
if {![llength $partitions]} { fail "$top_netlist holds no instance of osd_part" }
lappend results "partitions [llength $partitions] $partitions"

# PARASITICS
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

# CONSTRAINTS
# The mode's constraints as the sign-off reads them, behind a built clock tree. The port delays count from the
# mean clock arrival, so the top's SPEF is read again after the SDC has set the port loads.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef
with_output_to_variable setup_text { check_setup -verbose }
set faults [regexp -all -inline -line {^.*(?:not found|missing|unconstrained|no clock|multiple clocks|loop|not connected).*$} $setup_text]

# The timer lists input ports that drive nothing (the register port's unused write data bits) as unconstrained
# endpoints. Those alone are let through, by name.
if {[regexp {There are (\d+) unconstrained endpoints\.\n((?:  \S+\n?)+)} $setup_text -> count names]} {
    set faults [lsearch -all -inline -not -regexp $faults {There are \d+ unconstrained endpoints}]
    set open_ports 0
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
                && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]} {
            incr open_ports
            continue
        }
        lappend faults "unconstrained endpoint $name"
    }
    if {$open_ports} { puts "note: $open_ports input ports that drive nothing are listed as unconstrained endpoints" }
    lappend results "unconstrained_inputs_without_load $open_ports"
}
if {[llength $faults]} { fail "constraints $sdc: [join [lrange $faults 0 4] {; }]" }
foreach clock [expr {[llength [info commands mean_clock_arrival]] ? [all_clocks] : {}}] {
    set mean [mean_clock_arrival [get_name $clock]]
    lappend results [format "mean_arrival %s %.1f" [get_name $clock] $mean]
    puts [format "mean clock arrival of %s over the registers of both levels: %.1f ps" [get_name $clock] $mean]
}

# ANNOTATION
set annotation [loaded_unannotated_drivers]
if {![llength $annotation]} {
    fail "report_parasitic_annotation gave no count"
} else {
    lassign $annotation unannotated partial loaded
    lappend results "annotation unannotated $unannotated partial $partial loaded [llength $loaded]"
    if {[llength $loaded]} {
        fail "[llength $loaded] drivers with loads lack parasitics, such as [join [lrange $loaded 0 4] {, }]"
    }
}

# SLACK
# Setup is judged at SS, hold at SS and FF; FF setup is shown only.
proc is_port {pin} {
    return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# Paths that start or end at a port are counted apart from those between registers, because their budgets count
# from the mean clock arrival, which in a flat run takes in the partitions' registers too.
proc summarize {check delay} {
    set group_worst [lmap path_end [find_timing_paths -path_delay $delay] { get_property $path_end slack }]
    if {![llength $group_worst]} {
        fail "no $check path is timed"
        return 0
    }
    set worst [tcl::mathfunc::min {*}$group_worst]
    set total 0.0
    set violators 0
    set port_violators 0
    set port_worst ""
    set channel [open $::prefix.$check.violators.txt w]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        puts $channel [format "%8.1f  %s -> %s" $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        set total [expr {$total + $slack}]
        incr violators
        if {[is_port [get_property $path_end startpoint]] || [is_port [get_property $path_end endpoint]]} {
            incr port_violators
            if {$port_worst eq "" || $slack < $port_worst} { set port_worst $slack }
        }
    }
    close $channel
    lappend ::results [format "%s wns %.1f tns %.1f violators %d at_ports %d" $check $worst $total $violators $port_violators]
    puts [format "%s %s %s: wns %.1f ps, tns %.1f ps, %d violating endpoints, %d of them on port paths%s" $::mode $::corner \
        $check $worst $total $violators $port_violators \
        [expr {$port_worst eq "" ? "" : [format " (worst %.1f ps)" $port_worst]}]]
    return $worst
}

set judged [expr {$corner eq "SS" ? {setup hold} : {hold}}]
foreach {check delay} {setup max hold min} {
    set worst [summarize $check $delay]
    if {$check in $judged && $worst < 0} {
        fail [format "%s %s %s slack %.1f ps" $mode $corner $check $worst]
    }
}

# ACROSS THE PARTITION BOUNDARY
# The worst path through any port of a partition, which only a flat run times with both sides' wires.
set boundary [get_pins -of_objects [get_cells $partitions]]
foreach {check delay} {setup max hold min} {
    set slacks [lmap path_end [find_timing_paths -path_delay $delay -through $boundary] { get_property $path_end slack }]
    if {[llength $slacks]} {
        set worst [tcl::mathfunc::min {*}$slacks]
        lappend results [format "%s_boundary wns %.1f" $check $worst]
        puts [format "%s %s %s through a partition port: wns %.1f ps" $mode $corner $check $worst]
    }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $prefix.hold.rpt
set channel [open $prefix.paths.txt w]
set between_registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach {check delay} {setup max hold min} {
    foreach {label filter} [list all {} registers $between_registers] {
        set lines {}
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 {*}$filter] {
            set clock [get_property $path_end endpoint_clock]
            lappend lines [list [get_property $path_end slack] [format "%-5s %-9s %-9s %8.1f  %s -> %s" $check $label \
                [expr {$clock eq "" ? "none" : [get_name $clock]}] [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]]
        }
        foreach line [lrange [lsort -real -index 0 $lines] 0 9] { puts $channel [lindex $line 1] }
    }
}
close $channel

finish
