# Clock insertion delay and skew of one level, from its routed DEF and the
# sign-off command's parasitics, at one corner.
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc need {path} {
  if {![file exists $path]} {
    puts "CLOCK FAIL missing file $path"
    exit 1
  }
  return $path
}

# DESIGN
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef [need $lef]
}
set suffix [dict get {SS SS FF FF TT TT} $corner]
if {[info exists ::env(CLOCK_LIB_DIR)]} {
  # An updated kit keeps a newer FF file beside the release that sign-off reads.
  set cell_libs [glob [need $::env(CLOCK_LIB_DIR)]/asap7sc7p5t_*VT_${suffix}_nldm_211120.lib* \
    $::env(CLOCK_LIB_DIR)/asap7sc7p5t_*VT_${suffix}_nldm_2201*.lib*]
} else {
  set cell_libs [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${suffix}_nldm_2*.lib*]
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty [need $lib]
}
read_def [need $::env(CLOCK_DEF)]
set ::clock_tree_built 1
if {[catch {read_sdc [need $::env(CLOCK_SDC)]} message]} {
  puts "CLOCK FAIL constraints: $message"
  exit 1
}
set_propagated_clock [all_clocks]
read_spef [need $::env(CLOCK_SPEF)]

# LATENCY AT REGISTERS
proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc summary {name pins} {
  set values {}
  foreach pin $pins {
    set value [latency $pin]
    if {$value == "" || $value == "INF" || $value == "-INF"} {
      fail "$name: [get_full_name $pin] has no clock arrival"
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    fail "$name: no register"
    return {}
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  puts [format "%-28s %6d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
    $name [llength $values] $low $mean $high [expr {$high - $low}]]
  return [list $low $mean $high]
}

# Macros and hardened blocks have clock pins too. Their arrivals are listed
# on their own, since a block's pin is reached early by its insertion delay.
proc own_registers {cells} {
  set own {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master == "NULL" || ![$master isBlock]} {
      lappend own $cell
    }
  }
  return $own
}

puts "CLOCK $level $corner"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [get_pins -quiet -of_objects [own_registers [all_registers -clock $clock_name]] -filter "is_register_clock == 1"]
  set all [summary "$clock_name registers" $sinks]
  if {$all == {}} {
    continue
  }
  if {[lindex $all 2] <= 0.0} {
    fail "$clock_name: no insertion delay, so no tree was built"
  }

  # Registers on port paths: those that inputs reach and those that drive outputs.
  set port_registers [own_registers [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]]
  set port_pins {}
  foreach pin [get_pins -quiet -of_objects $port_registers -filter "is_register_clock == 1"] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] == $clock_name} {
        lappend port_pins $pin
      }
    }
  }
  set port [summary "$clock_name port registers" [lsort -unique $port_pins]]
  if {$port != {}} {
    puts [format "%-28s from the mean of all registers: %+.1f to %+.1f ps" "$clock_name port registers" \
      [expr {[lindex $port 0] - [lindex $all 1]}] [expr {[lindex $port 2] - [lindex $all 1]}]]
  }

  # Macro clock pins
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] != "input"} {
        continue
      }
      set pin_clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap c $pin_clocks {get_name $c}] $clock_name] < 0} {
        continue
      }
      puts [format "%-28s %s %7.1f ps" "$clock_name macro pin" [get_full_name $pin] [latency $pin]]
    }
  }
}

foreach failure $failures {
  puts "CLOCK FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CLOCK PASS $level $corner"
