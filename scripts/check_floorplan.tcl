set level $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from the flow configuration"
    return ""
  }
  return [dict get $settings $name]
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# TARGETS
# Slice utilization counts cells, taps and macros over the core, as sign-off's
# placement figure does. The outline is set for 54% of the routed slice, and
# placement reads lower, before the clock tree and the hold buffers, so three
# points either way are allowed here. The targets check holds the routed
# figure to one point.
if {$level == "otm_slice"} {
  set utilization_target 54.0
  set utilization_tolerance 3.0
  set max_layer M5
  set bank_master fakeram_256x128
  set bank_orients {MY R0 MY R0}
} else {
  set max_layer M7
}
set keep_out 2.0

# ROUTING LAYERS
if {[setting MAX_ROUTING_LAYER] != $max_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $max_layer"
}
set top_routing_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {[info exists utilization_target] &&
    abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" \
    $utilization $utilization_tolerance $utilization_target]
}

# KEEP-OUTS
foreach name {MACRO_PLACE_HALO} {
  foreach value [setting $name] {
    if {$value < $keep_out} {
      fail "$name is [setting $name], below the keep-out of $keep_out um"
    }
  }
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {[setting $name] < $keep_out} {
    fail "$name is [setting $name], below the keep-out of $keep_out um"
  }
}
set margin [expr {int($keep_out * $dbu) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
        [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the $keep_out um keep-out of [$macro getName]"
  }
}

# MACRO ORIENTATION
proc by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [[$inst getBBox] xMin] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc masters_named {macros name} {
  return [lmap inst $macros {expr {[[$inst getMaster] getName] == $name ? $inst : [continue]}}]
}

if {$level == "otm_slice"} {
  set banks [by_x [masters_named $macros $bank_master]]
  set orients [lmap inst $banks {$inst getOrient}]
  if {$orients != $bank_orients} {
    fail "bank orientations west to east are {$orients}, not {$bank_orients}"
  }
} else {
  foreach inst [masters_named $macros otm_slice] {
    if {[$inst getOrient] != "R0"} {
      fail "[$inst getName] is placed [$inst getOrient], not R0"
    }
  }
  set regfiles [by_x [masters_named $macros fakeregfile_128x64]]
  set index 0
  foreach inst $regfiles {
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] != $expected} {
      fail "[$inst getName] is placed [$inst getOrient], not $expected in its mirrored pair"
    }
    incr index
  }
  if {[llength $regfiles] != 12} {
    fail "[llength $regfiles] register files, not 12"
  }
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

if {$level == "otm_slice"} {
  set pin_rules {{* north {M5}}}
} else {
  set pin_rules {
    {desc_* west {M4 M6}} {drop_* west {M4 M6}} {deq_* east {M4 M6}}
    {reg_* south {M5 M7}} {mgmt_clk south {M5 M7}} {mgmt_rst_n south {M5 M7}}
    {clk north {M5 M7}} {rst_n north {M5 M7}} {scan_* north {M5 M7}}
  }
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule {}
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule == {}} {
    fail "pin $name has no side in the floorplan"
    continue
  }
  lassign $rule pattern side layers
  set actual_side [pin_side $bterm]
  set layer [pin_layer $bterm]
  if {$actual_side != $side} {
    fail "pin $name is on the $actual_side edge, not $side"
  }
  if {[lsearch -exact $layers $layer] < 0} {
    fail "pin $name is on $layer, not [join $layers { or }]"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$level == "otm_top" && $name in {clk rst_n} && abs($x - $centre) > 10 * $dbu} {
    fail "pin $name is more than 10 um from the centre of the north edge"
  }
}

# SCAN FLOPS
set plain_flops 0
set scan_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name] || [string match DFFHQx* $master_name]} {
    incr plain_flops
  } elseif {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops functional flops were not swapped for scan flops"
}
puts "scan flops [llength $scan_flops]"

# SCAN CHAINS
# Each chain is walked from its scan_in port through buffers and inverters
# (repair may rebuffer a QN net with inverter pairs) to the next SI pin, lockup
# latch or block, and must end on the scan_out port of the same
# number. Every scan flop must lie on exactly one chain.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin == "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_lockup* [$inst getName]] && $pin == "D"} {
        lappend found [list latch $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain {}
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] != "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set ended ""
  for {set step 0} {$step < 100000} {incr step} {
    set loads [chain_loads $net]
    set next [lmap load $loads {expr {[lindex $load 0] == "port" ? [continue] : $load}}]
    set ports [lmap load $loads {expr {[lindex $load 0] == "port" ? [lindex $load 1] : [continue]}}]
    if {[llength $next] == 0} {
      set ended $ports
      break
    }
    if {[llength $next] > 1} {
      fail "scan chain $chain forks after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind == "flop"} {
      if {[dict exists $on_chain [$object getId]]} {
        fail "scan flop [$object getName] is on two chains"
        break
      }
      dict set on_chain [$object getId] $chain
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind == "latch"} {
      set net [[$object findITerm Q] getNet]
    } else {
      set block_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[[$object getInst] findITerm $block_pin] getNet]
    }
    if {$net == "NULL"} {
      fail "scan chain $chain is open after $length flops"
      break
    }
  }
  if {[lsearch -exact $ended "scan_out\[$chain\]"] < 0} {
    fail "scan chain $chain does not end on scan_out\[$chain\] (ends on {$ended})"
  }
  puts "scan chain $chain: $length flops"
  incr chain
}
set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$off_chain > 0} {
  fail "$off_chain scan flops are on no chain"
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "floorplan check of $level: [llength $failures] failures"
  exit 1
}
puts "floorplan check of $level: passed"
