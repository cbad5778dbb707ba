# Global route repair hook

source [file join [file dirname [info script]] .. regions.tcl]
source [file join [file dirname [info script]] .. route_options.tcl]

# Legalize the repair's new cells, each in its loads' region, and route their nets.
# The slew repair puts repeaters along the global routes, which cross the macros, and the legalizer's
# default reach of 27 um left one of them, wire18081, unplaced on run 12. A repeater on a macro can lie
# farther than that from any row, so the reach here covers a macro.
#
# The registers, clock gates and tree buffers are locked while the legalizer runs, so that the tree
# keeps the sinks that it was built for. On run 30, the repairs' legalizations moved 371 registers and
# 26 clock gates of pair 1's region by more than 2 um, with the region 42% full. One gate copy's
# registers then spread over 28.7 um in place of 7.9, and its latest register's insertion delay, 354.4
# ps at SS, broke the specification's 350 ps.
proc route_repair_legalize {} {
  global_route -start_incremental
  regions_adopt_buffers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    set clocked [$master isSequential]
    if {!$clocked} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
    }
    if {$clocked} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1500 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "route repair: [llength $locked] registers, clock gates and tree buffers held in place"
  global_route -end_incremental {*}[route_resistance_option]
}

# choose the port budgets' reference registers again on the global routes
# The register nearest the mean clock arrival at the tree stage need not be nearest it here: run 42's
# read 378.8 ps at SS on the global routes against a mean of 314.2 ps.
estimate_parasitics -global_routing
set ::clock_tree_built 1
foreach sdc $::env(TREE_SDC_FILES) {
  source $sdc
}
set_propagated_clock [all_clocks]

# aim the repairs at the paths from scan_en above the bound that shift mode checks
# The flow times scan_en under the functional constraints, which read its paths above sign-off's
# shift mode (Flow notes, section The ECO), so its bound is tightened by that gap while the stage
# repairs, and set back before the stage reports and writes its constraints.
source [file join [file dirname [info script]] .. scan_en.tcl]
set scan_en_bound [scan_en_bound $::env(PROJECT_DIR)/constraints/pwc_scan.sdc]
set_max_delay [expr {$scan_en_bound - $::env(SCAN_EN_ROUTE_MARGIN)}] -from [get_ports scan_en]
puts "route repair: scan_en bounded at [expr {$scan_en_bound - $::env(SCAN_EN_ROUTE_MARGIN)}] ps while the stage repairs"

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
scan_en_hold_guard 1
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
scan_en_hold_guard 0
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
scan_en_hold_guard 1
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
scan_en_hold_guard 0
route_repair_legalize

# repair slew and capacitance a third time
# The last timing repairs change loads too: run 13's one net over the slew limit at SS, 90 um from
# an INVx1 in u_tracker to the output buffer output831, read 347.8 ps against 320 ps after routing.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
route_repair_legalize

# buffer the nets that the repairs leave over the slew margin
# repair_design judges a buffer's reach by Steiner estimates, while the global routes around the pair
# regions run two to three times the nets' bounding box. Run 30 left 20 pins over the limit here,
# worst 675.0 ps at place14272/A on a fill beat that reaches all four pairs' fill stages, and the routed
# database read the same nets up to 782.4 ps.
source [file join [file dirname [info script]] .. eco_slew.tcl]
for {set round 1} {$round <= $::env(ROUTE_SLEW_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  set mended [eco_mend_slew $::env(ECO_SLEW_BUFFER) [expr {1.0 - $::env(ROUTE_SLEW_MARGIN) / 100.0}] \
    route_slew_$round]
  puts "route repair: slew round $round, $mended nets buffered"
  if {$mended == 0} break
  route_repair_legalize
}

# scan_en's bound as the constraints give it
set_max_delay $scan_en_bound -from [get_ports scan_en]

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

# write the final estimate's worst setup paths at SS, their nets' lengths and the estimate itself
source [file join [file dirname [info script]] .. grt_paths.tcl]
grt_paths_write $::env(RESULTS_DIR)/5_1_grt_estimate.spef $::env(REPORTS_DIR)/5_1_grt_paths.json \
  $::env(REPORTS_DIR)/5_1_grt_lengths.txt $::env(GRT_PATHS_COUNT)

# stop before detailed routing unless setup at SS is at least the gate
# Global route itself stops on overflow, so a database that reaches here has none. The database is
# saved first, since a stop leaves no 5_1_grt.odb and the stage takes about an hour.
write_db $::env(RESULTS_DIR)/5_1_grt_gated.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt_gated.sdc
route_gate [sta::worst_slack -max -scene slow] $::env(ROUTE_GATE_SETUP)
