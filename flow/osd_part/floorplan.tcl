source flow/common.tcl

read_physical_views
read_libraries
read_verilog $::env(NETLIST)
link_design osd_part
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops count at the size of their scan twins, which replace them right after the floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regsub {^DFFHQN(x[123]_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# MACROS BY KIND
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] $inst }
    }
    return [lmap {name inst} [lsort -dictionary -stride 2 $found] { set inst }]
}
set cell_banks [macros_of fakeregfile_128x64]
set scratch_banks [macros_of fakeregfile_32x46]
if {[llength $cell_banks] != 4 || [llength $scratch_banks] != 8} {
    error "expected 4 cell banks and 8 scratch banks, found [llength $cell_banks] and [llength $scratch_banks]"
}
set bank_master [[lindex $cell_banks 0] getMaster]
set scratch_master [[lindex $scratch_banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set scratch_width [expr {double([$scratch_master getWidth]) / $dbu}]
set scratch_height [expr {double([$scratch_master getHeight]) / $dbu}]

# OUTLINE
# The macro strip (cell banks, pin channel, scratch column and the halo west of it) stands at the outer edge,
# centred in height with a halo above and below; the rows around it hold the cells at the starting
# utilization.
set aspect 1.6
set utilization 0.53
set channel 5.0
set halo_x 2.5
set halo_y 2.0
set row_height 0.27
set site_width 0.054
set stack_height [expr {max(4 * $bank_height, 8 * $scratch_height)}]
set strip [expr {$bank_width + $channel + $scratch_width + $halo_x}]
set row_area [expr {$cell_area / $utilization}]
set width [expr {sqrt(($row_area + $strip * ($stack_height + 2 * $halo_y)) / $aspect)}]
set height [expr {$aspect * $width}]

# The stack sets the least height, and the aspect then sets the width.
set least_height [expr {$stack_height + 2 * $halo_y}]
if {$height < $least_height} {
    set height $least_height
    set width [expr {$height / $aspect}]
}
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]

# A speed grade keeps the outline of the release that it follows, so that either grade fits the same site.
if {[info exists ::env(OUTLINE)]} {
    lassign $::env(OUTLINE) width height
}
puts [format "outline %.3f x %.3f um, cells %.1f um2, rows wanted %.1f um2" $width $height $cell_area $row_area]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Cell banks stand flush on the outer (east) edge, the scratch column west of them across the pin channel.
# Every pin of both kinds is on the west edge in R0, facing the lanes and the port registers. The stack
# starts on the 48 nm M4 grid, so the macros' M4 pins lie on tracks.
set bank_x [expr {$width - $bank_width}]
set scratch_x [expr {$bank_x - $channel - $scratch_width}]
set bottom [expr {floor(($height - $stack_height) / 2 / 0.048) * 0.048}]
set y $bottom
foreach inst $cell_banks {
    place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation R0
    set y [expr {$y + $bank_height}]
}
set y $bottom
foreach inst $scratch_banks {
    place_macro -macro_name [$inst getName] -location [list $scratch_x $y] -orientation R0
    set y [expr {$y + $scratch_height}]
}
foreach inst [concat $cell_banks $scratch_banks] {
    $inst setPlacementStatus FIRM
}

# ROWS, TAPS
# The halos take the rows out of the pin channel and from around each stack.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Every signal pin sits on the west edge, which faces the spine.
# A speed grade takes the pins of the release that it follows, as they were placed there.
if {[info exists ::env(PIN_PLACEMENT)]} {
    source $::env(PIN_PLACEMENT)
} else {
    set_io_pin_constraint -region left:* -pin_names [lmap bterm [$block getBTerms] { $bterm getName }]
    place_pins -hor_layers M4 -ver_layers M5
}

save_stage 1_floorplan
