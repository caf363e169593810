source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(OTM_ROOT)/flow/cts_pre.tcl
source $::env(FASTROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/eco.rpt w]

# BANNED CELLS
set banned [dict create]
set file [open $::env(ECO_BANNED)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] cell rule vt replacement
  dict set banned $cell $replacement
}
close $file
set barred {}
foreach cell [dict keys $banned] {
  if {[$db findMaster $cell] != "NULL"} {
    lappend barred $cell
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $barred]

proc banned_count {block banned} {
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc report_slack {out stage} {
  foreach corner $::env(CORNERS) {
    puts $out [format "%-28s %9.1f" ${stage}_setup_wns_${corner}_ps [sta::worst_slack -max -corner $corner]]
    puts $out [format "%-28s %9.1f" ${stage}_setup_tns_${corner}_ps [sta::total_negative_slack -max -corner $corner]]
    puts $out [format "%-28s %9.1f" ${stage}_hold_wns_${corner}_ps [sta::worst_slack -min -corner $corner]]
    puts $out [format "%-28s %9.1f" ${stage}_hold_tns_${corner}_ps [sta::total_negative_slack -min -corner $corner]]
  }
  flush $out
}

proc report_count {out name value} {
  puts $out [format "%-28s %9s" $name $value]
  flush $out
}

# A net's pins, where their cells stand and the shapes of their masters. A
# threshold swap keeps the shapes, so it keeps the net's wires too.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      set box [$mterm getBBox]
      lappend shapes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set footprints($name) $shapes
  }
  return $footprints($name)
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
        [footprint [$inst getMaster]]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc changed_nets {block before} {
  set nets {}
  dict for {name terms} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]]]
  }
  return $places
}

# Nets whose pins changed or moved lose their wires, so that the router draws
# them again from the new guides.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Only cells that are new or whose footprint changed may move. Every other
# cell is locked for the legalizer and given back its status after it.
proc legalize {block before} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 1] eq [footprint [$inst getMaster]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement
}

# Extracted on the updated rules and read once for each corner, so that the
# fast corner's hold is not read from the slow corner's parasitics. Nets that
# an edit left without their wires keep the global-route estimate.
proc extract {block name skip} {
  define_process_corner -ext_model_index 0 X
  set spef $::env(RESULTS_DIR)/$name.spef
  if {[llength $skip] == 0} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    foreach net $skip {
      set skipped([$net getName]) 1
    }
    set nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" &&
          ![info exists skipped([$net getName])]} {
        lappend nets $net
      }
    }
    write_spef -nets $nets $spef
    estimate_parasitics -global_routing
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Area of every cell but fillers and decaps, in um2.
proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(FILL_CELLS)} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set units [[$block getDb] getDbuPerMicron]
  return [format %.1f [expr {double($area) / $units / $units}]]
}

# BEFORE
set eco_start [clock seconds]
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set start_area [cell_area $block]
report_count $out banned_before [banned_count $block $banned]
extract $block eco_before {}
report_slack $out before

# SWAPS IN PLACE
# A banned cell whose replacement has the same footprint (an SLVT flop, latch
# or clock gate and its LVT twin) keeps its wires, so it is swapped before
# the incremental route starts, which would take them up.
remove_fillers
set places [cell_places $block]
set pins [net_pins $block]
set swapped 0
set later {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $banned [$master getName]]} {
    continue
  }
  set replacement [dict get $banned [$master getName]]
  if {$replacement ne "-" && [footprint $master] eq [footprint [$db findMaster $replacement]]} {
    replace_cell [$inst getName] $replacement
    incr swapped
  } else {
    lappend later $inst
  }
}
report_count $out swapped_in_place $swapped
set step_start [clock seconds]

# WIDER SWAPS AND REBUILDS
# The next drive of a weakest AOI or OAI can be wider. A function offered at
# one drive only is built again from gates of the same Vt: an AND (AOI) or OR
# (OAI) for each input group of two or more pins, into a NOR or NAND over the
# groups. The old cell is removed, and the new ones start where it stood and
# take its name with a suffix, so that no name changes its function.
proc gate {db vt function inputs} {
  set count [llength $inputs]
  set drive [expr {$function in {AND OR} && $count == 2 ? "x2" : "x1"}]
  return [$db findMaster "${function}${count}${drive}_ASAP7_75t_$vt"]
}

proc place_next {cell x y orient} {
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [expr {$x + [[$cell getMaster] getWidth]}]
}

global_route -start_incremental
set widened 0
set rebuilt 0
set rebuilt_cells 0
foreach inst $later {
  set replacement [dict get $banned [[$inst getMaster] getName]]
  if {$replacement ne "-"} {
    replace_cell [$inst getName] $replacement
    incr widened
    continue
  }

  set name [$inst getName]
  if {![regexp {^(AOI|OAI)\d+x.*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} {
    error "no rule rebuilds [[$inst getMaster] getName]"
  }
  set inner [expr {$kind eq "AOI" ? "AND" : "OR"}]
  set outer [expr {$kind eq "AOI" ? "NOR" : "NAND"}]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set terms {}
  foreach letter [lsort [dict keys $groups]] {
    set nets [dict get $groups $letter]
    if {[llength $nets] == 1} {
      lappend terms [lindex $nets 0]
      continue
    }
    set cell [odb::dbInst_create $block [gate $db $vt $inner $nets] ${name}_eco_$letter]
    set net [odb::dbNet_create $block ${name}_eco_${letter}_net]
    foreach pin {A B C} input $nets {
      if {$input ne ""} {
        [$cell findITerm $pin] connect $input
      }
    }
    [$cell findITerm Y] connect $net
    set x [place_next $cell $x $y $orient]
    lappend terms $net
    incr rebuilt_cells
  }
  set cell [odb::dbInst_create $block [gate $db $vt $outer $terms] ${name}_eco]
  foreach pin {A B C} input $terms {
    if {$input ne ""} {
      [$cell findITerm $pin] connect $input
    }
  }
  [$cell findITerm Y] connect $output
  place_next $cell $x $y $orient
  incr rebuilt
  incr rebuilt_cells
}
global_connect
report_count $out swapped_wider $widened
report_count $out rebuilt $rebuilt
report_count $out rebuilt_cells $rebuilt_cells
report_count $out banned_after_edit [banned_count $block $banned]

legalize $block $places
set nets [changed_nets $block $pins]
report_count $out nets_changed_edit [llength $nets]
report_count $out wires_destroyed_edit [destroy_wires $nets]
global_route -end_incremental
report_count $out edit_seconds [expr {[clock seconds] - $step_start}]

# SETUP AND HOLD
# Repaired on extracted wires, as the sign-off will time them. On global-route
# estimates the repair resizes thousands of cells on paths that meet.
extract $block eco_edited $nets
report_slack $out edited

set step_start [clock seconds]
set places [cell_places $block]
set pins [net_pins $block]
global_route -start_incremental
repair_timing_helper
legalize $block $places
set nets [changed_nets $block $pins]
report_count $out nets_changed_repair [llength $nets]
report_count $out wires_destroyed_repair [destroy_wires $nets]
global_route -end_incremental
report_count $out repair_seconds [expr {[clock seconds] - $step_start}]
write_db $::env(RESULTS_DIR)/5_1_eco_grt.odb

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
set step_start [clock seconds]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
source $::env(OTM_ROOT)/flow/route_repair.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed -verbose]} {
  error "the ECO left nets unrouted"
}
report_count $out route_seconds [expr {[clock seconds] - $step_start}]

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# Every cell that differs from the frozen layout, by name, for the sign-off's
# frozen check.
set changes [open $::env(REPORTS_DIR)/eco_cells.tsv w]
set count [dict create added 0 removed 0 swapped 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    dict incr count added
    puts $changes "$name\tadded\t-\t$master"
    continue
  }
  lassign [dict get $start $name] old_master old_place
  if {$old_master ne $master} {
    set change [expr {[footprint [$db findMaster $old_master]] eq [footprint [$inst getMaster]] ? "swapped" : "resized"}]
    dict incr count $change
    puts $changes "$name\t$change\t$old_master\t$master"
  }
  if {$old_place ne [$inst getLocation]} {
    dict incr count moved
    puts $changes "$name\tmoved\t$old_master\t$master"
  }
}
dict for {name entry} $start {
  if {[$block findInst $name] == "NULL"} {
    dict incr count removed
    puts $changes "$name\tremoved\t[lindex $entry 0]\t-"
  }
}
close $changes

set core [$block getCoreArea]
set units [$db getDbuPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
report_count $out banned_after [banned_count $block $banned]
dict for {change number} $count {
  report_count $out cells_$change $number
}
report_count $out area_before_um2 $start_area
report_count $out area_after_um2 [cell_area $block]
report_count $out utilization_before_pct [format %.2f [expr {100.0 * $start_area / $core_area}]]
report_count $out utilization_after_pct [format %.2f [expr {100.0 * [cell_area $block] / $core_area}]]
report_design_area

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

extract $block 6_final {}
report_slack $out after
report_count $out eco_seconds [expr {[clock seconds] - $eco_start}]
close $out
