# Failing setup endpoints at a chosen core clock period
#
# Reads a database, its parasitics and one mode's constraints with the core period set by PERIOD_PS,
# and writes each setup endpoint under PERIOD_SLACK_PS with the worst path to it, as the timer's JSON
# path report. scripts/period_classes.py groups them by class, with logic depth, cell and wire delay.
# This is an analysis session, not a sign-off check. Its libraries are the ones that sign-off's
# timing session read for the same mode and corner.
#
# PERIOD_MODE      func or shift
# PERIOD_ODB       database to time
# PERIOD_SPEF      parasitics to read, or an estimate from the placement: "placement" (ideal clocks, as the
#                  placement stage times) or "tree" (with the built tree, as the tree stage's repair times)
# PERIOD_LIBS      Liberty files, separated by spaces
# PERIOD_SDC       constraint files of the mode, separated by spaces, read from PERIOD_ROOT
# PERIOD_ROOT      the project's root
# PERIOD_PS        core clock period in ps
# PERIOD_SLACK_PS  endpoints under this slack are written
# PERIOD_OUT       path report to write
# PERIOD_SETRC     with an estimate, the script that sets the wire RC (the platform's setRC.tcl)

foreach name {PERIOD_MODE PERIOD_ODB PERIOD_SPEF PERIOD_LIBS PERIOD_SDC PERIOD_ROOT PERIOD_PS PERIOD_SLACK_PS PERIOD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "period paths: $name is not set"
  }
}

suppress_message STA 1212
foreach lib $::env(PERIOD_LIBS) {
  read_liberty $lib
}
read_db $::env(PERIOD_ODB)

set estimate [expr {$::env(PERIOD_SPEF) in {placement tree} ? $::env(PERIOD_SPEF) : ""}]
set placed [expr {$estimate eq "placement"}]
if {$estimate eq ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PERIOD_SPEF)] 1]
  read_spef $::env(PERIOD_SPEF)
  sta::set_path_divider /
}

# read the mode's constraints at the chosen period, which replaces the value of clk_period
cd $::env(PERIOD_ROOT)
set ::clock_tree_built [expr {!$placed}]
set replaced 0
foreach sdc $::env(PERIOD_SDC) {
  set file [open $sdc]
  set text [read $file]
  close $file
  incr replaced [regsub -all -line {^set clk_period \S+$} $text "set clk_period $::env(PERIOD_PS)" text]
  uplevel #0 $text
}
if {$::env(PERIOD_MODE) eq "func" && $replaced != 1} {
  error "period paths: $::env(PERIOD_SDC) set clk_period $replaced times, not once"
}
if {!$placed} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
if {$estimate ne ""} {
  # the platform's wire settings, with the clock on M5 as the tree stage estimates it
  source $::env(PERIOD_SETRC)
  if {$estimate ne "placement"} {
    set_wire_rc -clock -layer M5
  }
}
if {$estimate ne ""} {
  estimate_parasitics -placement
}
# Shift mode runs clk at the tester's period, and there the core period reaches only the bounds that take it.
set period [get_property [get_clocks clk] period]
if {$::env(PERIOD_MODE) eq "func" && abs($period - $::env(PERIOD_PS)) > 0.01} {
  error "period paths: clk reads $period ps, not $::env(PERIOD_PS)"
}

# every endpoint under the slack, with its worst path, for scripts/period_classes.py
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max [expr {$::env(PERIOD_SLACK_PS)}] -format json > $::env(PERIOD_OUT)
puts "period paths: $::env(PERIOD_MODE) mode, clk at $period ps, paths under $::env(PERIOD_SLACK_PS) ps in $::env(PERIOD_OUT)"
puts "period paths: worst setup [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
  [sta::endpoint_violation_count max] endpoints under 0 ps"
