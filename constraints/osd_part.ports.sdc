# CLOCK QUALITY
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register files have a typical view only, so their arcs carry twice the common derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is a register next to its pin on both sides, and the spine keeps the other 35% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set budget [expr {0.35 * $period}]

# CELL STREAM AND CREDIT
set_input_delay {*}$outside -max $budget [get_ports {cell_valid cell_data[*] cell_last}]
set_input_delay {*}$outside -min 0 [get_ports {cell_valid cell_data[*] cell_last}]
set_output_delay {*}$outside -max $budget [get_ports evt_free]
set_output_delay {*}$outside -min 0 [get_ports evt_free]

# SEEDS
set_input_delay {*}$outside -max $budget [get_ports {seed_valid seed_data[*] seed_last}]
set_input_delay {*}$outside -min 0 [get_ports {seed_valid seed_data[*] seed_last}]

# CLUSTERS
set_output_delay {*}$outside -max $budget [get_ports {clu_valid clu_data[*] clu_last}]
set_output_delay {*}$outside -min 0 [get_ports {clu_valid clu_data[*] clu_last}]
set_input_delay {*}$outside -max $budget [get_ports clu_stall]
set_input_delay {*}$outside -min 0 [get_ports clu_stall]

# TEMPLATES
set_input_delay {*}$outside -max $budget [get_ports {tpl_we tpl_addr[*] tpl_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tpl_we tpl_addr[*] tpl_data[*]}]

# BIST
set_input_delay {*}$outside -max $budget [get_ports {bist_mode bist_cmd[*] bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {bist_mode bist_cmd[*] bist_clear}]
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail[*]}]

# RESET AND STATUS
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $budget [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# SCAN
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
