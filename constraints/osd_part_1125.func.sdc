# CLK_CORE
set clock clk_core
set period 888
create_clock -name $clock -period $period [get_ports clk_core]

# MODE
# Functional capture: scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] osd_part.ports.sdc]
