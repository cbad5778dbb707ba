# Functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# core clock, 850 MHz
# 1176 ps is the longest core period that the Specification allows. Every bound below that counts in
# core periods takes this variable, and the flow reads it for synthesis.
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays and checks carry a 10% derate.
# Both check derates raise the setup and hold times, since a smaller hold time would help.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# Functional mode keeps the reset synchronizer in use, so the test bypass of the reset is off.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional operation. It switches only while the tester runs the clocks, between
# shift and capture, and shift mode times it there. The bench asserts that scan_en stays low in every
# functional run.
set_case_analysis 0 [get_ports scan_en]

# request, response and shootdown on clk
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_data[*]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data[*] sd_valid sd_mask[*]}]
set_input_delay {*}$core_side -max 470 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 470 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# snoop, fill and read request on clk
set fabric_inputs [get_ports {snp_valid snp_addr[*] fill_valid fill_id[*] fill_data[*] rd_ready}]
set fabric_outputs [get_ports {snp_ready fill_ready rd_valid rd_id[*] rd_addr[*]}]
set_input_delay {*}$core_side -max 590 $fabric_inputs
set_input_delay {*}$core_side -min 0 $fabric_inputs
set_output_delay {*}$core_side -max 590 $fabric_outputs
set_output_delay {*}$core_side -min 0 $fabric_outputs

# AHB-Lite and its reset on hclk
set bus_side [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$bus_side -max 1125 $bus_inputs
set_input_delay {*}$bus_side -min 0 $bus_inputs
set_output_delay {*}$bus_side -max 1125 $bus_outputs
set_output_delay {*}$bus_side -min 0 $bus_outputs

# rst_n is asserted asynchronously and released through the reset synchronizer.
# Its paths are bounded to one core cycle and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The clocks are asynchronous. Every crossing goes through a synchronizer or a held register,
# so its paths are bounded to one core cycle and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
