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
