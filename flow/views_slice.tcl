source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted from the routed block, so that each view carries its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set corner $::env(CORNERS)
write_spef $::env(VIEW_DIR)/otm_slice_$corner.spef
read_spef $::env(VIEW_DIR)/otm_slice_$corner.spef

# The top adds its own latency to the block's clock pin.
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_DIR)/otm_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/otm_slice.lef
