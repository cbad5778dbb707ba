# Pin placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set middle [expr {double([[$block getDieArea] xCenter]) / $micron}]

# core side on the west edge
set_io_pin_constraint -region left:* -pin_names [get_ports {req_* rsp_* sd_* rst_n}]

# fabric side and AHB-Lite on the east edge
set_io_pin_constraint -region right:* -pin_names [get_ports {snp_* fill_* rd_* hsel haddr* htrans* hwrite hsize*
  hwdata* hready hreadyout hrdata* hresp hresetn}]

# clocks at the middle of the south edge
set_io_pin_constraint -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names [get_ports {clk hclk}]

# test ports either side of the clocks
set_io_pin_constraint -region bottom:[expr {$middle - 40}]-[expr {$middle - 6}] \
  -pin_names [get_ports {scan_in* scan_en}]
set_io_pin_constraint -region bottom:[expr {$middle + 6}]-[expr {$middle + 40}] \
  -pin_names [get_ports {scan_out* test_mode}]
