# Hand-off views of one routed level at one corner: SPEF, Liberty timing model
# and LEF abstract. Run in a session of its own for each corner, so that each
# view keeps its own corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set design $::env(DESIGN_NAME)

# PARASITICS
# Extracted from the routed level, so that each view carries its wires. The
# kit's extraction rules hold one process corner, so the three SPEF files come
# from the same rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set corner $::env(CORNERS)
write_spef $::env(VIEW_DIR)/${design}_$corner.spef
read_spef $::env(VIEW_DIR)/${design}_$corner.spef

# The level above adds its own latency to the clock pins.
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
