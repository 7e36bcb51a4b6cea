# CLK_SCAN
# The shift clock enters on clk_core, and the limits name it clk_scan.
set clock clk_scan
set period 10000
create_clock -name $clock -period $period [get_ports clk_core]

# MODE
# Scan shift: every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] osd_part.ports.sdc]
