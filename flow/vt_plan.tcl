# PLANNED SLVT
# At 941 ps, release 1.1's routed partition had 110 setup endpoints with less than the 53 ps that the grade
# takes away, and 978 within 30 ps more; the routed top had 224 and 827 (run record "Speed grade 1.125 GHz").
# All of them end in the register groups below. In the partition: the amplitude update's product and divider,
# each lane's pair multiplier, reciprocal unit, numerator accumulator and own registers, the drain's weighting
# and the slot planner. In the top: each quadrant's input port registers, seed finder and seed list, the
# cluster sorter, the register block, the BIST controller and the enables of the inferred clock gates. Only
# the combinational cells on those groups' failing paths become SLVT; flops, clock gates and clock buffers
# stay RVT or LVT, and everything else is left to sizing.
set planned_vt_endpoints [dict create \
    osd_part {u_update.* g_lane*.u_lane.* u_drain.* u_planner.*} \
    gemshorn {g_quadrant*.u_input.* g_quadrant*.u_seed_finder.* g_quadrant*.u_seed_select.* u_sorter.* u_regs.* u_bist.* clockgate*}]

# The cell's twin in the SLVT library, or "" where it has none or is sequential.
proc slvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|fakeregfile)} $master]} { return "" }
    if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

proc planned_endpoint {pin} {
    set name [get_full_name $pin]
    foreach pattern [dict get $::planned_vt_endpoints [[ord::get_db_block] getName]] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Swaps the cells of every planned setup path with less than MARGIN ps of slack at SCENE, worst paths first,
# in rounds until none is left or SLVT would pass SHARE of the cells.
proc swap_planned_vt {scene margin share} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER)} $master]} continue
        incr cells
        if {[string match *_SL $master]} { incr slvt }
    }
    set limit [expr {int($share * $cells)}]
    set swapped 0
    for {set round 1} {$round <= 12} {incr round} {
        set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
        set ends [find_timing_paths {*}$scene_args -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        set chosen {}
        set paths 0
        foreach path_end $ends {
            if {![planned_endpoint [get_property $path_end endpoint]]} continue
            incr paths
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set inst [$block findInst [get_full_name [get_property $pin instance]]]
                if {$inst eq "NULL"} continue
                set twin [slvt_twin $inst]
                if {$twin ne ""} { dict set chosen [$inst getName] $twin }
            }
        }
        if {![dict size $chosen] || $slvt + [dict size $chosen] > $limit} break
        dict for {name twin} $chosen {
            replace_cell $name $twin
        }
        incr slvt [dict size $chosen]
        incr swapped [dict size $chosen]
        puts [format "slvt round %d: %d paths under %.0f ps, %d cells swapped" $round $paths $margin [dict size $chosen]]
    }
    puts [format "slvt %d cells swapped here, %d of %d cells (%.1f%%)" $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
