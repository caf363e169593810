set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    dict set banks [$inst getName] $inst
  }
}
set banks [lmap name [lsort -dictionary [dict keys $banks]] {dict get $banks $name}]
if {[llength $banks] != 4} {
  utl::error FLW 921 "expected 4 fakeram_256x128 banks, found [llength $banks]"
}

# BANK ROW
# The banks stand flush with the south edge of the core, so that no short rows
# are left under them. Their pins are on the west edge (M4), so S0 and S2 are
# mirrored: S0 and S1 face one logic channel, S2 and S3 the other, and S1 and
# S2 stand back to back.
# Every origin is on the site grid. The bank width is not a whole number of
# sites, and 20 nm between the M4 shapes of S1 and S2 breaks the spacing rule,
# so S2 stands one site further east and S3 stops short of the core edge.
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_sites [expr {($bank_width + $site_width - 1) / $site_width * $site_width}]
set left [$core xMin]
set right [expr {$left + ([$core dx] - $bank_width) / $site_width * $site_width}]
set channel [expr {([$core dx] - 2 * $bank_width - 2 * $bank_sites) / 2 / $site_width * $site_width}]
set s1 [expr {$left + $bank_sites + $channel}]
set s2 [expr {$s1 + $bank_sites + $site_width}]
set y [$core yMin]

foreach inst $banks x [list $left $s1 $s2 $right] orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}

utl::info FLW 922 "bank channels [expr {double($channel) / $dbu}] um wide"
