# ECO check hook

# Extract the written ECO database in a session of its own and report its timing and slew.
# The figures come from the database that the final stage reads, extracted like the final report.
proc eco_check_extract {stage} {
  set ::env(ECO_DATABASE) 5_3_fillcell.odb
  set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_3_fillcell.spef
  set ::env(ECO_STAGE) $stage
  set log $::env(LOG_DIR)/5_3_eco_$stage.log
  puts "eco: extracting 5_3_fillcell.odb, log in $log"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(PROJECT_DIR)/flow/eco_extract.tcl >& $log
  set file [open $log]
  set lines [regexp -all -inline -line {^eco: .*$} [read $file]]
  close $file
  puts [join $lines \n]
  if {![regexp {eco: \S+ pins over their slew limit: (\d+),} [join $lines \n] -> count]} {
    error "eco: no count of pins over their slew limit in $log"
  }
  return $count
}

set over [eco_check_extract after]

# buffer the nets that the routed ECO database still reads over the slew limit, and route them
# The ECO's own buffers and resized drivers are judged by placement estimates until they are routed.
# On run 30 the ECO left 5 pins over the limit, worst 493.1 ps at g_pair[0].u_fill_stage/beat[173]/D,
# and nothing in the flow read them before sign-off.
if {$over > 0} {
  puts "eco: slew round on the routed ECO database for $over pins over the limit"
  set block [ord::get_db_block]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
  }
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  source $::env(PROJECT_DIR)/flow/eco_slew.tcl
  source $::env(PROJECT_DIR)/flow/eco_route.tcl
  global_route -start_incremental
  set mended [eco_mend_slew $::env(ECO_SLEW_BUFFER) [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}] eco_slew_check]
  puts "eco: $mended nets buffered on the routed ECO database"

  # repair hold again, since the buffers change the loads of the nets that they cut
  # In run 31's trial 3, a round that buffered 4 nets and repaired nothing else left hold at FF at
  # -4.4 ps on one endpoint.
  if {$mended > 0} {
    source $::env(PROJECT_DIR)/flow/scan_en.tcl
    scan_en_hold_guard 1
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    scan_en_hold_guard 0
    lassign [eco_place_and_route $before 2] added resized routed violations
    puts "eco: slew round: [llength $added] cells inserted, [llength $resized] cells resized,\
      $routed nets routed again, $violations routing violations left"
  } else {
    global_route -end_incremental {*}[route_resistance_option]
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  if {$mended > 0} {
    set over [eco_check_extract slew]
  }
}

# say plainly what is left, for sign-off's electrical check to judge
if {$over > 0} {
  puts "eco: $over pins are still over their slew limit after the slew round"
} else {
  puts "eco: no pin over its slew limit"
}
