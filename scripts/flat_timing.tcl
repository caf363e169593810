set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUT)
set problems {}

# INPUTS
# Standard cells of the corner at all three thresholds, then the macros, which
# have a single view for every corner.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $library_dir/asap7sc7p5t_$group
  }
}
foreach macro $::env(FLAT_MACROS) {
  lappend libraries $library_dir/$macro.lib
}
set block_spefs $::env(FLAT_BLOCK_SPEFS)
set inputs [concat $libraries $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC) \
  [lmap {instance spef} $block_spefs {set spef}]]
foreach file $inputs {
  if {![file readable $file]} {
    lappend problems "$file cannot be read"
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "FLAT ERROR $problem"
  }
  exit 1
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $design

set hierarchical [lsort [lmap cell [get_cells *] {
  expr {[get_property $cell is_hierarchical] ? [get_full_name $cell] : [continue]}
}]]
if {$hierarchical != [lsort [dict keys $block_spefs]]} {
  lappend problems "blocks {$hierarchical} were linked, but parasitics were given for {[dict keys $block_spefs]}"
}
puts "[sta::network_leaf_instance_count] cells, blocks {$hierarchical}"

# PARASITICS
read_spef $::env(FLAT_SPEF)
dict for {instance spef} $block_spefs {
  read_spef -path $instance $spef
}

# CONSTRAINTS
# Functional mode holds scan_en low, as at sign-off, so the variable that the
# flow uses to free it must not reach the constraints.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver whose net reaches no other pin has no wire to extract, so it is
# listed but not counted against the parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set dangling {}
set unannotated {}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  lappend problems "the annotation report was not understood"
} else {
  set section none
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
      set section partial
      continue
    } elseif {[string match "Found * unannotated drivers*" $name]} {
      set section whole
      continue
    } elseif {$name == "" || $section != "whole"} {
      continue
    }
    if {[get_ports -quiet $name] != ""} {
      set net [get_nets -quiet $name]
      set others [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    } elseif {[set pin [get_pins -quiet $name]] != ""} {
      set net [get_nets -quiet -of_objects $pin]
      set others [expr {$net in {"" NULL} ? 0 :
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    } else {
      lappend problems "the annotation report names $name, which is not in the design"
      continue
    }
    if {$others == 0} {
      lappend dangling $name
    } else {
      lappend unannotated $name
    }
  }
  if {[llength $dangling] + [llength $unannotated] != $count} {
    lappend problems "the annotation report counts $count unannotated drivers and lists [expr {[llength $dangling] + [llength $unannotated]}]"
  }
  if {[llength $unannotated] > 0} {
    lappend problems "[llength $unannotated] drivers have no parasitics, [lindex $unannotated 0] first"
  }
  if {$partial > 0} {
    lappend problems "$partial drivers are partly annotated"
  }
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach {name value} [list "setup" $setup_wns "hold" $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    lappend problems "no $name path was timed"
  }
}

# PATHS
# The worst path of every group is reported, worst first. Port delays count
# from the mean arrival over every register of the clock, those of the slices
# included, which the top alone does not see, so the reference is reported too.
set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 1 -sort_by_slack}
with_output_to_variable setup_path [list report_checks -path_delay max {*}$fields]
with_output_to_variable hold_path [list report_checks -path_delay min {*}$fields]
set registers [all_registers]
with_output_to_variable internal_setup_path \
  [list report_checks -path_delay max -from $registers -to $registers -format end -digits 1]
with_output_to_variable internal_hold_path \
  [list report_checks -path_delay min -from $registers -to $registers -format end -digits 1]
set references {}
foreach chosen [array names ::clock_arrival::chosen] {
  lappend references "port delays on [lindex [split $chosen ,] 0] refer to [lindex [split $chosen ,] 1]"
}

proc path_ends {report} {
  if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end] ||
      ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
    return {}
  }
  return [list $start $end $slack]
}
set setup_ends [path_ends $setup_path]
set hold_ends [path_ends $hold_path]
if {$setup_ends == {}} {
  lappend problems "the setup report has no complete path"
}
if {$hold_ends == {}} {
  lappend problems "the hold report has no complete path"
}

# RESULT
set result PASS
if {[llength $problems] > 0 || $setup_wns < 0 || $hold_wns < 0} {
  set result FAIL
}
set figures [lmap value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  expr {abs($value) < 1e9 ? [format %.1f $value] : "-"}
}]
set line [format "%-6s %-6s %10s %10s %10s %10s  %s" $mode $corner {*}$figures $result]

set report [open $output.rpt w]
puts $report "Flat timing of $design, mode $mode, corner $corner"
puts $report "Netlists: $::env(FLAT_NETLISTS)"
puts $report "Parasitics: $::env(FLAT_SPEF) $block_spefs"
puts $report "Constraints: $::env(FLAT_SDC)\n"
puts $report $annotation
puts $report "Dangling drivers without parasitics: [llength $dangling]\n"
puts $report "setup WNS [lindex $figures 0] ps, TNS [lindex $figures 1] ps"
puts $report "hold WNS [lindex $figures 2] ps, TNS [lindex $figures 3] ps\n"
puts $report [join $references "\n"]
puts $report "\nREGISTER TO REGISTER\n$internal_setup_path\n$internal_hold_path"
puts $report "WORST SETUP PATHS\n$setup_path\nWORST HOLD PATHS\n$hold_path"
foreach problem $problems {
  puts $report "FLAT ERROR $problem"
}
close $report

set summary [open $output.txt w]
puts $summary $line
foreach {check ends} [list setup $setup_ends hold $hold_ends] {
  if {$ends != {}} {
    lassign $ends start end slack
    puts $summary "$mode $corner worst $check: $start to $end, slack $slack ps"
  }
}
foreach {check report} [list setup $internal_setup_path hold $internal_hold_path] {
  set worst {}
  foreach {-> end slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $report] {
    if {$worst == {} || $slack < [lindex $worst 1]} {
      set worst [list $end $slack]
    }
  }
  if {$worst != {}} {
    puts $summary "$mode $corner worst $check between registers: to [lindex $worst 0], slack [lindex $worst 1] ps"
  }
}
foreach reference $references {
  puts $summary "$mode $corner $reference"
}
foreach problem $problems {
  puts $summary "$mode $corner error: $problem"
}
close $summary

foreach problem $problems {
  puts "FLAT ERROR $problem"
}
puts "FLAT $result $design $mode $corner setup WNS [lindex $figures 0] TNS [lindex $figures 1] hold WNS [lindex $figures 2] TNS [lindex $figures 3] ps"
exit [expr {$result == "PASS" ? 0 : 1}]
