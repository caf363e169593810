# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The flow-table banks have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    # Functional mode holds scan_en low, so scan muxes and clock-gate test enables pass functional data only.
    # The flow sets SCAN_EN_FREE=1 to leave it free, so that placement and hold repair also see the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# BOUNDARY BUDGETS
# The outside share of each pin is taken from the top's side of the crossing, at SS with 5% derate:
# register clock-to-output 68 ps, 60 ps for each BUFx4 stage on M4/M5, 30 ps of skew between band
# and slice registers and 31 ps of setup. Of the 1210 ps left after the setup uncertainty, what both
# sides leave spare is split evenly and rounded to a share of the period.
#
#   pins       top side                                outside  inside  spare  given
#   enq_*      dispatch register, 2 stages, skew           218      91    901  625 (50%)
#   res_*      2 stages, skew, result register setup       181     128    901  625 (50%)
#   enq_ready  3 stages, AND4, skew, setup                 301     128    781  687.5 (55%)
#   cfg_*      time base and CONFIG, 3 stages, skew        278     431    501  500 (40%)
#   rst_n      one register for four slices, 4 stages      338     261    611  625 (50%)
#
# Inside, enq_* and res_* meet the slice's own input and result registers (one buffer and a setup, or a
# clock-to-output and a buffer). The cfg_* share allows for the ager's idle test (subtract, window shift
# and compare) and rst_n's for a reset tree to every register of the slice.

# REQUEST (enq_*)
set request [get_ports enq_* -filter "direction == input"]
set_input_delay {*}$core -max 625 $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max 687.5 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

# RESULT (res_*)
set result [get_ports res_*]
set_output_delay {*}$core -max 625 $result
set_output_delay {*}$core -min 0 $result

# CONFIGURATION (cfg_*)
set_input_delay {*}$core -max 500 [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]

# RESET
set_input_delay {*}$core -max 625 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# SCAN (50%, as at the top)
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 625 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
