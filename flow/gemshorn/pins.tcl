# TOP PINS
# Over a partition the top has only M7, which runs north-south, so every pin stands on the spine's two ends or in
# a channel.
# Each interface keeps to the end nearest the logic behind it: the streams of the north quadrants (0 and 2)
# and the cluster stream at the north end, the south quadrants' streams, the register port, clocks, resets
# and test controls at the south end. Each partition's scan ports follow it. The spine's own scan ports are
# placed by the floorplan.
proc place_top_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set west [[[$block findInst u_part0] getBBox] xMax]
    set east [[[$block findInst u_part2] getBBox] xMin]
    set width [[$block getDieArea] xMax]
    set span [format "%.3f-%.3f" [expr {double($west) / $dbu + 1.0}] [expr {double($east) / $dbu - 1.0}]]

    # CLOCK ENTRY
    # A speed grade may bring the three clocks in through the west channel, level with the middle of the die,
    # so that the trunk to the clock muxes is the channel's length and not half the spine's.
    set entry_clocks {}
    if {[info exists ::env(CLOCK_ENTRY)] && $::env(CLOCK_ENTRY) eq "channel"} {
        set entry_clocks {clk_core clk_reg clk_scan}
        set channel_south [[[$block findInst u_part1] getBBox] yMax]
        set channel_north [[[$block findInst u_part0] getBBox] yMin]
        set middle [expr {double($channel_south + $channel_north) / 2 / $dbu}]
        foreach name $entry_clocks offset {0.0 -1.5 1.5} {
            place_pin -pin_name $name -layer M4 -location [list 0 [expr {$middle + $offset}]] -force_to_die_boundary
        }
        puts [format "clock entry: %s at the west edge, y = %.3f um" $entry_clocks $middle]
    }

    set north {}
    set south {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {$name in $entry_clocks} continue
        if {[$bterm getFirstPinPlacementStatus] in {FIRM LOCKED}} continue
        if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
            set quadrant [expr {($bit - 8) / 16}]
            if {$bit < 8} continue
            if {$quadrant % 2 == 0} { lappend north $name } else { lappend south $name }
        } elseif {[regexp {^(cell[02]_|clus_)} $name]} {
            lappend north $name
        } else {
            lappend south $name
        }
    }
    set_io_pin_constraint -pin_names $north -region top:$span
    set_io_pin_constraint -pin_names $south -region bottom:$span
    set xmax [format %.3f [expr {double($width) / $dbu}]]
    place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.0 \
        -exclude left:* -exclude right:* \
        -exclude top:0-[lindex [split $span -] 0] -exclude top:[lindex [split $span -] 1]-$xmax \
        -exclude bottom:0-[lindex [split $span -] 0] -exclude bottom:[lindex [split $span -] 1]-$xmax
    puts "pins: [llength $north] at the north end, [llength $south] at the south end"
}
