proc report_setup {out stage} {
  foreach corner $::env(CORNERS) {
    puts $out [format "%s_setup_wns_%s_ps  %.1f" $stage $corner [sta::worst_slack -max -corner $corner]]
    puts $out [format "%s_setup_tns_%s_ps  %.1f" $stage $corner [sta::total_negative_slack -max -corner $corner]]
  }
  puts $out [format "%s_cells             %d" $stage [sta::network_leaf_instance_count]]
}

set out [open $::env(REPORTS_DIR)/place_repair.rpt w]
estimate_parasitics -placement
report_setup $out before

# DESIGN RULES
repair_design

# SETUP
# Both corners of the flow stay loaded, and the slow one sets every setup miss.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_setup $out after
close $out
