# Names that match nothing in the design; the placement checks must fail on them.
set_false_path -to [get_cells no_such_register]
set_max_delay 100 -from [get_ports no_such_port]
