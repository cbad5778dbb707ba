# Scan ports under a wrong name

set_input_delay -clock clk -max 470 [get_ports scan_enable]
