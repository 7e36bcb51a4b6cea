source flow/common.tcl

# One mode a session, at the slow corner.
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT)
set check [expr {[info exists ::env(CHECK)] && $::env(CHECK) ne ""}]
file mkdir [file dirname $out]

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

read_libraries
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}

# CONSTRAINTS
# As read_constraints judges them, from the timer alone: a name that matches nothing or an endpoint without a
# constraint fails, but for input ports that drive nothing (the register port's unused write data bits).
proc read_mode {sdc} {
    set log $::build/[file tail $sdc].[expr {$::check ? "check" : "write"}].log
    log_begin $log
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    check_setup -verbose
    log_end
    set channel [open $log]
    set text [read $channel]
    close $channel
    set faults [regexp -all -inline -line {^.*(?:not found|missing|unconstrained|no clock|multiple clocks|loop|not connected).*$} $text]
    if {[regexp {There are (\d+) unconstrained endpoints\.\n((?:  \S+\n?)+)} $text -> count names]} {
        set faults [lsearch -all -inline -not -regexp $faults {There are \d+ unconstrained endpoints}]
        foreach name [split [string trim $names] \n] {
            set port [get_ports -quiet [string trim $name]]
            if {[llength $port] && [get_property $port direction] eq "input"} {
                set net [get_nets -quiet -of_objects $port]
                if {$net eq "NULL" || ![llength $net]
                        || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
            }
            lappend faults "unconstrained endpoint [string trim $name]"
        }
    }
    foreach fault $faults { fail "constraints $sdc: $fault" }
}

# SLACK BY PATH GROUP
# The worst slack, the sum of every endpoint's worst slack and the endpoint count of each group, which change
# with any budget, exception, clock or case that the written file lost.
proc slack_summary {} {
    set lines {}
    foreach {check delay} {setup max hold min} {
        set groups {}
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
            set group [string map {{ } _} [$path_end path_group_name]]
            set slack [get_property $path_end slack]
            if {![dict exists $groups $group]} { dict set groups $group [list $slack 0.0 0] }
            lassign [dict get $groups $group] worst total count
            dict set groups $group [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr count]]
        }
        foreach group [lsort [dict keys $groups]] {
            lassign [dict get $groups $group] worst total count
            lappend lines [format "%s %s worst %.3f sum %.3f endpoints %d" $check $group $worst $total $count]
        }
    }
    return $lines
}

# WRITE
# The level's constraints on its routed database and the layout's own parasitics, behind the built tree, written
# out whole: every port budget then names the register that the mean clock arrival picks, and the file sources
# nothing from outside the hand-off.
if {!$check} {
    read_db $::env(DB)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_mode $::env(SDC)

    # The port loads of the constraints come after the first reading, so the parasitics are read again.
    read_spef $::env(SPEF)
    set lines [slack_summary]
    if {![llength $failures]} {
        write_sdc -digits 4 $out
    }
    set channel [open $::env(FIGURES) w]
    puts $channel [join $lines \n]
    close $channel
    foreach line $lines { puts $line }
    puts "handoff_sdc $level $mode: [expr {[llength $failures] ? "FAIL" : "wrote $out"}]"
    exit [expr {[llength $failures] > 0}]
}

# CHECK
# The written file on the hand-off netlist and SPEF must give the layout's slack, path group by path group. A
# group may differ by rounding alone, as the file holds every value to 0.1 fs.
read_verilog $::env(NETLIST)
if {![link_design $level]} {
    fail "cells of $::env(NETLIST) are in no Liberty file"
} else {
    read_spef $::env(SPEF)
    read_mode $out
    read_spef $::env(SPEF)
    set now {}
    foreach line [slack_summary] {
        dict set now [lrange $line 0 1] $line
    }
    set channel [open $::env(FIGURES)]
    set reference {}
    foreach line [split [string trim [read $channel]] \n] {
        dict set reference [lrange $line 0 1] $line
    }
    close $channel
    set compared 0
    dict for {key line} $reference {
        lassign $line check group - worst - total - count
        if {![dict exists $now $key]} {
            fail "$check $group: no path of the group is timed with the written constraints"
            continue
        }
        lassign [dict get $now $key] - - - worst_now - total_now - count_now
        if {$count_now != $count || abs($worst_now - $worst) > 0.01 || abs($total_now - $total) > 0.01 * $count} {
            fail "$check $group: worst $worst_now ps, sum $total_now ps over $count_now endpoints, against $worst, $total and $count from the layout"
        } else {
            puts "$check $group: worst $worst_now ps over $count_now endpoints, as from the layout"
        }
        incr compared
    }
    foreach key [dict keys $now] {
        if {![dict exists $reference $key]} { fail "$key: a group that the layout's constraints do not time" }
    }
    if {!$compared} { fail "no path group to compare in $::env(FIGURES)" }
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "check_sdc $level $mode: $verdict"
exit [expr {$verdict ne "PASS"}]
