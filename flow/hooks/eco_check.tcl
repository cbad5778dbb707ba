# ECO check hook

# extract the written ECO database and report its timing
# The figures come from the database that the final stage reads, extracted like the final report.
set ::env(ECO_DATABASE) 5_3_fillcell.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_3_fillcell.spef
set ::env(ECO_STAGE) after
set log $::env(LOG_DIR)/5_3_eco_after.log
puts "eco: extracting 5_3_fillcell.odb, log in $log"
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(PROJECT_DIR)/flow/eco_extract.tcl >& $log
set file [open $log]
puts [join [regexp -all -inline -line {^eco: .*$} [read $file]] \n]
close $file
