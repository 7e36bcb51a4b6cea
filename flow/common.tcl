set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# Threshold flavours of the standard cells. A speed grade that adds SLVT bars it from every repair: its cells
# come only from the grade's own swap by path (flow/vt_plan.tcl).
set vt_flavors [expr {[info exists ::env(VT_FLAVORS)] ? $::env(VT_FLAVORS) : {RVT LVT}}]
set vt_lef_suffix {RVT R LVT L SLVT SL}

# Cells that no repair may choose, beside those that read_libraries bars.
proc planned_vt_dont_use {} {
    if {"SLVT" in $::vt_flavors} { set_dont_use {*_ASAP7_75t_SL} }
}

# Standard cells go first: the first Liberty sets the units of every later command (ps and fF), and the
# register files' own views are in ns and pF.
proc read_libraries {} {
    set lib_dir $::platform/lib/NLDM
    foreach vt $::vt_flavors {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
        }
        # Flops and clock gates stay RVT and LVT: the grade's SLVT is planned for combinational cells only.
        if {$vt ne "SLVT"} { read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib }
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
        read_liberty $lib_dir/$macro.lib
    }

    # As in synthesis: no small fractional drives, no flops without a scan twin, no clock gates of repair's own.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*}
    planned_vt_dont_use
}

proc read_physical_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::vt_flavors {
        read_lef $::platform/lef/asap7sc7p5t_28_[dict get $::vt_lef_suffix $vt]_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
        read_lef $::platform/lef/$macro.lef
    }
}

# A name that matches nothing and an endpoint without a constraint both stop the stage.
proc read_constraints {sdc} {
    set log $::build/[file rootname [file tail $sdc]].read.log
    log_begin $log
    read_sdc $sdc
    check_setup -verbose
    log_end
    set channel [open $log]
    set text [read $channel]
    close $channel
    set faults [regexp -all -inline -line {^.*(?:not found|missing|unconstrained|no clock|multiple clocks|loop|not connected).*$} $text]

    # Once the tree is built, the timer lists input ports that drive nothing (the register port's unused write
    # data bits) as unconstrained endpoints. Those alone are let through, by name; any other endpoint stops.
    if {[regexp {There are (\d+) unconstrained endpoints\.\n((?:  \S+\n)+)} $text -> count names]} {
        set real {}
        foreach name [split [string trim $names] \n] {
            set name [string trim $name]
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
                ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
            lappend real $name
        }
        set faults [lsearch -all -inline -not -regexp $faults {There are \d+ unconstrained endpoints}]
        if {[llength $real]} {
            lappend faults "[llength $real] unconstrained endpoints: [join [lrange $real 0 7] {, }]"
        } else {
            puts "note: $count input ports that drive nothing are listed as unconstrained endpoints"
        }
    }
    if {[llength $faults]} {
        error "constraints $sdc: [join $faults {; }]"
    }
}

# Every macro is placed, inside the core and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            error "macro [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        foreach {name other} $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                error "macros [$inst getName] and $name overlap"
            }
        }
        lappend boxes [$inst getName] $box
    }
}

# Every supply pin of every instance is on a net, and the grid reaches each of them.
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Every stage from the grid on ends with both checks before it saves.
proc save_stage {name} {
    check_macros
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        check_supplies
    }
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Clock gates that synthesis inferred tie their test enable low. In shift mode every flop behind them must
# see the scan clock, so their test enable goes to test_mode, as on the root gates of the spine.
proc open_gates_in_test {block} {
    set test_mode [[$block findBTerm test_mode] getNet]
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        set net [$enable getNet]
        if {$net ne "NULL" && [$net getName] eq [$test_mode getName]} continue
        if {$net ne "NULL"} { $enable disconnect }
        $enable connect $test_mode
        incr opened
    }
    foreach inst [$block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    puts "test enable of $opened clock gates on test_mode"
}

# REGISTER FILE PIN EDGE
# The register files' M4 supply bars begin 24 nm inside their signal pins and their M4 obstruction 100 nm in,
# so the router dropped vias from M5 onto the pins and into the gap, against the bars, and its violation count
# stopped falling near 1,400. An M5 blockage along the pin edge of every register file keeps the vias off the
# pins, which are then reached on M4 from outside. The strip is taken from the placed pins, so it follows the
# macro's orientation.
proc block_register_file_pin_edges {} {
    set block [ord::get_db_block]
    set m5 [[ord::get_db_tech] findLayer M5]
    foreach inst [$block getInsts] {
        if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
        set xs {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
        }
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        set box [$inst getBBox]
        if {$low - [$box xMin] < [$box xMax] - $high} {
            set x1 [expr {[$box xMin] - 100}]
            set x2 [expr {$high + 200}]
        } else {
            set x1 [expr {$low - 200}]
            set x2 [expr {[$box xMax] + 100}]
        }
        odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
    }
}

# A net and every net behind the buffers, hold cells and inverters that it drives, as repair and port buffering
# leave them on scan links and at ports.
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
            lappend nets {*}[buffered_nets [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $nets
}

# REGISTER FILE SUPPLY VIAS
# The register files' M4 supply bars are 96 nm tall, an even multiple of the M4 width that the deck forbids, and
# the grid's M4-M5 vias take the bar's whole height, those of the via rule and the generated VIA45 kind at a
# scratch bank's pin edge alike. Where a register file is drawn as its pins, as at its own level, the bar covers
# its vias; inside a hardened block at the top it has no layout, and each via's M4 stands alone. Those vias are
# replaced by one with a single cut row and 72 nm of M4 (three widths), which lies inside the bar and holds on
# its own. A pad taller than the bar instead would make a shape that is no rectangle.
proc narrow_register_file_vias {masters} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set half_cut [ord::microns_to_dbu 0.012]
    set half_pad [ord::microns_to_dbu 0.036]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} { lappend boxes [$inst getBBox] }
    }
    set narrow {}
    set replace {}
    set replaced 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || ![regexp {^(via4_5_|VIA45_)} [$via getName]]} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set inside 0
                foreach box $boxes {
                    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set inside 1; break }
                }
                if {!$inside} continue
                # A via of the rule has two rows of wide cuts and takes one; a generated one has a single row of
                # small cuts and keeps them. Either keeps its width, and its metal is cut to the pad's height.
                set name register_file_[$via getName]
                if {![dict exists $narrow $name]} {
                    set new [odb::dbVia_create $block $name]
                    set cut_done 0
                    foreach box [$via getBoxes] {
                        set layer [[$box getTechLayer] getName]
                        if {$layer eq "V4" && [string match via4_5_* [$via getName]]} {
                            if {!$cut_done} {
                                set half_width [expr {([$sbox xMax] - [$sbox xMin]) / 2}]
                                odb::dbBox_create $new [$box getTechLayer] -$half_width -$half_cut $half_width $half_cut
                                set cut_done 1
                            }
                            continue
                        }
                        set y1 [$box yMin]
                        set y2 [$box yMax]
                        if {$layer in {M4 M5}} {
                            set y1 [expr {max($y1, -$half_pad)}]
                            set y2 [expr {min($y2, $half_pad)}]
                        }
                        odb::dbBox_create $new [$box getTechLayer] [$box xMin] $y1 [$box xMax] $y2
                    }
                    dict set narrow $name $new
                }
                lappend replace [list $swire $sbox [dict get $narrow $name] $x $y]
            }
        }
    }
    foreach item $replace {
        lassign $item swire sbox via x y
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr replaced
    }
    puts "register file supply vias narrowed to 72 nm of M4 with one cut row: $replaced"
}
