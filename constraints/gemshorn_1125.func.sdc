# CLK_CORE
set core_period 888
create_clock -name clk_core -period $core_period [get_ports clk_core]

# CLK_REG
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# MODE
# Functional capture: both clock muxes pass their own clock, scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester parks the shift clock low outside shift, and the muxes deselect it anyway.
set_case_analysis 0 [get_ports clk_scan]

source [file join [file dirname [info script]] gemshorn.functional.sdc]
