source scripts/check_common.tcl
set prefix $::env(PREFIX)
set_thread_count $::env(THREADS)

# TYPICAL LIBRARIES
puts "summary vt [read_check_libraries TT]"

# NETLISTS AND PARASITICS
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gemshorn
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
puts "summary clock_period [get_property [get_clocks clk_core] period]"
if {$::env(TOP_SPEF) ne "none"} {
    read_spef $::env(TOP_SPEF)
}
foreach part {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $part $::env(PART_SPEF)
}
report_parasitic_annotation

# ACTIVITY
read_vcd -scope $::env(SCOPE) -begin_time $::env(BEGIN) -end_time $::env(END) -nets $::env(VCD)
report_activity_annotation > $prefix.annotation.rpt
foreach name {u_part0/clk_core u_part1/clk_core u_part2/clk_core u_part3/clk_core} {
    puts "summary clock_pin $name [get_property [get_pins $name] activity]"
}

# POWER
report_power -digits 6 > $prefix.groups.rpt
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
report_power -instances $macros -digits 6 > $prefix.macros.rpt

# STANDARD CELLS
# Every group but Macro is standard cells. The Macro group must be the register files and nothing else.
proc read_report {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set groups [dict create]
foreach line [split [read_report $prefix.groups.rpt] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set groups $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        error "report_power gave no $group group"
    }
}

set macro_total 0.0
set macro_count 0
foreach line [split [read_report $prefix.macros.rpt] \n] {
    if {[regexp {^\s*[-+.e0-9]+\s+[-+.e0-9]+\s+[-+.e0-9]+\s+([-+.e0-9]+)\s+\S+$} $line -> total]} {
        set macro_total [expr {$macro_total + $total}]
        incr macro_count
    }
}

set standard 0.0
foreach group {Sequential Combinational Clock Pad} {
    set standard [expr {$standard + [dict get $groups $group]}]
}
puts "summary groups [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] [dict get $groups Pad]"
puts "summary standard_cells $standard"
puts "summary macro_group [dict get $groups Macro]"
puts "summary macros $macro_count $macro_total"
