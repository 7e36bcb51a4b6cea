# CLK_CORE
set clock clk_core
set period 888
create_clock -name $clock -period $period [get_ports clk_core]

# MODE
# Memory test at core speed: scan shift off. The BIST mux selects come from the bist_mode port register, so
# they are left free here and the BIST and functional paths into the macro pin registers are both timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] osd_part.ports.sdc]
