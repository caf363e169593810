source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LOOP_ODB) $::env(LOOP_SDC)
if {[info exists ::env(LOOP_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(LOOP_SPEF)
  }
} elseif {[string match 3_* $::env(LOOP_ODB)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports scan_en]

# CLASS LOOPS
# The visit path starts at the visit's class selection, and the cycle-10 class
# finish-time update at the class of cycle 10 and at the finish times that it
# selects. Each line gives the worst path of a loop at the slow corner.
set out [open $::env(REPORTS_DIR)/class_loops_$::env(LOOP_STAGE).rpt w]

# WORST SLACK
# Functional mode, each corner as the flow loads it.
foreach corner $::env(CORNERS) {
  puts $out [format "%-9s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
foreach {loop starts} {
  visit    {u_class.visit_select*}
  finish10 {u_finish.class10* u_class.ftime*}
} {
  set paths [find_timing_paths -from [get_cells $starts] -scenes slow -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 961 "no path from $starts"
  }
  set path [lindex $paths 0]
  puts $out [format "%-9s %8.1f ps  %s -> %s" $loop [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
close $out
