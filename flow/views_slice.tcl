source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top adds its own latency to the block's clock pin.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $::env(VIEW_DIR)/otm_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/otm_slice.lef
