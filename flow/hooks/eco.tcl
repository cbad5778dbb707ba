# Routed database ECO hook

set block [ord::get_db_block]
set eco_start [clock seconds]

# extract the routed database in a session of its own
# Extraction rewrites the wires of the database that it reads, and this session writes the ECO.
set ::env(ECO_DATABASE) 5_2_route.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route.spef
set ::env(ECO_STAGE) before
set log $::env(LOG_DIR)/5_3_eco_before.log
puts "eco: extracting 5_2_route.odb, log in $log"
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(PROJECT_DIR)/flow/eco_extract.tcl >& $log
set file [open $log]
puts [join [regexp -all -inline -line {^eco: .*$} [read $file]] \n]
close $file

# rename the bracketed cells as the extraction did
source $::env(PROJECT_DIR)/flow/hooks/final_names.tcl

# read the routed parasitics at each corner
# Nets that the repair makes or changes get placement estimates.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

# swap the logic cells of the paths that miss setup to SLVT, which moves no cell and no wire
# The ECO's extraction read setup at SS 28.4 ps below sign-off on run 15, and the route stage's
# setup repair cannot run on the routed database (GRT-0703), so the margin is at the ECO's reading.
source $::env(PROJECT_DIR)/flow/eco_vt.tcl
set vt_swapped [eco_vt_swap $::env(ECO_VT_MARGIN) $::env(ECO_VT_ROUNDS) $::env(ECO_SCAN_EN_MARGIN)]
puts [format "eco: %d cells swapped to SLVT; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [llength $vt_swapped] [sta::worst_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast]]

# swap the SLVT logic cells with setup slack to spare back to LVT, which moves no cell and no wire
# On release 1.1's layout with sign-off's own inputs at SS, this kept 6,836 of the 7,976 SLVT logic
# cells at LVT with 60 ps and 25 ps, for 0.196 mW less at TT on the workload, no pin over its slew
# limit and hold at FF from +6.9 to +7.7 ps (run 24). In the ECO on run 26's routed database it kept
# 6,681 (run 28): sign-off read 0.188 mW less, but setup at SS fell from +41.2 to +15.8 ps in func
# mode and from +17.4 to +8.0 ps in shift mode, and the fourth round still put cells back. A margin
# of 0 leaves them as they are.
if {$::env(ECO_VT_RECOVER_MARGIN) > 0} {
  set vt_recovered [eco_vt_recover $::env(ECO_VT_RECOVER_MARGIN) $::env(ECO_VT_RECOVER_FLOOR) $::env(ECO_VT_ROUNDS)]
  puts [format "eco: %d cells swapped back to LVT; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [llength $vt_recovered] [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
}

# read the parasitics again
# A master swap leaves the parasitics' state inconsistent for the router and the resizer (EST-0104
# at the next command on run 20), so they are estimated and read as at the start.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# note each cell's master, place and status
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# buffer the nets over the slew margin on the routed parasitics, while every net has its extraction
# repair_design estimates each net that it changes, so a net that it buffered reads by placement from
# then on. On run 30 it took net14514, a BUFx2 over 313 um of routed wire to two fill-stage registers
# 49 and 98 um away, which read 581.5 ps, and the net read 493.1 ps after the ECO with nothing that
# read it over the limit in between.
source $::env(PROJECT_DIR)/flow/eco_slew.tcl
global_route -start_incremental
set slew_fraction [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
puts "eco: [eco_mend_slew $::env(ECO_SLEW_BUFFER) $slew_fraction eco_slew_routed] nets buffered on the routed parasitics"

# repair slew and capacitance on the routed parasitics
# Global route's estimates read some long nets under the limit that extraction reads over it: 18 pins
# at SS on run 12, worst 475.5 ps against 320 ps.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# buffer the nets that repair_design leaves over the slew limit
puts "eco: [eco_mend_slew $::env(ECO_SLEW_BUFFER) 1.0 eco_slew] nets buffered after repair_design"

# repair hold at FF and SS without taking setup below its margin
source $::env(PROJECT_DIR)/flow/scan_en.tcl
scan_en_hold_guard 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
scan_en_hold_guard 0

# place the edits and route the changed nets
source $::env(PROJECT_DIR)/flow/eco_route.tcl
lassign [eco_place_and_route $before 1] added resized routed violations

# report the ECO
puts "eco: [llength $added] cells inserted, [llength $resized] cells resized,\
  $routed nets routed again, $violations routing violations left"
puts "eco: [expr {[clock seconds] - $eco_start}] s on $::env(NUM_CORES) threads"
