# CLK_SCAN
# In test mode both clock muxes pass clk_scan, so it is the only clock.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 28 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Scan shift: every scan flop takes SI, the reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester parks both functional clocks low while it shifts, and the muxes deselect them anyway.
set_case_analysis 0 [get_ports {clk_core clk_reg}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register files have a typical view only, so their arcs carry twice the common derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# CLK_SCAN: CHAINS
# The tester keeps 30% of the shift period on each side.
set_input_delay {*}$scan -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# CLK_SCAN: OTHER PORTS
# Every flop shifts on clk_scan, so the functional ports keep their paths, at the tester's share too.
set other_inputs [get_ports {cell* clus_ready reg_req reg_we reg_addr[*] reg_wdata[*] rst_core_n rst_reg_n} -filter "direction == input"]
set other_outputs [get_ports {cell*_ready clus_data[*] clus_valid clus_last reg_ack reg_rdata[*]}]
set_input_delay {*}$scan -max 3000 $other_inputs
set_input_delay {*}$scan -min 0 $other_inputs
set_output_delay {*}$scan -max 3000 $other_outputs
set_output_delay {*}$scan -min 0 $other_outputs

# RESETS
# The reset pins are held inactive while the chains shift, and the synchronizers are bypassed in test mode, so
# their release is not checked here; as in the functional modes, each pin is only bounded, here to one shift
# period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
