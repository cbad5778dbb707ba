# Global route's own estimate of its worst setup paths
#
# A later session that routes a saved global route database again reads it differently, so the
# global route stage writes its final estimate here, for scripts/grt_correlation.sh to compare with
# the routed extraction:
#   the estimate's parasitics, as SPEF (each net's resistance and capacitance), one file a corner,
#   named with the corner after the given name (5_1_grt_estimate_slow.spef),
#   the worst setup paths at SS, one to an endpoint, as the timer's JSON path report, which
#   scripts/period_classes.py groups by class (each stage's cell and net delay),
#   each of their nets' global route length by layer.

proc grt_paths_write {spef_file paths_file lengths_file count} {
  estimate_parasitics -global_routing -spef_file $spef_file
  report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -format json > $paths_file
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        # a top-level port gives no net of its pin; its net has the port's name
        set net [get_nets -quiet [get_full_name $pin]]
      }
      if {$net ne "" && $net ne "NULL"} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set names [dict keys $nets]
  if {[llength $names] == 0} {
    error "global route paths: no net on the worst $count setup paths"
  }
  report_wire_length -net $names -global_route -verbose -file $lengths_file
  puts "global route paths: worst $count setup paths at SS in $paths_file, [llength $names] nets'\
    lengths in $lengths_file, the estimate by corner after $spef_file"
}

# stop unless the worst setup at SS, in ps, is at least the gate
proc route_gate {worst gate} {
  # a slack that is not a finite number, as when no setup path is constrained, stops too
  if {![string is double -strict $worst] || abs($worst) > 1e9 || $worst < $gate} {
    error [format "route repair: setup at SS %s ps, under the gate of %s ps before detailed routing" $worst $gate]
  }
  puts [format "route repair: setup at SS %.1f ps, at least the gate of %s ps" $worst $gate]
}
