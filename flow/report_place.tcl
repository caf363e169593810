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
# The worst path of each pair of start and end units, so that one wide bus does
# not fill the list. Locations are the start and end cells, and the distance is
# the Manhattan distance between them.
proc unit_of {name} {
  set cell [lindex [split $name /] 0]
  set dot [string last . $cell]
  return [expr {$dot < 0 ? "(top)" : [string range $cell 0 [expr {$dot - 1}]]}]
}

proc location_of {block pin} {
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm $name] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    lassign [[sta::sta_to_db_inst [get_property $pin instance]] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Cells that the path passes through, buffers included, after the launching one.
proc depth_of {path} {
  set outputs 0
  foreach point [$path points] {
    set pin [$point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] == "output"} {
      incr outputs
    }
  }
  return [expr {[get_property [$path startpoint] is_port] ? $outputs : $outputs - 1}]
}

set seen {}
puts $out "\nworst functional setup path of each unit pair at slow (slack ps, cells, distance um, start, end, locations um)"
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [$path startpoint]
  set end [$path pin]
  set key "[unit_of [get_full_name $start]] [unit_of [get_full_name $end]]"
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  lassign [location_of $block $start] start_x start_y
  lassign [location_of $block $end] end_x end_y
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  puts $out [format "%8.1f %4d %6.1f  %s -> %s  (%.1f %.1f) -> (%.1f %.1f)" [sta::time_sta_ui [$path slack]] \
    [depth_of $path] $distance [get_full_name $start] [get_full_name $end] $start_x $start_y $end_x $end_y]
  if {[dict size $seen] >= 25} {
    break
  }
}
close $out

report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_worst_setup.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
