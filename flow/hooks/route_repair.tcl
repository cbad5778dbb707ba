# Global route repair hook

source [file join [file dirname [info script]] .. regions.tcl]

# repair slew and capacitance on the global routes
repair_design -slew_margin 0 -cap_margin 0 -verbose
global_route -start_incremental
regions_adopt_buffers
detailed_placement
global_route -end_incremental

# repair setup at SS on the worst tenth of the failing endpoints
# Hold is not repaired here. At global route each hold buffer reroutes its nets, and run 8 repaired
# about one endpoint a second out of 5,499, so hold is repaired on the routed database instead.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -verbose
global_route -start_incremental
regions_adopt_buffers
detailed_placement
global_route -end_incremental

# report the repaired timing
estimate_parasitics -global_routing
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}

# write the guides again after the repair's reroutes
write_guides $::env(RESULTS_DIR)/route.guide
