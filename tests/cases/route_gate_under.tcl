# Global route's gate before detailed routing, given a setup slack under it
# Usage: tclsh tests/cases/route_gate_under.tcl
# The gate must stop on 15.9 ps against 16 ps and on a slack that is not a number, and pass 16 ps.
source [file join [file dirname [info script]] .. .. flow grt_paths.tcl]
set failed 0
foreach {worst gate want} {15.9 16 stop INF 16 stop {} 16 stop 16.0 16 pass} {
  set stopped [catch {route_gate $worst $gate} message]
  set got [expr {$stopped ? "stop" : "pass"}]
  puts "route gate case: setup '$worst' against $gate: $got ($message)"
  if {$got ne $want} {
    set failed 1
  }
}
if {$failed} {
  puts "route gate case: the gate did not stop where it must"
  exit 1
}
puts "route gate case: the gate stopped under it, as it must"
