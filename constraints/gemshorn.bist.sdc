# CLK_CORE
set core_period 941
create_clock -name clk_core -period $core_period [get_ports clk_core]

# CLK_REG
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# MODE
# Memory test at core speed: scan shift off. The BIST mux selects come from registers of the BIST
# controller and the partitions' bist_mode port registers, so they are left free here, and the BIST and the
# functional paths into the macro pin registers are both timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester parks the shift clock low outside shift, and the muxes deselect it anyway.
set_case_analysis 0 [get_ports clk_scan]

source [file join [file dirname [info script]] gemshorn.functional.sdc]
