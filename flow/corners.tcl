# SLOW AND FAST CORNERS
# The same cells as read_libraries at SS and at FF. The register files have one typical view, read into both
# corners; the constraints derate it.
proc read_corner_libraries {} {
    define_corners slow fast
    set lib_dir $::platform/lib/NLDM
    foreach {corner process} {slow SS fast FF} {
        foreach vt $::vt_flavors {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]] 0]
            }
            if {$vt ne "SLVT"} { read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib }
        }
        foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*}
    planned_vt_dont_use
}

# Worst slack over every path group and total negative slack of setup and hold at each corner, in ps.
proc report_corners {} {
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst [tcl::mathfunc::min {*}[lmap path_end [find_timing_paths -scenes $corner -path_delay $delay] {
                get_property $path_end slack
            }]]
            set total 0.0
            foreach path_end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $path_end slack]}]
            }
            puts [format "%s %s worst %.1f tns %.1f ps" $corner $check $worst $total]
        }
    }
}

# Placed cells without fill and taps, and the count of markers in a report of routing or congestion.
proc report_cells {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} { incr cells }
    }
    puts "cells $cells"
    report_design_area
}

proc count_markers {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
