source flow/common.tcl

read_libraries
read_liberty $::env(PARTITION_LIB)
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# Spine rails on M1 and M2 and the M5/M6 mesh, as in the partition. M7 runs over the partitions down to their
# M6 straps, and the M8/M9 mesh carries the bump current across the die. The M6-M7 and M8-M9 via arrays need
# wider cut pitches than pdngen picks, or V6 spacing and the M9 wires fail the deck.
# With M8/M9 straps of 1.6 um at 20 um the static drop was 3.7% (VDD) and 4.1% (VSS) at the row buffers,
# against the top's 2.5% share. Straps of 2 um at 10 um on the two power-only layers, with the denser row
# buffer straps below, bring it to about 1.8% (VDD) in a replay of the sign-off analysis. Denser M5 and M7 straps
# did better still but took the spine's north-south tracks: 2,482 gcell edges overflowed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring their supplies out on M6 straps; the die grid's M7 straps cross them and only need vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells osd_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ROW BUFFER GRID
# The register files' supplies are M4 bars across their width; M5 straps cross them and meet the M6 mesh.
# Sign-off draws a row buffer's whole workload power (about 7.9 mW) from one point of its bars. With the pairs
# staggered the drop at the buffers fell from 2.01% to 1.50% (VSS) in a replay of the sign-off analysis, so
# the straps are wider apart than over the partition's register files, and leave half of M5 over the buffers
# to the wires: at 0.8 um, one gcell edge over a buffer still overflowed.
define_pdn_grid -name row_buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid row_buffers -layer M5 -width 0.216 -spacing 0.072 -pitch 1.6 -offset 0.2
add_pdn_connect -grid row_buffers -layers {M4 M5}
add_pdn_connect -grid row_buffers -layers {M5 M6}

pdngen

# Straps that end on the die edge come out as pin shapes on every layer; the top's supply pins keep only
# their M9 straps, where the bumps land. The M9 straps run 9 nm past the die at the north and south ends; a
# speed grade cuts them and its pin shapes back to the die, which release 1.0's grid keeps as it was.
set inside [expr {[info exists ::env(SUPPLY_PINS_INSIDE)] && $::env(SUPPLY_PINS_INSIDE)}]
set die [$block getDieArea]
if {$inside} {
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
                if {[$sbox yMin] >= [$die yMin] && [$sbox yMax] <= [$die yMax] && [$sbox xMin] >= [$die xMin] && [$sbox xMax] <= [$die xMax]} continue
                set layer [$sbox getTechLayer]
                set shape [$sbox getWireShapeType]
                set box [list [expr {max([$sbox xMin], [$die xMin])}] [expr {max([$sbox yMin], [$die yMin])}] \
                    [expr {min([$sbox xMax], [$die xMax])}] [expr {min([$sbox yMax], [$die yMax])}]]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $layer {*}$box $shape
            }
        }
    }
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$inside} {
                set shape [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
            }
            lappend kept [list [$box getTechLayer] {*}$shape]
        }
        odb::dbBPin_destroy $bpin
    }
    if {![llength $kept]} { error "$net has no M9 strap to make its pin from" }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
}
check_supplies

# BUMPS
# Each rail gets bumps at most 40 um apart in both directions, on its own M9 straps, with the other rail's
# bumps half a pitch off in both directions. Sign-off takes each bump as a row of points along the strap under
# a 16 um pad, so a bump feeds the strap over its whole width rather than at one point.
set bump_pitch 40.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    lsort -real -unique $centres
}

# Columns are picked from the straps so that neighbours are never further apart than the pitch.
proc pick_columns {centres pitch start} {
    set picked {}
    set reach $start
    set previous {}
    foreach x $centres {
        if {$x > $reach && $previous ne ""} {
            lappend picked $previous
            set reach [expr {$previous + $pitch}]
        }
        set previous $x
    }
    if {[lindex $picked end] ne $previous} { lappend picked $previous }
    return $picked
}

set sources [open $build/power_sources.toml w]
puts $sources "# Bump feed points of the die grid, written by the layout's power grid stage."
puts $sources "\[power\]"
set bumps [open $build/bumps.csv w]
puts $bumps "net,x_um,y_um"
foreach net {VDD VSS} shift {0.0 0.5} {
    set columns [pick_columns [strap_centres $net M9] $bump_pitch [expr {$bump_pitch * (0.5 + $shift)}]]
    set rows [expr {int(ceil(($die_height - $pad) / $bump_pitch - 1e-6))}]
    set step [expr {($die_height - $pad) / $rows}]
    set points {}
    set count 0
    foreach x $columns {
        for {set row 0} {$row <= $rows} {incr row} {
            set y [expr {$pad / 2 + $row * $step + $shift * $step}]
            if {$y > $die_height - $pad / 2 + 1e-6} continue
            puts $bumps [format "%s,%.3f,%.3f" $net $x $y]
            incr count
            for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + 2.0}]} {
                set py [expr {min(max($y + $offset, 0.5), $die_height - 0.5)}]
                lappend points [format {["M9", %.3f, %.3f]} $x $py]
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "$net: $count bumps in [llength $columns] columns, rows [format %.2f $step] um apart"
}
close $sources
close $bumps

save_stage 2_pdn
