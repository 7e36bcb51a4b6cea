lassign $argv top sdc out_dir threads
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# RVT first, because the first library sets the units (ps, fF). LVT takes the late paths; SLVT is left out,
# which keeps its share at zero. The register files come last.
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# A hardened level below this one is timed by its own slow view.
if {[info exists ::env(SYNTH_LIBERTY)]} {
    foreach view $::env(SYNTH_LIBERTY) { read_liberty $view }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELLS
# The layout swaps every DFFHQN for its SDFH twin after the floorplan, so flops without a scan twin are barred,
# and the scan flops themselves wait for that swap. Small fractional drives crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx[2-9]* ICGx1p* DFFHQx4_* DFFLQx4_* DFFLQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# CLOCK GATES
# Enables of four bits or more become ICGx1 gates, which remove the enable muxes and stop idle registers.
# The layout ties their test enable to test_mode.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# REGISTERS
# Registers stay one to one with the source, so the register-level checks and the equivalence check pair them.
set_register_policy keep
set_keep_registers

# DESIGN
# A hardened level below this one stays an instance.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_reference -findings $out_dir/reference.found $out_dir/reference.v
