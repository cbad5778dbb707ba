# Slew repair of the nets that repair_design leaves over the limit on a routed database
#
# repair_design judges how far a buffer reaches by estimated wire parasitics. On run 19's routed
# database it left net21048, which a BUFx10 drives over about 110 um to a wire buffer and a fill-stage
# register, at 446.3 ps of slew by the ECO's extraction (400.8 ps by sign-off's) against 320 ps.
# eco_mend_slew takes each net with a load pin over fraction times its slew limit, and puts one buffer
# halfway between the net's driver and the loads that lie beyond half the distance to the nearest
# failing pin; the buffer drives those loads. The caller then places the buffer and routes the changed
# nets. The buffers and their nets are named with the prefix, so that each round's names are new.

# List the load and driver pins whose slew is over fraction times their limit, worst first.
# A fraction of 1 gives the pins over the limit; a smaller one leaves a margin for the nets that
# extraction reads slower than the parasitics in hand, as repair_design's -slew_margin does.
proc eco_slew_violators {{fraction 1.0}} {
  if {$fraction >= 1.0} {
    with_output_to_variable report { report_check_types -max_slew -violators }
  } else {
    with_output_to_variable report { report_check_types -max_slew -max_count 2000 }
  }
  set pins {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line] && ![string match *(MET)* $line]} continue
    if {[llength $line] != 5} {
      error "eco: cannot read the slew report line '$line'"
    }
    lassign $line name limit slew
    if {$slew <= $fraction * $limit} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "eco: no pin $name from the slew report"
    }
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_mend_slew {buffer_cell {fraction 1.0} {prefix eco_slew}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  # sort the failing load pins by net
  set nets [dict create]
  foreach pin [eco_slew_violators $fraction] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input" || [sta::is_clock $pin]} continue
    dict lappend nets [get_full_name [$pin net]] $pin
  }
  set count 0
  dict for {net_name failing} $nets {
    set net [[lindex $failing 0] net]
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[sta::pin_direction $pin] eq "output"} {
        set driver $pin
      } elseif {[sta::pin_direction $pin] eq "input"} {
        lappend loads $pin
      }
    }
    if {$driver eq ""} {
      puts "eco: net $net_name has no driving cell pin, left as it is"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set nearest inf
    foreach pin $failing {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set nearest [expr {min($nearest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) >= $nearest / 2.0} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $micron}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $micron}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $far \
      -location [list $x $y] -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
    puts [format "eco: net %s, %d failing pins: a %s at (%.1f, %.1f) um drives %d of its %d loads" \
      $net_name [llength $failing] $buffer_cell $x $y [llength $far] [llength $loads]]
    incr count
  }
  return $count
}
