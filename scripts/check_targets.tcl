set level $::env(TARGET_LEVEL)
set platform $::env(PLATFORM_DIR)
set def_file $::env(TARGET_DEF)
set results {}
set errors 0

proc judge {name passed figure limit} {
  global results
  lappend results [list $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit]
}

# A target whose figure cannot be computed fails with the figure "unknown".
proc cannot_run {message} {
  global errors
  puts "CHECK ERROR $message"
  incr errors
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# LIMITS
# Taps count in the utilization, because they sit in the rows from the
# floorplan on, but fill and decap cells do not, since they take whatever room
# the cells leave. Taps, fill and decap cells are left out of the SLVT share.
if {$level == "otm_slice"} {
  set utilization_target 54.0
  set utilization_tolerance 1.0
  set signal_layer M5
  set supply_layer M5
} elseif {$level == "otm_top"} {
  set slice_master otm_slice
  set slice_count 4
  set channel_limit 12.0
  set signal_layer M7
  set supply_layer M9
} elseif {$level == "otm_top16"} {
  set slice_master otm_slice
  set slice_count 4
  set channel_limit 12.0
  set channel_width 10.962
  # the 4-class top's band, routed, at release 1.0
  set band_limit 39.6
  set signal_layer M7
  set supply_layer M9
} else {
  error "TARGET_LEVEL is $level, not otm_slice, otm_top or otm_top16"
}
set slvt_limit 25.0

# LAYOUT
set loaded 0
if {![file readable $def_file]} {
  cannot_run "$def_file cannot be read"
} elseif {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(TARGET_LEFS) {
    if {![file readable $lef]} {
      error "$lef cannot be read"
    }
    read_lef $lef
  }
  read_def $def_file
} message]} {
  cannot_run "the layout was not read: $message"
} else {
  set loaded 1
}

if {$loaded} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # Every section that the targets rest on must hold what its header announces.
  set declared {}
  if {[catch {exec grep -E {^(COMPONENTS|PINS|NETS|SPECIALNETS) [0-9]+ ;} $def_file} headers]} {
    set headers ""
  }
  foreach line [split $headers "\n"] {
    dict set declared [lindex $line 0] [lindex $line 1]
  }
  set special_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      incr special_nets
    }
  }
  set found [dict create \
    COMPONENTS [llength [$block getInsts]] \
    PINS [llength [$block getBTerms]] \
    NETS [expr {[llength [$block getNets]] - $special_nets}] \
    SPECIALNETS $special_nets]
  dict for {section count} $found {
    if {![dict exists $declared $section]} {
      cannot_run "the DEF has no $section section"
    } elseif {[dict get $declared $section] != $count} {
      cannot_run "$section declares [dict get $declared $section] entries and $count were read"
    } elseif {$count == 0} {
      cannot_run "$section is empty"
    }
  }
  if {$errors > 0} {
    set loaded 0
  }
}

# CELLS
if {$loaded} {
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set logic_cells 0
  set slvt_cells 0
  set vt_counts [dict create R 0 L 0 SL 0]
  set unknown_vt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type == "CORE_SPACER"} {
      continue
    } elseif {$type == "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr logic_cells
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr vt_counts $vt
      } else {
        lappend unknown_vt [$master getName]
      }
    }
  }
  puts [format "cells %d (%.1f um2), taps %.1f um2, macros %.1f um2" \
    $logic_cells $cell_area $tap_area $macro_area]
  puts "threshold mix: [dict get $vt_counts R] RVT, [dict get $vt_counts L] LVT, [dict get $vt_counts SL] SLVT"
}

# UTILIZATION
if {[info exists utilization_target]} {
  set limit [format "%.1f-%.1f%%" [expr {$utilization_target - $utilization_tolerance}] \
    [expr {$utilization_target + $utilization_tolerance}]]
  if {$loaded && [set core [$block getCoreArea]] != "NULL" && [$core dx] > 0 && [$core dy] > 0} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    puts [format "core %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
    judge ${level}_utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "%.2f%%" $utilization] $limit
  } else {
    if {$loaded} {
      cannot_run "the DEF has no rows, so the core is unknown"
    }
    judge ${level}_utilization 0 unknown $limit
  }
}

# SLVT SHARE
set limit [format "<=%.0f%%" $slvt_limit]
if {$loaded && $logic_cells > 0 && [llength $unknown_vt] == 0} {
  set share [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}]
  judge ${level}_slvt [expr {$share <= $slvt_limit}] [format "%.2f%%" $share] $limit
} else {
  if {$loaded && [llength $unknown_vt] > 0} {
    cannot_run "[llength $unknown_vt] cells have no threshold suffix, [lindex $unknown_vt 0] first"
  } elseif {$loaded} {
    cannot_run "the layout has no logic cells"
  }
  judge ${level}_slvt 0 unknown $limit
}

# BAND UTILIZATION
# The band runs from the slices' top edge to the core's. Cells, taps and the
# register files count where their lower edge lies in it.
if {[info exists band_limit]} {
  set limit [format "<=%.1f%%" $band_limit]
  set band_bottom 0
  if {$loaded} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] == $slice_master} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
      }
    }
  }
  if {$loaded && $band_bottom > 0 && [set core [$block getCoreArea]] != "NULL" && [$core yMax] > $band_bottom} {
    set band_area [expr {[um [$core dx]] * [um [expr {[$core yMax] - $band_bottom}]]}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] == $slice_master || [$master getType] == "CORE_SPACER" || [[$inst getBBox] yMin] < $band_bottom} {
        continue
      }
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set band_utilization [expr {100.0 * $used / $band_area}]
    puts [format "band %.3f to %.3f um, %.1f um2 used of %.1f um2" [um $band_bottom] [um [$core yMax]] $used $band_area]
    judge ${level}_band [expr {$band_utilization <= $band_limit}] [format "%.2f%%" $band_utilization] $limit
  } else {
    if {$loaded} {
      cannot_run "no $slice_master instance or no core above it, so the band is unknown"
    }
    judge ${level}_band 0 unknown $limit
  }
}

# CHANNELS
if {[info exists channel_limit]} {
  set limit [format "<=%.0fum,equal" $channel_limit]
  set slices {}
  if {$loaded} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] == $slice_master} {
        set box [$inst getBBox]
        lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
      }
    }
    set slices [lsort -integer -index 0 $slices]
  }
  set rows [lsort -unique [lmap slice $slices {lindex $slice 2}]]
  if {$loaded && [llength $slices] == $slice_count && [llength $rows] == 1} {
    set widths {}
    foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
      lappend widths [expr {[lindex $east 0] - [lindex $west 1]}]
      puts [format "channel %s to %s: %.3f um" [lindex $west 3] [lindex $east 3] [um [lindex $widths end]]]
    }
    set widest [um [tcl::mathfunc::max {*}$widths]]
    set equal [expr {[tcl::mathfunc::max {*}$widths] == [tcl::mathfunc::min {*}$widths]}]
    set figure [join [lmap width $widths {format %.3f [um $width]}] ,]um
    if {[info exists channel_width]} {
      set limit [format "=%.3fum" $channel_width]
      set equal [expr {$equal && abs($widest - $channel_width) < 0.0005}]
    }
    judge ${level}_channels [expr {$widest <= $channel_limit && $equal}] $figure $limit
  } else {
    if {$loaded} {
      cannot_run "[llength $slices] instances of $slice_master in [llength $rows] rows, not $slice_count in one row"
    }
    judge ${level}_channels 0 unknown $limit
  }
}

# ROUTING LAYERS
# Signal wires are decoded segment by segment, vias by both of their layers.
# Supply wires may go up to their own layer, and every shape of a supply net
# is judged against it, whatever section it came from.
proc level_of {layer} {
  global layer_levels
  if {![dict exists $layer_levels $layer]} {
    dict set layer_levels $layer [$layer getRoutingLevel]
  }
  return [dict get $layer_levels $layer]
}

set limit "signal<=$signal_layer,supply<=$supply_layer"
if {$loaded} {
  set layer_levels {}
  set signal_limit [[$tech findLayer $signal_layer] getRoutingLevel]
  set supply_limit [[$tech findLayer $supply_layer] getRoutingLevel]
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] == "ROUTING"} {
      dict set routing_layers [$layer getRoutingLevel] [$layer getName]
    }
  }
  set highest [dict create signal 0 supply 0]
  set offenders [dict create signal {} supply {}]
  set routed 0
  set unrouted {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    set top 0
    set wire [$net getWire]
    if {$wire != "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} {
          set top [expr {max($top, [level_of [[$decoder getTechVia] getTopLayer]])}]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
          set top [expr {max($top, [level_of [[$decoder getVia] getTopLayer]])}]
        } elseif {[set layer [$decoder getLayer]] != "NULL"} {
          set top [expr {max($top, [level_of $layer])}]
        }
      }
    } elseif {$kind == "signal" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set top [expr {max($top, [level_of [$via getTopLayer]])}]
        } else {
          set top [expr {max($top, [level_of [$box getTechLayer]])}]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set top [expr {max($top, [level_of [$box getTechLayer]])}]
        }
      }
    }
    dict set highest $kind [expr {max([dict get $highest $kind], $top)}]
    if {$top > [set ${kind}_limit]} {
      dict lappend offenders $kind "[$net getName] ([dict get $routing_layers $top])"
    }
  }
  puts "routed nets: $routed"
  foreach kind {signal supply} {
    set bad [dict get $offenders $kind]
    if {[llength $bad] > 0} {
      puts "[llength $bad] $kind nets above [set ${kind}_layer]: [join [lrange $bad 0 4] {, }]"
    }
  }
  if {$routed == 0} {
    cannot_run "NETS holds no wires, so the layout is not routed"
  } elseif {[llength $unrouted] > 0} {
    cannot_run "[llength $unrouted] signal nets have no wire, [lindex $unrouted 0] first"
  }
}
if {$loaded && $routed > 0 && [llength $unrouted] == 0 && [dict get $highest supply] > 0} {
  set figure "signal<=[dict get $routing_layers [dict get $highest signal]],supply<=[dict get $routing_layers [dict get $highest supply]]"
  set clean [expr {[llength [dict get $offenders signal]] == 0 && [llength [dict get $offenders supply]] == 0}]
  judge ${level}_layers $clean $figure $limit
} else {
  if {$loaded && $routed > 0 && [dict get $highest supply] == 0} {
    cannot_run "the layout has no supply wires"
  }
  judge ${level}_layers 0 unknown $limit
}

# VERDICT
set failed 0
foreach result $results {
  lassign $result name verdict figure limit
  puts "TARGET $verdict $name $figure $limit"
  if {$verdict == "FAIL"} {
    incr failed
  }
}
if {$failed > 0 || $errors > 0} {
  puts "targets of $level: $failed of [llength $results] failed, $errors errors"
  exit 1
}
puts "targets of $level: [llength $results] passed"
exit 0
