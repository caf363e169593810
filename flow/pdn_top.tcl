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
# M7 to M9 carry the top's current to the bumps. The DRC deck allows at most
# 640 nm on M7 and 2 um on M8 and M9, and no M7 width that is an even multiple
# of 32 nm, so each layer takes its widest legal strap and the drop is met by
# their count. M8 straps stand 6 um apart for the 1 um spacing that 2 um wires
# need.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
# The bumps stand on a 50 um grid for each rail. Every 25 um the M9 straps
# form a set of four 2 um VSS straps and four 2 um VDD straps, 1 um apart, so
# that a column of bumps lies over every other group of its net and every
# bump's pad covers the four straps of its group. VSS groups are centred on
# x = 24.2 + 25k and VDD groups 12 um east of each. Straps added by separate
# commands closer than about 4 um apart are dropped by the grid generator, so
# the whole set is one command with the nets in order.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 25.0 -offset 18.836 \
  -nets {VSS VSS VSS VSS VDD VDD VDD VDD}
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
