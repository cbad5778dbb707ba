# Scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# core clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock from the tester
create_clock -name hclk -period 10000 [get_ports hclk]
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

# scan_en is timed here: the tester raises it to shift and lowers it to capture, so it is left free, and
# the shift paths and the capture paths are both timed at the tester's period. scan_en's own paths take
# the bound in the scan ports' constraints.

# Test mode takes the synchronized reset from its pin, so the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high while it shifts, so no reset edge reaches the chains.
set_case_analysis 1 [get_ports rst_n]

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

# The tester pulses clk and hclk from one tester clock, with their rising edges together. The last chain
# needs that relation: it passes from its last clk flop to its first hclk flop through a lockup latch on
# the clk leaf, which passes the bit at the fall of clk, and the hclk flop takes it at the rise of hclk.
# That hop is timed here for setup and hold at the tester's period, so only the paths that leave clk's
# flops are bounded below. They cross through synchronizers, so each such crossing is bounded and has no
# hold check. Shift mode has no functional clock, so the bound is 1176 ps, the longest core period that
# the Specification allows, and does not follow the functional period. The functional constraints bound
# the synchronizer crossings to the functional period.
set clk_flops [all_registers -clock clk -edge_triggered]
set_max_delay 1176 -ignore_clock_latency -from $clk_flops -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from $clk_flops -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
