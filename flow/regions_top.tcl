set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set slice [[ord::get_db] findMaster otm_slice]
set band_bottom [expr {[$core yMin] + [$slice getHeight]}]
set band_top [$core yMax]

# The placer keeps every other cell out of a region, whatever its type, and
# only registers keep their unit's name in the flat netlist. A fence therefore
# holds a unit's registers and keeps its logic outside, which suits only small
# units that sit beside their pins. Fenced this way, the queue under the
# register files missed by 2.9 ns before repair, so it is left to the placer.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "fence $name matched no instance"
  }
  utl::info FLW 952 "fence $name: $count instances"
}

# DROP LINK
# The drop FIFO stands at the west edge beside its pins. Its 794 registers and
# read mux take about 400 um2, a third of a 30 um slice of the band.
set drop_east [expr {[$core xMin] + int(30 * $dbu)}]
fence drop [list [$core xMin] $band_bottom $drop_east $band_top] {u_drop_fifo.*}

# DEQUEUE LINK
# deq_ready and deq_data keep 35% of the cycle inside, so the skid buffer
# (203 registers, about 150 um2 with its muxes) stands at the east edge.
set dequeue_west [expr {[$core xMax] - int(30 * $dbu)}]
fence dequeue [list $dequeue_west $band_bottom [$core xMax] $band_top] {u_queue.u_dequeue.*}
