# Power grid track share check

# The specification's limit
set limit_pct 25.0
set layers {M6 M7}

set failed [catch {
  # read the database
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  puts "grid_share: database $::env(CHECK_ODB)"
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "grid_share: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
  }
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]

  set over {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "no layer $layer_name in the technology"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no track grid on $layer_name"
    }

    # take tracks and straps across the preferred direction
    # A horizontal layer has its tracks at y coordinates and its straps run along x.
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set low [$core yMin]
      set high [$core yMax]
      set start [$core xMin]
      set end [$core xMax]
    } else {
      set tracks [$grid getGridX]
      set low [$core xMin]
      set high [$core xMax]
      set start [$core yMin]
      set end [$core yMax]
    }
    set tracks [lsort -integer -unique [lmap track $tracks {
      if {$track < $low || $track > $high} continue
      set track
    }]]
    if {![llength $tracks]} {
      error "no $layer_name tracks inside the core"
    }
    set length [expr {$end - $start}]

    # collect the supply straps on the layer
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          if {[$layer getDirection] eq "HORIZONTAL"} {
            lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
          } else {
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          }
        }
      }
    }
    if {![llength $straps]} {
      error "no supply straps on $layer_name"
    }

    # find the tracks that each strap takes
    # A track is taken where a minimum-width wire on it would come closer to the strap than the
    # spacing that the strap's width requires, over the strap's length inside the core.
    set half_wire [expr {[$layer getWidth] / 2}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set taken {}
    set metal_area 0.0
    foreach strap $straps {
      lassign $strap across_low across_high along_low along_high
      set width [expr {$across_high - $across_low}]
      set spacing [$layer getSpacing $width [expr {$along_high - $along_low}]]
      set reach [expr {$half_wire + $spacing}]
      set along_low [expr {max($along_low, $start)}]
      set along_high [expr {min($along_high, $end)}]
      if {$along_high <= $along_low} {
        continue
      }
      set metal_area [expr {$metal_area + double($width) * ($along_high - $along_low)}]
      set first [expr {max(0, int(floor(double($across_low - $reach - [lindex $tracks 0]) / $pitch)))}]
      for {set index $first} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track - $reach >= $across_high} {
          break
        }
        if {$track + $reach > $across_low} {
          dict lappend taken $track [list $along_low $along_high]
        }
      }
    }

    # add up the taken length of each track, merging overlaps
    set taken_length 0
    dict for {track spans} $taken {
      set reached $start
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_low span_high
        set span_low [expr {max($span_low, $reached)}]
        if {$span_high > $span_low} {
          set taken_length [expr {$taken_length + $span_high - $span_low}]
          set reached $span_high
        }
      }
    }
    set share [expr {100.0 * $taken_length / ([llength $tracks] * double($length))}]
    set count_share [expr {100.0 * [dict size $taken] / [llength $tracks]}]
    set metal_share [expr {100.0 * $metal_area / (double($high - $low) * $length)}]
    puts [format "grid_share: %s %s, %d straps covering %.1f%% of the core, %d of %d tracks touched (%.1f%%)" \
      $layer_name [string tolower [$layer getDirection]] [llength $straps] $metal_share [dict size $taken] \
      [llength $tracks] $count_share]
    puts [format "grid_share: %s %.2f%% of track length taken, limit %.0f%%" $layer_name $share $limit_pct]
    if {$share > $limit_pct} {
      lappend over [format "%s %.2f%%" $layer_name $share]
    }
  }
  if {[llength $over]} {
    error "[join $over {, }] of tracks taken by the grid, over $limit_pct%"
  }
} message]

# report
if {$failed} {
  puts "CHECK grid_share FAIL $message"
  exit 1
}
puts "CHECK grid_share PASS"
