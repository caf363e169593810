set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set exclude_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude_patterns $::env(SCAN_EXCLUDE)
}

# SI TIE UNTIL STITCHING
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie_cell]
[$tie_inst findITerm $tie_pin] connect $tie_net

# SWAP
# DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both give QN = !D in functional
# mode, so the logic is unchanged. The new cell keeps the old name, so that
# reports and the equivalence check still pair registers by name.
set swapped 0
set excluded 0
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
      lappend other_flops "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set skip 0
  foreach pattern $exclude_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    utl::error FLW 901 "no scan twin for $master_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

utl::info FLW 902 "scan swap: $swapped flops swapped, $excluded excluded by SCAN_EXCLUDE"
foreach entry $other_flops {
  utl::warn FLW 903 "sequential cell left as it is: $entry"
}
