# The functional constraints with one read data output cut from timing.
source constraints/havelock_dcs.func.sdc
set_false_path -to [get_ports {rdr_data[0]}]
