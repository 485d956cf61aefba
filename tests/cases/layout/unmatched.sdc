# a false path to a port that the chip does not have
set_false_path -to [get_ports out_strobe]
