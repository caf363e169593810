# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# CORE PORTS (50% of clk)
set core_in [get_ports {desc_valid desc_data[*] drop_ready deq_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {desc_ready drop_valid drop_handle[*] deq_valid deq_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# MANAGEMENT PORTS (50% of mgmt_clk)
set mgmt_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[4]}]
set_input_delay {*}$mgmt -max 5000 $mgmt_in
set_input_delay {*}$mgmt -min 0 $mgmt_in
set_input_delay {*}$mgmt -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt -min 0 -add_delay [get_ports scan_en]
set mgmt_out [get_ports {reg_ack reg_rdata[*] scan_out[4]}]
set_output_delay {*}$mgmt -max 5000 $mgmt_out
set_output_delay {*}$mgmt -min 0 $mgmt_out

# RESETS
# Both resets are asserted asynchronously and released through synchronizers, so they have no input
# delay. The bound keeps each reset tree to the synchronizers within one core cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# Removal is left to the synchronizers, which release the reset on their own clock.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# CLOCK CROSSING
# The chains never cross between the clocks, but the register port's synchronizers and held data
# still do, with the same bound as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Hold between the asynchronous clocks has no meaning, since the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
