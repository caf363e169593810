# LAST VIOLATIONS
# The route can end with a few violations, most often where a pin column
# leaves one net no way in. Each net named in the report loses its wires and
# is routed again around the rest, for at most three rounds. A violation
# between two supply or macro shapes names no signal net and is left to the
# checks that follow.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

proc violating_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange $line 1 end] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        set net [$block findNet $name]
        if {$net != "NULL" && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return $nets
}

for {set round 1} {$round <= 3} {incr round} {
  set nets [violating_nets $block $report]
  if {[llength $nets] == 0} {
    break
  }
  utl::info FLW 951 "route repair round $round: [llength $nets] nets routed again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report $::env(REPORTS_DIR)/5_route_drc_repair$round.rpt
  detailed_route -output_drc $report -verbose 1
}

# CELLS IN THE WAY
# A marker that the rounds leave between a net and a cell's pin names the cell
# (inst:NAME), whose pin the router cannot move. That cell moves one site east,
# the placement is legalized around it, and the nets of every cell that moved
# and the marked nets are routed again once.
proc marked_cells {block report} {
  set cells {}
  if {![file exists $report]} {
    return $cells
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange $line 1 end] {
      if {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst != "NULL" && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
    }
  }
  close $file
  return $cells
}

set cells [marked_cells $block $report]
if {[llength $cells] > 0} {
  set nets [violating_nets $block $report]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
  }
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    utl::info FLW 952 "route repair moved [$inst getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report $::env(REPORTS_DIR)/5_route_drc_moved.rpt
  detailed_route -output_drc $report -verbose 1
}
