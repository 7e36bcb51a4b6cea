# Metal layers named in a DEF's NETS section, the routed signal wires.
proc def_signal_layers {def} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} { return {} }
    lsort -unique [regexp -all -inline {\mM[0-9]+\M} [string range $text $start $end]]
}

# Libraries of one corner for the checks that time netlists without LEF: the standard cells of the threshold
# flavours in VT_FLAVORS (RVT and LVT if unset), then the register files' one typical view, which the
# constraints derate. The first Liberty sets the units (ps and fF), so standard cells come first. SLVT serves
# combinational cells alone, so its SEQ library stays unread and an SLVT flop stops the link.
proc read_check_libraries {corner} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    set flavors {RVT LVT}
    if {[info exists ::env(VT_FLAVORS)] && $::env(VT_FLAVORS) ne ""} { set flavors $::env(VT_FLAVORS) }
    foreach vt $flavors {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        if {$vt ne "SLVT"} { read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib }
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
        read_liberty $lib_dir/$macro.lib
    }
    return $flavors
}

# Drivers that lack parasitics and drive a load. A driver without parasitics is allowed only where it drives
# nothing, as an unused or unconnected output; one that can't be found by its name counts as loaded. Returns
# the counts of unannotated and partly annotated drivers and the loaded names, or nothing when the report gave
# no count.
proc loaded_unannotated_drivers {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set listed [regexp -inline {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation]
    if {![llength $listed]} { return {} }
    lassign $listed -> unannotated unannotated_pins partial partial_pins
    set loaded {}
    foreach name [concat $unannotated_pins $partial_pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} {
            lappend loaded $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            lappend loaded $name
        }
    }
    return [list $unannotated $partial $loaded]
}
