set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set reports $out/reports
file mkdir $out $reports
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units, so a standard-cell view (ps, fF) goes before the macros (ns, pF).
# A level built on the updated kit reads the standard cells from it (SYNTH_CELL_DIR).
set cell_dir $platform/lib/NLDM
if {[info exists ::env(SYNTH_CELL_DIR)] && $::env(SYNTH_CELL_DIR) ne ""} {
    set cell_dir $::env(SYNTH_CELL_DIR)
}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $cell_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SYNTH_BLACKBOX_LIB)] && $::env(SYNTH_BLACKBOX_LIB) ne ""} {
    read_liberty $::env(SYNTH_BLACKBOX_LIB)
}

# Half-size cells are barred as in the platform. DFFHQx4 has no scan twin, so every flop maps to
# DFFHQN and the flow can swap it for SDFH. Scan flops come only from the flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# The clock gate wrapper instantiates ICGx1. No other gate is inferred, since clock gating stays off.
unset_dont_use ICGx1_ASAP7_75t_R

# The updated kit's banned cells, one name a line, are never used.
if {[info exists ::env(SYNTH_BANNED)] && $::env(SYNTH_BANNED) ne ""} {
    set handle [open $::env(SYNTH_BANNED)]
    set banned [split [string trim [read $handle]] "\n"]
    close $handle
    if {[llength $banned] == 0} {
        error "no banned cell in $::env(SYNTH_BANNED)"
    }
    set_dont_use $banned
}

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SYNTH_RC)] && $::env(SYNTH_RC) ne ""} {
    flow_source $::env(SYNTH_RC)
} else {
    flow_source $platform/setRC.tcl
}

# DESIGN
set options {-ignore_assertions}
if {[info exists ::env(CLASSES)] && $::env(CLASSES) ne ""} {
    lappend options -parameter CLASSES=$::env(CLASSES)
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend options -define $define
    }
}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# Registers keep their RTL names and polarity, so that sign-off's register-by-register check and the
# equivalence checker can pair them. Constant and equal registers stay too, at some 5% of area.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims 100 ps inside the sign-off clock (140 ps of setup uncertainty against 40 ps), since it
# meets its own estimate with a few ps to spare and placement moves single paths by up to 100 ps.
# synth.sdc stays a copy of the committed constraints.
set_clock_uncertainty -setup 140 [get_clocks clk]

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

# NETLIST
write_netlist $out/synth.v
file copy -force $::env(SYNTH_SDC) $out/synth.sdc
write_register_record $out/registers.tsv

# REPORTS
report_results > $reports/results.rpt
report_self_check > $reports/self_check.rpt
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_estimate -path_count 3 > $reports/estimate.rpt
report_checks -path_count 3 -digits 1 > $reports/checks.rpt
report_checks -path_count 3 -format end -digits 1 >> $reports/checks.rpt
report_check_types > $reports/design_rules.rpt
# Inputs toggle 0.1 times a period and there is no clock tree: a first estimate for the supply grid.
report_power > $reports/power.rpt

# Threshold mix, counted over standard cells only.
set total 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
        incr by_vt($vt)
        incr total
    }
}
set summary [open $reports/vt.rpt w]
puts $summary [format "%-6s %8s %7s" vt cells share]
foreach vt {L R SL} {
    puts $summary [format "%-6s %8d %6.1f%%" ${vt}VT $by_vt($vt) [expr {$total ? 100.0 * $by_vt($vt) / $total : 0}]]
}
puts $summary [format "%-6s %8d" total $total]
close $summary
