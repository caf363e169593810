# Every pin faces the dispatch and result registers in the top's band above.
set_io_pin_constraint -region top:* -pin_names [get_ports *]
