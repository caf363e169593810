set level $::env(LOOK_LEVEL)
set step $::env(LOOK_STEP)
set kit $::env(LOOK_KIT)
set platform $::env(PLATFORM_DIR)
set output $::env(LOOK_OUT)

proc need {path} {
  if {![file readable $path]} {
    puts "LOOK ERROR missing file $path"
    exit 1
  }
  return $path
}

# LAYOUT
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(LOOK_LEFS) {
  read_lef [need $lef]
}

# BANNED CELLS AND EXTRACTION
if {$step == "extract"} {
  read_def [need $::env(LOOK_DEF)]

  set banned [dict create]
  set table [open [need $::env(LOOK_BANNED)]]
  foreach line [split [read $table] "\n"] {
    if {[llength $line] == 4} {
      dict set banned [lindex $line 0] [lindex $line 1]
    }
  }
  close $table
  set by_rule [dict create]
  set by_cell [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
      dict incr by_rule [dict get $banned $master]
      dict incr by_cell $master
    }
  }
  set report [open $output.banned w]
  foreach rule {slvt_flop slvt_latch slvt_clock_gate aoi_weakest oai_weakest} {
    set count [expr {[dict exists $by_rule $rule] ? [dict get $by_rule $rule] : 0}]
    puts $report [format "BANNED %-9s %-16s %6d" $level $rule $count]
  }
  puts $report [format "BANNED %-9s %-16s %6d of %d instances" $level all \
    [tcl::mathop::+ 0 {*}[dict values $by_rule]] $cells]
  foreach master [lsort [dict keys $by_cell]] {
    puts $report [format "  %-28s %-16s %6d" $master [dict get $banned $master] [dict get $by_cell $master]]
  }
  close $report

  # The technology LEF gives the cuts no resistance, so they take the kit's
  # via values, as the sign-off command's extraction does.
  set rc [open [need $::env(LOOK_RC)]]
  foreach line [split [read $rc] "\n"] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $rc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [need $::env(LOOK_RULES)]
  write_spef $output.spef
  exit 0
}

# LIBERTY
# One corner a session. The FF corner also has a newer RVT SIMPLE file, which
# is left out so that every Vt is read from the same release.
set corner $::env(LOOK_CORNER)
set mode $::env(LOOK_MODE)
set library_dir $::env(LOOK_LIB_DIR)
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [need $library_dir/asap7sc7p5t_$group]
  }
}
foreach lib $::env(LOOK_MACRO_LIBS) {
  read_liberty [need $lib]
}
read_def [need $::env(LOOK_DEF)]

# SWAP
# Each banned instance takes its replacement from the kit's table in place,
# with no legalization or new routing, as a first estimate of what the swap
# costs. Cells that the kit offers at one drive only stay as they are.
set swap_note ""
if {[info exists ::env(LOOK_SWAP)] && $::env(LOOK_SWAP)} {
  set replacements [dict create]
  set table [open [need $::env(LOOK_BANNED)]]
  foreach line [split [read $table] "\n"] {
    if {[llength $line] == 4} {
      dict set replacements [lindex $line 0] [lindex $line 3]
    }
  }
  close $table
  set swapped 0
  set left 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![dict exists $replacements $master]} {
      continue
    }
    set replacement [dict get $replacements $master]
    if {$replacement == "-"} {
      incr left
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$replacement] 0]
    incr swapped
  }
  set swap_note "  swapped $swapped, left $left"
}

# CONSTRAINTS
# Functional mode holds scan_en low, as at sign-off, so the variable that the
# flow uses to free it must not reach the constraints.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc [need $::env(LOOK_SDC)]
set_propagated_clock [all_clocks]
read_spef [need $::env(LOOK_SPEF)]

# A driver whose net reaches no other pin has no wire to extract, so only
# drivers with loads count as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers*" $name]} {
    set section partial
    continue
  } elseif {[string match "Found * unannotated drivers*" $name]} {
    set section whole
    continue
  } elseif {$name == ""} {
    continue
  }
  if {$section == "partial"} {
    incr unannotated
    continue
  }
  if {[get_ports -quiet $name] != ""} {
    set net [get_nets -quiet $name]
    set others [expr {$net == "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  } elseif {[set pin [get_pins -quiet $name]] != ""} {
    set net [get_nets -quiet -of_objects $pin]
    set others [expr {$net == "" ? 0 :
      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  } else {
    set others 1
  }
  if {$others > 0} {
    incr unannotated
  }
}

# SLACK
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return "-"
  }
  return [format %.1f $value]
}

proc worst {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [slack_text $worst]
}

set figures [list [slack_text [worst_slack -max]] [slack_text [total_negative_slack -max]] \
  [slack_text [worst_slack -min]] [slack_text [total_negative_slack -min]]]
set lines [list [format "%-9s %-9s %-5s %-2s %9s %10s %9s %10s  unannotated %s%s" \
  $level $kit $mode $corner {*}$figures $unannotated $swap_note]]

proc group {name args} {
  global lines level kit mode corner
  lappend lines [format "  %-9s %-9s %-5s %-2s %-34s setup %8s  hold %8s" $level $kit $mode $corner $name \
    [worst max {*}$args] [worst min {*}$args]]
}

# INTERFACES
set class_pins {enq_recip* enq_pclass* enq_rclass* enq_nclass*}
if {$level == "otm_top"} {
  group "dequeue out (deq_valid, deq_data)" -to [get_ports {deq_valid deq_data[*]}]
  group "dequeue in (deq_ready)" -from [get_ports deq_ready]

  # Returns from the slices into the band's result registers and enq_ready logic.
  foreach slice {0 1 2 3} {
    group "u_slice$slice res_*, enq_ready" -through [get_pins "u_slice$slice/res_* u_slice$slice/enq_ready"]
  }

  # The class state feeds the dispatch registers above every slice in one cycle.
  set class_registers {}
  foreach cell [all_registers -cells] {
    if {[string match "u_class.*" [get_full_name $cell]]} {
      lappend class_registers $cell
    }
  }
  foreach slice {0 1 2 3} {
    set pins [get_pins [lmap pattern $class_pins {set pattern "u_slice$slice/$pattern"}]]
    set dispatch [get_fanin -to $pins -startpoints_only -only_cells -flat]
    group "class state to dispatch $slice" -from $class_registers -to $dispatch
    group "dispatch $slice to u_slice$slice class pins" -to $pins
  }
} else {
  group "returns (res_*, enq_ready)" -to [get_ports {res_* enq_ready}]
  group "class pins (enq_recip ... nclass)" -from [get_ports $class_pins]
}

# RESULT
set summary [open $output.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]

set report [open $output.rpt w]
puts $report "$level, kit $kit, mode $mode, corner $corner"
puts $report $annotation
puts $report [join $lines "\n"]
with_output_to_variable paths {report_checks -path_delay max -group_path_count 3 -format end -digits 1}
puts $report "\nWORST SETUP ENDPOINTS\n$paths"
with_output_to_variable paths {report_checks -path_delay min -group_path_count 3 -format end -digits 1}
puts $report "WORST HOLD ENDPOINTS\n$paths"
with_output_to_variable paths {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
puts $report "WORST SETUP PATH\n$paths"
close $report
