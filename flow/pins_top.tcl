set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# The slice row fills the south of the die, so the side pins stay within the
# band above it and the south pins within the middle channel.
set slice [[ord::get_db] findMaster otm_slice]
set band_bottom [microns [expr {[$core yMin] + [$slice getHeight]}]]
set band_top [microns [$core yMax]]
set channel [expr {([$core dx] - 4 * [$slice getWidth]) / 3}]
set middle_west [microns [expr {[$core xMin] + 2 * [$slice getWidth] + $channel}]]
set middle_east [microns [expr {[$core xMin] + 2 * [$slice getWidth] + 2 * $channel}]]
set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# DESCRIPTOR AND DROP LINKS
set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names [get_ports {desc_* drop_*}]

# DEQUEUE LINK
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names [get_ports {deq_*}]

# REGISTER PORT
set_io_pin_constraint -region bottom:$middle_west-$middle_east -pin_names [get_ports {reg_* mgmt_clk mgmt_rst_n}]

# CLOCK, RESET AND SCAN
set_io_pin_constraint -region top:[expr {$centre - 5}]-[expr {$centre + 5}] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_*}]
