source flow/common.tcl

set mode $::env(MODE)
read_libraries
read_db $build/5_scan_stitch.odb
read_constraints $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set prefix $build/6_report.$mode

# SLACK
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# WORST PATHS
# Start, end, slack and the number of cells between the two registers for the worst setup paths.
set summary [open $prefix.paths.txt w]
puts $summary [format "worst slack %.1f ps  tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set depth -1
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
    }
    puts $summary [format "%8.1f  %3d  %s -> %s" [get_property $path_end slack] [expr {max($depth, 0)}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

check_macros
check_supplies

report_wns -digits 1
report_tns -digits 1
