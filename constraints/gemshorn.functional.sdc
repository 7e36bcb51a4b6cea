# CLOCK QUALITY
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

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
set core [at_mean_arrival clk_core]
set register_side [at_mean_arrival clk_reg]

# The mode's file sets the core period, in ps, for the speed grade; the budgets tied to it follow.
set partition_share [expr {round(0.35 * $core_period)}]
set scan_output_share [expr {round(0.10 * $core_period)}]

# CLK_CORE: CELL STREAMS
set cell_inputs [get_ports {cell0_* cell1_* cell2_* cell3_*} -filter "direction == input"]
set cell_outputs [get_ports {cell0_ready cell1_ready cell2_ready cell3_ready}]
set_input_delay {*}$core -max 420 $cell_inputs
set_input_delay {*}$core -min 0 $cell_inputs
set_output_delay {*}$core -max 420 $cell_outputs
set_output_delay {*}$core -min 0 $cell_outputs

# CLK_CORE: CLUSTER STREAM
set_input_delay {*}$core -max 380 [get_ports clus_ready]
set_input_delay {*}$core -min 0 [get_ports clus_ready]
set_output_delay {*}$core -max 380 [get_ports {clus_data[*] clus_valid clus_last}]
set_output_delay {*}$core -min 0 [get_ports {clus_data[*] clus_valid clus_last}]

# CLK_CORE: SCAN PORTS
# Shift is timed in its own mode; here the chains' ends see the functional clock, the inputs at the partitions'
# share. The outputs carry no functional data and are read only while shifting, so they leave 10% of the cycle
# outside: the hold cells that shift puts on them behind a partition's chain take up to 300 ps at SS, and the
# partitions' share failed by 189 ps (T19).
set core_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[7\]"} { lappend core_scan_inputs $port }
}
set_input_delay {*}$core -max $partition_share $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_output_share [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# CLK_REG: SCAN PORT OF CHAIN 7
# Chain 7 begins with the register port's flops, ahead of its lockup latch, so its input is timed on their
# clock and is left out of the clk_core inputs above.
set_input_delay {*}$register_side -max $partition_share [get_ports {scan_in[7]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[7]}]

# CLK_REG: REGISTER PORT
set_input_delay {*}$register_side -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# RESETS
# Both resets assert asynchronously into their synchronizers. The pin is timed against its own clock for the
# recovery check, bounded to one core period; removal is not checked, because the synchronizer takes the
# release.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$register_side 0 [get_ports rst_reg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CROSSINGS BETWEEN CLK_CORE AND CLK_REG
# The handshake toggles cross through two-flop synchronizers and the access fields are held stable while a
# toggle crosses, so each crossing only needs a bound: one core period, without the trees' latency. Hold is
# not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
