# Scan ports left without delays

set_load 5 [get_ports scan_out*]
