set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# The flow carries a rewritten copy of the SDC, from which anything that matched
# nothing has already gone. The source file is therefore read again, into a
# fresh session on this netlist, and every message it gives is a failure.
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
set ::env(CHECK_NETLIST) $::env(RESULTS_DIR)/3_3_place_gp.v
set checker [file join [file dirname [info script]] check_sdc.tcl]
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $checker 2>@1} sdc_messages]} {
  foreach line [split $sdc_messages "\n"] {
    if {[string match "SDC *" $line]} {
      lappend failures "sdc: [string range $line 4 end]"
    }
  }
  if {[llength $failures] == 0} {
    lappend failures "sdc: the check did not run: [lindex [split $sdc_messages \n] end]"
  }
}

# UNCONSTRAINED PATHS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# A cell output that drives nothing is an endpoint of the graph as well, and so
# is a clock pin without arcs (the register files' wclk). Neither is a check, so
# only output ports and data inputs count.
set unconstrained {}
foreach pin [sta::endpoints] {
  set check [expr {[get_property $pin is_port] ||
    ([get_property $pin direction] == "input" && ![get_property $pin is_clock])}]
  if {$check && [get_property $pin slack_max] == "INF"} {
    lappend unconstrained [get_full_name $pin]
  }
}
# An input that drives nothing has no slack either, and is not counted.
foreach port [all_inputs] {
  set name [get_full_name $port]
  set loads [llength [[[$block findBTerm $name] getNet] getITerms]]
  if {$loads > 0 && [lsearch -exact $clock_ports $name] < 0 && [get_property $port slack_max] == "INF"} {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 19] {
  lappend failures "unconstrained: $name"
}
if {[llength $unconstrained] > 20} {
  lappend failures "unconstrained: [expr {[llength $unconstrained] - 20}] more"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin must be on a net of its kind. Standard cells are not on rows
# yet, so only the grid, the macros and the taps are held to the grid itself.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $kind} {
        incr floating
        if {$floating <= 5} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
}
if {$floating > 5} {
  lappend failures "supply pins: [expr {$floating - 5}] more not on a net of their kind"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply [$net getName]: $message"
    }
  }
}

# VERDICT
# Every finding is printed, then the step fails, so the flow stops here.
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 931 "[llength $failures] placement gate failures"
}
utl::info FLW 932 "placement gate passed: SDC clean, every endpoint constrained, [llength $macros] macros legal, supplies connected"

# HAND-OFF
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
