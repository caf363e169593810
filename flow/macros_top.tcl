set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# SLICE ROW
# The slices stand flush with the south edge of the core, pins up, with equal
# channels between them. The channels are kept for wires by soft blockages. A
# hard blockage would fail the check of the end caps in the channel rows.
set slices [instances_of $block otm_slice]
if {[llength $slices] != 4} {
  utl::error FLW 941 "expected 4 otm_slice instances, found [llength $slices]"
}
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set channel [expr {([$core dx] - 4 * $slice_width) / 3}]

set x [$core xMin]
set y [$core yMin]
foreach inst $slices {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0
  $inst setPlacementStatus FIRM
  set next [expr {$x + $slice_width + $channel}]
  if {$next < [$core xMax]} {
    set blockage [odb::dbBlockage_create $block [expr {$x + $slice_width}] $y $next [expr {$y + $slice_height}]]
    $blockage setSoft
  }
  set x $next
}
utl::info FLW 942 "slice channels [microns $channel] um wide"

# REGISTER FILES
# Twelve register files stand along the north edge of the band in mirrored
# pairs, with the pins of each pair (west edge, M4) facing a channel of logic.
# From west to east: free list, store banks 0 to 7, calendar heads and tails.
# The store's eight banks stand together around its staging logic, and the
# calendar ends the row next to the walk and the dequeue link, so that its
# occupancy logic spreads into the open band to the east. With the calendar
# between store banks 3 and 4, every write to banks 4 to 7 crossed the
# calendar's channel, and global routing overflowed there. The cluster is
# centred at 60% of the width, toward the walk and the dequeue link, which
# draw on the store and the calendar every cycle.
set regfiles [instances_of $block fakeregfile_128x64]
set free_list {}
set calendar {}
set store_west {}
set store_east {}
foreach inst $regfiles {
  set name [$inst getName]
  if {[string match *u_free_list* $name]} {
    lappend free_list $inst
  } elseif {[string match *u_calendar* $name]} {
    lappend calendar $inst
  } elseif {[regexp {u_store\.g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
    if {$bank < 4} {
      lappend store_west $inst
    } else {
      lappend store_east $inst
    }
  }
}
set groups [concat $free_list $store_west $store_east $calendar]
if {[llength $groups] != 12} {
  utl::error FLW 943 "sorted [llength $groups] of [llength $regfiles] register files into their groups"
}

set regfile_width [[[lindex $groups 0] getMaster] getWidth]
set regfile_height [[[lindex $groups 0] getMaster] getHeight]
set pair_channel [expr {int(16.2 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width [expr {6 * (2 * $regfile_width + $pair_channel)}]
set x [expr {(([$core xMin] + [$core xMax]) * 6 / 10 - $cluster_width / 2) / $site_width * $site_width}]

# The M4 pins land on track when the origin is a multiple of 2.16 um.
set pitch [expr {int(2.16 * $dbu)}]
set y [expr {([$core yMax] - $regfile_height) / $pitch * $pitch}]

# Origins stay on the site grid, so each pair is rounded up to whole sites.
# Pairs stand one site apart, because 10 nm between the M4 rails of two
# register files breaks the spacing rule.
set regfile_sites [expr {($regfile_width + $site_width - 1) / $site_width * $site_width}]
set pair_width [expr {2 * $regfile_sites + $pair_channel + $site_width}]
foreach {west east} $groups {
  place_macro -macro_name [$west getName] -location [list [microns $x] [microns $y]] -orientation MY
  set east_x [expr {$x + $regfile_sites + $pair_channel}]
  place_macro -macro_name [$east getName] -location [list [microns $east_x] [microns $y]] -orientation R0
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  set x [expr {$x + $pair_width}]
}

# PIN ACCESS
# The signal pins are 24 nm squares on M4 at the pin edge, and the supply
# rails start 24 nm further in, some level with a pin. A via dropped onto a
# pin from M5 has an M4 pad that reaches the rail, so V4 is blocked over the
# pin column and every pin is reached by an M4 wire from the channel.
set v4 [[ord::get_db_tech] findLayer V4]
set reach [expr {int(0.1 * $dbu)}]
set column [expr {int(0.05 * $dbu)}]
foreach inst $groups {
  set box [$inst getBBox]
  if {[$inst getOrient] == "MY"} {
    set x1 [expr {[$box xMax] - $reach}]
    set x2 [expr {[$box xMax] + $column}]
  } else {
    set x1 [expr {[$box xMin] - $column}]
    set x2 [expr {[$box xMin] + $reach}]
  }
  odb::dbObstruction_create $block $v4 $x1 [$box yMin] $x2 [$box yMax]
}
