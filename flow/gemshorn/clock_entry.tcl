# CLOCK ENTRY ROWS
# Rows kept at the west end of the west channel hold the clock port buffers and nothing else. Their free sites
# carry fixed fillers, so that no repair or legalization puts other cells there; a hard placement blockage would
# also flag the rows' own end caps.
proc entry_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        if {[string match *_entry [$row getName]]} { lappend rows $row }
    }
    return $rows
}

proc fill_entry_row {row} {
    set block [ord::get_db_block]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMin] >= [$box xMax] || [$other xMax] <= [$box xMin] || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
        lappend taken [list [$other xMin] [$other xMax]]
    }
    set x [$box xMin]
    set index 0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span start end
        while {$x < $start} {
            set master [expr {$start - $x >= 2 * $site ? "FILLER_ASAP7_75t_R" : "FILLERxp5_ASAP7_75t_R"}]
            set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$row getName]_fill_$index]
            $filler setOrient [$row getOrient]
            $filler setLocation $x [$box yMin]
            $filler setPlacementStatus FIRM
            incr x [[$filler getMaster] getWidth]
            incr index
        }
        set x [expr {max($x, $end)}]
    }
}

# Empties the entry rows at the heights YS (dbu) of their fillers, so that the tree builder can put its root
# buffers right at the clock pins; refill_entry_rows takes the rest of the sites again after the tree.
proc open_entry_rows {ys} {
    set block [ord::get_db_block]
    foreach row [entry_rows] {
        set box [$row getBBox]
        foreach y $ys {
            if {$y < [$box yMin] || $y >= [$box yMax]} continue
            foreach inst [$block getInsts] {
                if {[string match [$row getName]_fill_* [$inst getName]]} { odb::dbInst_destroy $inst }
            }
        }
    }
}

proc refill_entry_rows {} {
    foreach row [entry_rows] { fill_entry_row $row }
}
