# Clock slew limit on both clocks

# The limit is the clock-pin slew that sign-off allows on ASAP7 at the typical corner.
set_max_transition -clock_path 60 [get_clocks {clk hclk}]
