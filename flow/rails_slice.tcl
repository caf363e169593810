# RAIL ENDS
# The rows beside the banks start and stop at the banks' halos, and their M1
# and M2 rails take current only where they cross an M5 strap. East of S2 the
# first strap lies 5.35 um into the rows, and a clock buffer at that rail end
# read 0.38% of static drop against the slice's 0.3%. Cells are kept off any
# rail end that lies more than 3.7 um from a strap of its net, the distance at
# the other bank edges, where the drop stays under 0.3%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(3.7 * $dbu)}]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set straps [lsort -integer -unique $straps]
if {[llength $straps] == 0} {
  utl::error FLW 931 "no M5 straps found on VDD or VSS"
}

# End caps and taps stay where the floorplan put them, so each blocked span
# stops at the fixed cells in it.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
    if {![[$inst getMaster] isBlock]} {
      lappend fixed [$inst getBBox]
    }
  }
}

# Each end beyond reach of its nearest strap is blocked, and the blocked spans
# of rows above one another are joined into one blockage.
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set first ""
  set last ""
  foreach strap $straps {
    if {$strap >= $left && $strap <= $right} {
      if {$first eq ""} {
        set first $strap
      }
      set last $strap
    }
  }
  if {$first eq ""} {
    continue
  }
  foreach {x1 x2 side} [list $left [expr {$first - $reach}] west [expr {$last + $reach}] $right east] {
    foreach cell $fixed {
      if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} {
        continue
      }
      if {[$cell xMax] <= $x1 || [$cell xMin] >= $x2} {
        continue
      }
      if {$side eq "west"} {
        set x1 [$cell xMax]
      } else {
        set x2 [$cell xMin]
      }
    }
    if {$x2 > $x1} {
      dict lappend spans [list $x1 $x2] [$box yMin] [$box yMax]
    }
  }
}

set count 0
dict for {span ys} $spans {
  lassign $span x1 x2
  set ys [lsort -integer $ys]
  odb::dbBlockage_create $block $x1 [lindex $ys 0] $x2 [lindex $ys end]
  incr count
  utl::info FLW 932 [format "rail ends kept free from x %.3f to %.3f um, y %.3f to %.3f um" \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] \
    [expr {double([lindex $ys 0]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}]]
}
utl::info FLW 933 "$count placement blockages at rail ends"
