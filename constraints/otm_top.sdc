# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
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
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    # Functional mode holds scan_en low, so scan muxes and clock-gate test enables pass functional data only.
    # The flow sets SCAN_EN_FREE=1 to leave it free, so that placement and hold repair also see the shift paths.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Layout flow only. scan_en is left free so that the scan inputs' paths are timed. It is a static pin
    # that every sign-off mode holds constant, and it changes only while the clocks run at the shift
    # period, so its own paths are bounded by that period. Timed at 1.25 ns, its fanout into the
    # mgmt_clk flops read as a failing crossing.
    set_max_delay 10000 -from [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# DESCRIPTOR LINK (45% of clk)
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 562.5 $desc_in
set_input_delay {*}$core -min 0 $desc_in
set_output_delay {*}$core -max 562.5 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# DROP LINK (40% of clk)
set_input_delay {*}$core -max 500 [get_ports drop_ready]
set_input_delay {*}$core -min 0 [get_ports drop_ready]
set drop_out [get_ports {drop_valid drop_handle[*]}]
set_output_delay {*}$core -max 500 $drop_out
set_output_delay {*}$core -min 0 $drop_out

# DEQUEUE LINK (65% of clk)
set_input_delay {*}$core -max 812.5 [get_ports deq_ready]
set_input_delay {*}$core -min 0 [get_ports deq_ready]
set deq_out [get_ports {deq_valid deq_data[*]}]
set_output_delay {*}$core -max 812.5 $deq_out
set_output_delay {*}$core -min 0 $deq_out

# REGISTER PORT (50% of mgmt_clk)
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$mgmt -max 2500 $reg_in
set_input_delay {*}$mgmt -min 0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$mgmt -max 2500 $reg_out
set_output_delay {*}$mgmt -min 0 $reg_out

# SCAN (50% of the chain's clock)
# scan_en is given on clk alone. It is a static signal from the tester, held low in functional mode, and
# the shift paths are timed in the shift mode. A second delay on mgmt_clk would meet the crossing bound
# below at every clk flop and read as a 2.5 ns crossing that no scan_en path has. The enables of the
# mgmt_clk chain stay bounded by the clk-to-mgmt_clk limit.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 625 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 625 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max 2500 [get_ports {scan_in[4]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$mgmt -max 2500 [get_ports {scan_out[4]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[4]}]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers, so they have no input
# delay. The bound keeps each reset tree to the synchronizers within one core cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# Removal is left to the synchronizers, which release the reset on their own clock.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# CLOCK CROSSING
# The register port crosses through two-flop synchronizers (request, done, management reset) and as
# qualified data held by the handshake. Each crossing is bounded by one core cycle so that the held data
# settles before the synchronized request is seen.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Hold between the asynchronous clocks has no meaning, since the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
