set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A net left without loads goes, with the tie cells and buffers that drove only
# it, back to the first net that still has other loads.
proc remove_if_dangling {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_dangling $input
    }
  }
}

# Within a chain the flops are taken row band by row band, alternating in x.
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Each chain of a clock gets one vertical stripe of its flops.
proc stripes {flops count} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $flop]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set total [llength $sorted]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# FLOPS BY CLOCK
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source [$inst findITerm CLK]]
    dict lappend scan_flops $source $inst
  }
}
set chain_clocks [dict keys $::env(SCAN_CHAINS)]
foreach source [dict keys $scan_flops] {
  if {[lsearch -exact $chain_clocks $source] < 0} {
    utl::error FLW 911 "[llength [dict get $scan_flops $source]] scan flops on clock '$source', which has no chain"
  }
}

set hard_blocks {}
if {[info exists ::env(SCAN_BLOCK_MASTER)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $::env(SCAN_BLOCK_MASTER)} {
      lappend hard_blocks $inst
    }
  }
  set hard_blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hard_blocks]
}

set tie_net [$block findNet scan_si_tie]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {10 * $row_height}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# STITCH
# SCAN_CHAINS lists each clock port with its chain count, in chain order.
# Hardened blocks join the chains of the first clock behind a lockup latch,
# because their flops hang on a clock tree of their own.
set chain 0
foreach {clock_port count} $::env(SCAN_CHAINS) {
  set flops {}
  if {[dict exists $scan_flops $clock_port]} {
    set flops [dict get $scan_flops $clock_port]
  }
  set clock_net [[$block findBTerm $clock_port] getNet]
  foreach stripe [stripes $flops $count] {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach flop [serpentine $stripe $band_height] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $block [$flop findITerm QN] "scan_q_[$flop getId]"]
      incr length
    }

    set index 0
    if {$clock_port == [lindex $::env(SCAN_CHAINS) 0]} {
      foreach hard_block $hard_blocks {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect $clock_net
        set latched [odb::dbNet_create $block "scan_lockup_q_${chain}_$index"]
        [$lockup findITerm Q] connect $latched
        set block_in [$hard_block findITerm "scan_in\[$chain\]"]
        set old_net [$block_in getNet]
        $block_in disconnect
        remove_if_dangling $old_net
        $block_in connect $latched
        set previous [output_net $block [$hard_block findITerm "scan_out\[$chain\]"] "scan_block_q_${chain}_$index"]
        incr index
      }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_if_dangling $old_net
    $scan_out connect $previous
    utl::info FLW 912 "scan chain $chain on $clock_port: $length flops, $index blocks"
    incr chain
  }
}

# TIE CLEANUP
if {$tie_net != "NULL"} {
  remove_if_dangling $tie_net
}

# The lockup latches come after the grid, so their supply pins are joined here.
global_connect
