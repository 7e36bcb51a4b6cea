source flow/common.tcl

# One corner a session: with several corners loaded, every view would get the slow corner's clock-to-output.
set level $::env(LEVEL)
set corner $::env(CORNER)
set lib_dir $platform/lib/NLDM
foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    if {$vt ne "SLVT"} { read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
    read_liberty $lib
}
read_db $::env(DB)

# CONSTRAINTS
# The views are written from a copy of the level's constraints without set_driving_cell, because the model
# would otherwise count the port's driving cell into every arc and the level above would count it again.
# A speed grade's constraints carry its own name and may source the base level's, so every file is copied.
set sdc_level [expr {[info exists ::env(SDC_LEVEL)] ? $::env(SDC_LEVEL) : $level}]
file mkdir $build/sdc
foreach path [glob constraints/*.sdc] {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $build/sdc/[file tail $path] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $channel
}
read_constraints $build/sdc/$sdc_level.func.sdc
source $platform/setRC.tcl

# A routed level brings its clock tree and extracted parasitics; a placed one is timed on estimates with
# ideal clocks, which lets the level above start early.
if {$::env(SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# VIEWS
set name [string tolower $corner]
write_timing_model -library_name ${level}_$name -cell_name $level $build/${level}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
