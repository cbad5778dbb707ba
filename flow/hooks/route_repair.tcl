# Global route repair hook

source [file join [file dirname [info script]] .. regions.tcl]

# Legalize the repair's new cells, each in its loads' region, and route their nets.
# The slew repair puts repeaters along the global routes, which cross the macros, and the legalizer's
# default reach of 27 um left one of them, wire18081, unplaced on run 12. A repeater on a macro can lie
# farther than that from any row, so the reach here covers a macro.
proc route_repair_legalize {} {
  global_route -start_incremental
  regions_adopt_buffers
  detailed_placement -max_displacement {1500 300}
  global_route -end_incremental
}

# repair slew and capacitance on the global routes
# Run 11's routed nets read up to 15% over the slew that this repair left at the limit, so it
# repairs to a margin.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
route_repair_legalize

# repair setup at SS on the worst tenth of the failing endpoints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 10 -verbose
route_repair_legalize

# repair hold at FF and SS on the global routes
# The tree stage repairs hold on placement parasitics, which read the tree 140 to 160 ps fast, so
# hops between two branches of the tree missed hold after routing on run 11 (-52.3 ps at FF).
# Global route reads the branches as routed within a few ps (run 10: -35.3 ps here, -35.2 ps routed).
# The new cells are estimated, not rerouted, one at a time, and routed together after the repair.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
route_repair_legalize

# repair slew and capacitance again
# The setup and hold repairs change loads after the first pass (they clone, resize and buffer),
# and run 11's three worst slews, 524 to 579 ps against the 320 ps limit, include the input of
# such a clone (clone27874/A).
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
route_repair_legalize

# repair setup and hold once more on the rerouted nets
# The repairs estimate the nets that they change, and the routes that the legalized cells then get
# read slower: on run 12 the worst setup went from -20.7 ps after its repair to -137.2 ps here, on the
# shootdown mask registers u_dep/s4_mask, and hold from +10.0 to -9.8 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 10 -verbose
route_repair_legalize
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
route_repair_legalize

# repair slew and capacitance a third time
# The last timing repairs change loads too: run 13's one net over the slew limit at SS, 90 um from
# an INVx1 in u_tracker to the output buffer output831, read 347.8 ps against 320 ps after routing.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
route_repair_legalize

# report the repaired timing
estimate_parasitics -global_routing
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -violators

# write the guides again after the repair's reroutes
write_guides $::env(RESULTS_DIR)/route.guide
