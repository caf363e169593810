source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/place_summary.rpt w]

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off placement figure counts them.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $out [format "core_area_um2     %.1f" $core_area]
puts $out [format "cells             %d" $cells]
puts $out [format "cell_area_um2     %.1f" $cell_area]
puts $out [format "macro_area_um2    %.1f" $macro_area]
puts $out [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# TIMING PER CORNER
# The flow leaves scan_en free, so its own figures include scan_en at the core
# period. Functional mode holds it low, as sign-off does, and the worst paths
# are taken there.
proc report_corners {out mode} {
  foreach corner $::env(CORNERS) {
    puts $out [format "%s_setup_wns_%s_ps  %.1f" $mode $corner [sta::worst_slack -max -corner $corner]]
    puts $out [format "%s_setup_tns_%s_ps  %.1f" $mode $corner [sta::total_negative_slack -max -corner $corner]]
    puts $out [format "%s_hold_wns_%s_ps   %.1f" $mode $corner [sta::worst_slack -min -corner $corner]]
  }
}
report_corners $out flow
set_case_analysis 0 [get_ports scan_en]
report_corners $out func

# WORST PATHS
puts $out "\nworst functional setup paths at slow (slack ps, start, end, start and end location um)"
set ends {}
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  set locations {}
  foreach pin [list [$path startpoint] [$path pin]] {
    set name [get_full_name $pin]
    set instance [$block findInst [file dirname $name]]
    if {[string first / $name] >= 0 && $instance != "NULL"} {
      lassign [$instance getLocation] x y
      lappend locations [format "(%.1f %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
      set term [$block findBTerm $name]
      set box [$term getBBox]
      lappend locations [format "(%.1f %.1f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
  }
  puts $out [format "%8.1f  %s -> %s  %s" [sta::time_sta_ui [$path slack]] $start $end [join $locations " -> "]]
  if {[llength $ends] >= 40} {
    break
  }
  lappend ends $end
}
close $out

report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_worst_setup.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
