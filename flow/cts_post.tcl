# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [open $::env(REPORTS_DIR)/cts_repair.rpt w]
foreach corner $::env(CORNERS) {
  puts $out [format "before_setup_wns_%s_ps  %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $out [format "before_hold_wns_%s_ps   %.1f" $corner [sta::worst_slack -min -corner $corner]]
}

# SETUP AND HOLD
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts $out [format "after_setup_wns_%s_ps   %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $out [format "after_setup_tns_%s_ps   %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $out [format "after_hold_wns_%s_ps    %.1f" $corner [sta::worst_slack -min -corner $corner]]
}
puts $out [format "after_cells             %d" [sta::network_leaf_instance_count]]
close $out
