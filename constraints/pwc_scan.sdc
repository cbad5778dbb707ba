# Scan ports

# Times are in ps, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# scan enable and chain inputs on clk
set core_side [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_side -max 470 $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs

# Functional mode holds scan_en low, so its budget applies in shift mode, where the tester switches it
# between shift and capture at the tester's clock. Its paths are bounded at every flop, with the clock
# latencies counted, to 1176 ps, the longest core period that the Specification allows. The bound does
# not follow the functional clock's period, since the tester switches scan_en only between edges of its
# own clocks, 10 ns apart. It is tighter than the tester's period that the clk flops would get, and it
# replaces the crossings' bound at the hclk flops, which counts no capture latency while this port's
# budget counts from the clk registers' mean arrival.
set_max_delay 1176 -from [get_ports scan_en]

# chain outputs on clk
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_side -max 470 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# The last chain ends on the hclk flops, behind a lockup latch.
set bus_side [at_mean_arrival hclk]
set_output_delay {*}$bus_side -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_side -min 0 [get_ports {scan_out[15]}]
