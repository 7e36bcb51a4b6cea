# SHIFT MODE BESIDE THE FUNCTIONAL ONE
# In shift both muxes pass clk_scan, so the register port's tree and the core tree carry one clock, and the
# crossings between them, which the functional modes bound only for setup, meet a hold check; so do the
# ports at the tester's timing. Repair therefore sees the shift constraints at both corners beside the
# functional ones. The functional mode must be named before its constraints are read, because naming the
# first mode clears it.
proc add_shift_mode {} {
    set slow_libraries {}
    set fast_libraries {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {![regexp {_FF_|_ff$} $name]} { lappend slow_libraries $name }
        if {![regexp {_SS_|_ss$} $name]} { lappend fast_libraries $name }
    }
    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow_libraries
    define_scene shift_fast -mode shift -liberty $fast_libraries
    read_constraints constraints/gemshorn.shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
}
