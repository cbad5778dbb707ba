# One timing session of the study of global route's estimate against the routed extraction
#
# Run by scripts/grt_correlation.sh through the flow, which loads its libraries and corners. Reads
# the routed database before the ECO with global route's constraints, as the ECO's extraction does,
# and the parasitics of one case, and times each of global route's worst setup paths again through
# the same pins. This is an analysis session, not a sign-off check.
#
# CORR_DATABASE  database to load: 5_2_route.odb, or 5_1_grt.odb for its cell list alone
# CORR_SPEF      parasitics of the case (not read for the cell list)
# CORR_PATHS     the paths, as scripts/grt_correlation.py paths writes them
# CORR_SLACKS    file to write each path's endpoint and slack to
# CORR_CASE      the case's name, for its report of the worst endpoints of each path group
# CORR_WORST     how many endpoints of each path group that report takes
# CORR_DETAIL    1: also write the paths' JSON report, the path nets' routed lengths, the clock nets
#                and the cell list, to CORR_DIR
# CORR_DIR       the study's folder

foreach name {CORR_DATABASE CORR_DIR CORR_DETAIL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grt correlation: $name is not set"
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORR_DATABASE) 5_1_grt.sdc
set block [ord::get_db_block]

proc corr_write_cells {file_name} {
  set out [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[$inst getName]\t[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  close $out
}

if {$::env(CORR_DETAIL) eq "cells"} {
  corr_write_cells $::env(CORR_DIR)/cells_grt.tsv
  puts "grt correlation: cells of $::env(CORR_DATABASE) written"
  return
}

foreach name {CORR_SPEF CORR_PATHS CORR_SLACKS CORR_CASE CORR_WORST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grt correlation: $name is not set"
  }
}

# rename the bracketed cells as the ECO's extraction did, so that the parasitics find them
source $::env(PROJECT_DIR)/flow/hooks/final_names.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CORR_SPEF)
read_spef -corner fast $::env(CORR_SPEF)

# a pin's name after the renaming
proc corr_name {pin} {
  set slash [string last "/" $pin]
  if {$slash < 0} {
    return $pin
  }
  set inst [string range $pin 0 [expr {$slash - 1}]]
  if {[string first "/" $inst] < 0 && [regexp {[][]} $inst]} {
    set inst [string map {[ _ ] {}} $inst]
  }
  return $inst/[string range $pin [expr {$slash + 1}] end]
}

# the pin, or the port of a top-level name
proc corr_object {name} {
  set name [corr_name $name]
  if {[string first "/" $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

source $::env(CORR_PATHS)
set slacks [open $::env(CORR_SLACKS) w]
if {$::env(CORR_DETAIL) eq "1"} {
  close [open $::env(CORR_DIR)/routed_paths.json w]
}
set found 0
foreach entry $::corr_paths {
  lassign $entry end pins
  set args [list -from [corr_object [lindex $pins 0]]]
  foreach pin [lrange $pins 1 end-1] {
    lappend args -through [corr_object $pin]
  }
  lappend args -to [corr_object [lindex $pins end]]
  set path_ends [find_timing_paths -path_delay max -scenes slow {*}$args]
  if {[llength $path_ends] == 0} {
    puts $slacks "$end\tnone"
    continue
  }
  incr found
  puts $slacks [format "%s\t%.2f" $end [expr {[[lindex $path_ends 0] slack] * 1e12}]]
  if {$::env(CORR_DETAIL) eq "1"} {
    report_checks -path_delay max -scenes slow {*}$args -format json >> $::env(CORR_DIR)/routed_paths.json
  }
}
close $slacks
# the worst path to each of the worst endpoints of each path group, for the classes beyond the sample
report_checks -path_delay max -scenes slow -group_path_count $::env(CORR_WORST) -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format json > $::env(CORR_DIR)/worst_$::env(CORR_CASE).json
puts "grt correlation: $found of [llength $::corr_paths] paths timed again with $::env(CORR_SPEF)"
puts [format "grt correlation: worst setup at SS %.1f ps with %s" [sta::worst_slack -max -scene slow] \
  $::env(CORR_SPEF)]

if {$::env(CORR_DETAIL) eq "1"} {
  # the path nets' routed lengths
  set nets {}
  set file [open $::env(CORR_DIR)/grt_lengths.txt]
  gets $file
  while {[gets $file line] >= 0} {
    if {[llength $line] > 1} {
      lappend nets [string map {\\ {}} [lindex [split $line] 1]]
    }
  }
  close $file
  report_wire_length -net $nets -detailed_route -verbose -file $::env(CORR_DIR)/routed_lengths.txt
  # the clock nets
  set out [open $::env(CORR_DIR)/clock_nets.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out [string map {\\ {}} [$net getName]]
    }
  }
  close $out
  corr_write_cells $::env(CORR_DIR)/cells_routed.tsv
}
