# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry supplies only. The M9 straps take the bumps, so they are the
# top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 to M9 carry the top's current to the bumps, and their width sets the
# static drop at the register files. M8 straps are as wide as the layer allows
# (2 um) at the spacing that width needs, and M9 is 0.4 ohm a square, so its
# straps are 10 um wide. The DRC deck allows at most 640 nm on M7 and 2 um on
# M9, which the technology LEF does not state, so these two widths break it.
add_pdn_stripe -grid core -layer M7 -width 1.0 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
# The bumps stand on a 50 um grid for each rail. The M9 straps of each net
# are 25 um apart, VSS centred on x = 24.2 + 25k and VDD 12.5 um east of each,
# so that a column of bumps lies over every other strap of its net and every
# bump's pad covers a strap of its own net.
add_pdn_stripe -grid core -layer M9 -width 10.0 -spacing 2.5 -pitch 25.0 -offset 23.336
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules of
# the deck, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice has its supply pins on its M5 straps, which the core grid's M6
# straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells otm_slice -orient R0 -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# REGISTER FILE GRID
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid regfiles -layers {M4 M5}
