source flow/common.tcl

read_physical_views
read_lef $::env(PARTITION_LEF)
read_libraries
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design gemshorn
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# PARTITIONS AND ROW BUFFERS
set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "osd_part"} {
        error "no partition instance $name"
    }
    lappend partitions $inst
}
set row_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend row_buffers [list [$inst getName] $inst] }
}
set row_buffers [lmap entry [lsort -dictionary -index 0 $row_buffers] { lindex $entry 1 }]
if {[llength $row_buffers] != 4} {
    error "expected 4 row buffers, found [llength $row_buffers]"
}

set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set buffer_master [[lindex $row_buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]

# CELL AREA
# Flops count at the size of their scan twins, which replace them right after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regsub {^DFFHQN(x[123]_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# Two partitions per side with the channel between them, the spine strip in the middle, and a margin that keeps
# the partitions' edges off the die edge. The spine is as wide as its cells need at the starting utilization,
# with the row buffers and their halos on top, and never narrower than two row buffers back to back with room
# for their pin registers on both sides. The die snaps up to whole sites and rows; the spine takes the slack.
set margin 2.0
set channel 8.0
set halo 1.0
set utilization 0.55
set row_height 0.27
set site_width 0.054
set height [expr {2 * ($margin + $part_height) + $channel}]
set spine_height [expr {$height - 2 * $margin}]
set buffer_area [expr {4 * ($buffer_width + 2 * $halo) * ($buffer_height + 2 * $halo)}]
set spine [expr {($cell_area / $utilization + $buffer_area) / $spine_height}]
set spine [expr {max($spine, 30.0)}]
puts [format "cells %.1f um2 at %.2f plus row buffers %.1f um2 over %.3f um of height: spine %.3f um" \
    $cell_area $utilization $buffer_area $spine_height $spine]
set width [expr {2 * ($margin + $part_width) + $spine}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set spine [expr {$width - 2 * ($margin + $part_width)}]
set spine_west [expr {$margin + $part_width}]
set spine_east [expr {$spine_west + $spine}]
set channel_south [expr {$margin + $part_height}]
set channel_north [expr {$height - $margin - $part_height}]
puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um" $width $height $spine [expr {$channel_north - $channel_south}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# West copies are mirrored (MY) so that every partition's pin edge faces the spine.
set places [list \
    u_part0 [list $margin $channel_north] MY \
    u_part1 [list $margin $margin] MY \
    u_part2 [list $spine_east $channel_north] R0 \
    u_part3 [list $spine_east $margin] R0]
foreach {name location orientation} $places {
    place_macro -macro_name $name -location $location -orientation $orientation
}

# ROW BUFFER PLACEMENT
# Each quadrant's row buffer stands beside the middle of its partition, on its own side of the spine's axis.
# The two buffers of a pair are staggered, the west one just below the middle and the east one just above, so
# that no band of the spine loses more than one buffer's width to the north-south wires: back to back, a pair
# left 13 um of the 30, and about 990 nets crossing the south pair overflowed global routing there (T8 to T10).
# Each buffer's pins face the axis, where the band beside it is free for its pin registers.
set axis [expr {($spine_west + $spine_east) / 2}]
set gap 2.0
foreach inst $row_buffers part $partitions {
    set part_box [$part getBBox]
    set middle [expr {([microns [$part_box yMin]] + [microns [$part_box yMax]]) / 2}]
    if {[microns [$part_box xMin]] < $axis} {
        set y [expr {$middle - $gap / 2 - $buffer_height}]
        place_macro -macro_name [$inst getName] -location [list [expr {$axis - $buffer_width}] $y] -orientation MY
    } else {
        set y [expr {$middle + $gap / 2}]
        place_macro -macro_name [$inst getName] -location [list $axis $y] -orientation R0
    }
}
# Each row buffer's 142 signal pins leave on M4 along its 28 um pin edge; a soft blockage in front of the edge
# keeps global placement's pin registers from crowding the wires out of it, where the global route overflowed
# by a track (T20). It is soft because the row ends' fixed cells stand in it.
set strip 2.0
foreach inst $row_buffers {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax]}]
        set x2 [expr {[$box xMax] + round($strip * $dbu)}]
    } else {
        set x1 [expr {[$box xMin] - round($strip * $dbu)}]
        set x2 [expr {[$box xMin]}]
    }
    [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]] setSoft
}

foreach inst [concat $partitions $row_buffers] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-50s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
check_macros

# SIDE ROWS
# Rows beside the spine, in the channels and margins, are cut back to the spine: those areas carry pins and
# wires only, and cells there would sit up to a partition's width away from their logic.
set site_step [expr {round($site_width * $dbu)}]
set keep_west [expr {int(ceil($spine_west * $dbu / $site_step)) * $site_step}]
set keep_east [expr {int(floor($spine_east * $dbu / $site_step)) * $site_step}]
# With the clocks brought in through the west channel, the channel keeps a short stretch of rows at the die
# edge for their port buffers (flow/gemshorn/clock_entry.tcl).
set entry_rows [expr {[info exists ::env(CLOCK_ENTRY)] && $::env(CLOCK_ENTRY) eq "channel"}]
set entry_end [expr {int(6.0 * $dbu / $site_step) * $site_step}]
set entry_south [expr {round(($channel_south + 0.5) * $dbu)}]
set entry_north [expr {round(($channel_north - 0.5) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $keep_west && [$box xMax] <= $keep_east} continue
    set x1 [expr {max([$box xMin], $keep_west)}]
    set x2 [expr {min([$box xMax], $keep_east)}]
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$x2 - $x1 >= $site_step} {
        odb::dbRow_create $block $name $site $x1 $y $orientation HORIZONTAL [expr {($x2 - $x1) / $site_step}] $site_step
    }
    if {$entry_rows && $y >= $entry_south && [$box yMax] <= $entry_north} {
        odb::dbRow_create $block ${name}_entry $site 0 $y $orientation HORIZONTAL [expr {$entry_end / $site_step}] $site_step
    }
}

# ROWS, TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# With a soft blockage alone, repair and the test control tree left their buffers and the clock muxes' select
# inverters in the entry rows (run GT2), so their free sites are filled now.
if {$entry_rows} {
    source flow/gemshorn/clock_entry.tcl
    foreach row [entry_rows] { fill_entry_row $row }
}

# SCAN PORTS OF THE SPINE
# Spine chain k runs up the k-th eighth of the spine's width, so its ports stand at the two ends of that strip.
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$spine_west + ($chain + 0.5) * $spine / 8}]
    place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list $x $height] -force_to_die_boundary
}

# PINS
source flow/gemshorn/pins.tcl
place_top_pins

save_stage 1_floorplan
