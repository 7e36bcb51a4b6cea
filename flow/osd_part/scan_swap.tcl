source flow/common.tcl

read_libraries
read_db $build/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same name. SE goes to scan_en, and
# SI to the flop's own QN until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQN(x[123]_ASAP7_75t_\w+)$} [[$inst getMaster] getName] {SDFH\1} twin]} continue
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} {
    error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "swapped $swapped flops"

open_gates_in_test $block

global_connect
read_constraints $::env(SDC)

save_stage 3_scan_swap
