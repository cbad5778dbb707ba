# Placement timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# estimate wires from the placement
estimate_parasitics -placement

# report setup at the slow corner and hold at both
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout net} -digits 1

# report the area
report_design_area
