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
