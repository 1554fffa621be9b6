source constraints/gnss_engine.func.sdc
set_false_path -from [get_ports no_such_port]
set_max_delay 5 -to [get_pins no_such_cell/D]
