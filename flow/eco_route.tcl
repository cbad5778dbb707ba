# Placement and routing of an ECO's edits on a routed database

source $::env(PROJECT_DIR)/flow/route_options.tcl

# Place the new and resized cells with every other cell locked, take the wires off the nets whose pins
# changed or moved and off the untouched nets that would stop the router, and route them again.
# before maps each cell's name to its master, location and status ahead of the edits, and round numbers
# the pass within the ECO's session. Each pass also routes again the nets whose pins earlier rounds of
# the ECO could not reach (eco.mk). Returns the new and
# resized cells, the number of nets routed again and the routing violations that the router left.
proc eco_place_and_route {before round} {
  set block [ord::get_db_block]
  # sort the cells into new, resized and unchanged
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [llength $added] cells added, [llength $resized] resized"

  # keep the new buffers in their loads' region
  source $::env(PROJECT_DIR)/flow/regions.tcl
  regions_adopt_buffers

  # place the new and resized cells with every other cell locked
  # A site of padding on each side keeps the pins of the neighbouring cells reachable.
  set_placement_padding -instances [lmap inst [concat $added $resized] {sta::find_instance [$inst getName]}] \
    -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  check_placement
  global_connect

  # find the unchanged cells that moved all the same
  set moved {}
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lsearch -exact $resized $inst] < 0 && [$inst getLocation] ne [lindex $state 1]} {
      lappend moved $inst
    }
  }

  # take the wires off every net whose pins changed or moved
  set changed [dict create]
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $moved] unchanged cells moved, [dict size $changed] nets to route again"

  # take the wires off the untouched nets that cross a new or resized cell on M1 to M3
  # The router's first three passes route only the nets without wires and leave every other wire
  # where it lies. On run 10's database the route stopped at 392 markers, 291 of them between a new
  # net and an untouched one and 184 within 2 um of a new cell.

  # file each new cell's box, widened by its padding, by row and 2 um column
  set micron [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set bin [expr {2 * $micron}]
  set cell_boxes [dict create]
  foreach inst [concat $added $resized] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $site_width}]
    set x1 [expr {[$box xMax] + $site_width}]
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= ([$box yMax] - 1) / $row_height} {incr row} {
      for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
        dict lappend cell_boxes $row,$column [list $x0 [$box yMin] $x1 [$box yMax]]
      }
    }
  }

  # find the nets with a wire or via on M1 to M3 over one of the boxes
  set crossing [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $paths begin $wire
    while {![dict exists $crossing [$net getName]] && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 3} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set row [expr {$y0 / $row_height}]} {$row <= ($y1 - 1) / $row_height} {incr row} {
          for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
            if {![dict exists $cell_boxes $row,$column]} continue
            foreach box [dict get $cell_boxes $row,$column] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                dict set crossing [$net getName] $net
              }
            }
          }
        }
        if {[dict exists $crossing [$net getName]]} break
      }
    }
  }

  # take their wires off
  dict for {name net} $crossing {
    odb::dbWire_destroy [$net getWire]
    dict set changed $name $net
  }
  puts "eco: [dict size $crossing] untouched nets cross the new cells and are routed again"

  # take the wires off the nets whose pins earlier rounds could not reach
  set unreachable_file $::env(RESULTS_DIR)/5_3_eco_unreachable.txt
  set unreachable 0
  if {[file exists $unreachable_file]} {
    set file [open $unreachable_file]
    foreach name [split [string trim [read $file]] \n] {
      set net [$block findNet $name]
      # A net that the slew round after the route made is not in the database before that round.
      if {$net eq "NULL"} {
        puts "eco: round $round has no net $name from an earlier round yet"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set changed $name $net
        incr unreachable
      }
    }
    close $file
  }
  puts "eco: $unreachable nets of pins that earlier rounds could not reach are routed again"

  # take the wires off the nets that end on a pin at a boundary of the router's first three passes
  # In an incremental route, passes 0 to 2 split every kept wire at the edges of their 7 gcell windows
  # (offsets 0, -2 and -5 gcells) and look for the pins at the cut ends. A window that holds such an end
  # on a pin but none of the pin's access points stops the router (DRT-1231). On run 13's database the
  # M2 wires of two scan enables ended exactly on a window edge, 222 and 234 nm into a 1 um long
  # SE pin whose access points all lie beyond that edge.

  # list the window edges
  set gcell_grid [$block getGCellGrid]
  set window_edges {}
  foreach axis {x y} lines [list [$gcell_grid getGridX] [$gcell_grid getGridY]] {
    set edges {}
    foreach offset {0 -2 -5} {
      for {set index [expr {7 + $offset}]} {$index < [llength $lines]} {incr index 7} {
        lappend edges [lindex $lines $index]
      }
    }
    dict set window_edges $axis [lsort -integer -unique $edges]
  }

  # find the kept wires that cross or end on an edge within a pin shape above M1
  set decoder [odb::dbWireDecoder]
  set edge_nets [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set pin_shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getRoutingLevel] > 1} {
          lappend pin_shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$pin_shapes eq {}} continue
    $decoder begin $wire
    set last {}
    while {![dict exists $edge_nets [$net getName]]} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } else {
        set last {}
        continue
      }
      set layer [$decoder getLayer]
      if {$last ne {} && [lindex $last 2] eq $layer} {
        lassign $last last_x last_y

        # find the edges across the segment
        set crossings {}
        if {$last_y == $y && $last_x != $x} {
          set low [expr {min($last_x, $x)}]
          set high [expr {max($last_x, $x)}]
          set edges [dict get $window_edges x]
          set index [lsearch -integer -sorted -bisect $edges [expr {$low - 1}]]
          for {incr index} {$index < [llength $edges] && [lindex $edges $index] <= $high} {incr index} {
            lappend crossings [list [lindex $edges $index] $y $low $high {1 3} {2 4}]
          }
        } elseif {$last_x == $x && $last_y != $y} {
          set low [expr {min($last_y, $y)}]
          set high [expr {max($last_y, $y)}]
          set edges [dict get $window_edges y]
          set index [lsearch -integer -sorted -bisect $edges [expr {$low - 1}]]
          for {incr index} {$index < [llength $edges] && [lindex $edges $index] <= $high} {incr index} {
            lappend crossings [list [lindex $edges $index] $x $low $high {2 4} {1 3}]
          }
        }

        # keep the crossing if the pin reaches past the edge on the side away from a part of the segment
        foreach crossing $crossings {
          lassign $crossing edge across low high along_sides across_sides
          foreach shape $pin_shapes {
            if {[lindex $shape 0] ne $layer} continue
            lassign [lmap side $along_sides {lindex $shape $side}] pin_low pin_high
            lassign [lmap side $across_sides {lindex $shape $side}] pin_bottom pin_top
            if {$edge < $pin_low || $edge > $pin_high || $across < $pin_bottom || $across > $pin_top} continue
            if {($low < $edge && $pin_high > $edge) || ($high > $edge && $pin_low < $edge)} {
              dict set edge_nets [$net getName] $net
            }
          }
        }
      }
      set last [list $x $y $layer]
    }
  }

  # take their wires off
  dict for {name net} $edge_nets {
    odb::dbWire_destroy [$net getWire]
    dict set changed $name $net
  }
  puts "eco: [dict size $edge_nets] untouched nets end on a pin at a window edge and are routed again"

  # route the changed nets
  # Global routing counts every routed wire as an obstruction, so the tiles around the new cells
  # read as congested. The detailed router works on the real tracks and resolves them.
  global_route -end_incremental {*}[route_resistance_option] -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # count the guides of the nets to route by their top layer
  set tops [dict create]
  dict for {name net} $changed {
    set top none
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {$top eq "none" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        set top $layer
      }
    }
    dict incr tops [expr {$top eq "none" ? "none" : [$top getName]}]
  }
  puts "eco: guides of the nets to route by top layer: [lsort -stride 2 $tops]"

  # set the router's options as the flow's route stage does
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # route the changed nets
  # If the router still meets a pin without access points (DRT-1231), its state is no longer sound: a
  # second detailed_route in the same session began with the first one's violations and stalled at
  # about 4,000 on run 13's database. The pin's net is therefore recorded and the ECO stops, so that the
  # next round (eco.mk) starts again in a new session and takes that net's wire off as well.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -drc_report_iter_step 1 {*}$route_args -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log line pin]} {
      error "eco: detailed routing failed: $message"
    }
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $term] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $term] getNet]
    }
    set file [open $unreachable_file a]
    puts $file [$net getName]
    close $file
    error "eco: no access to $pin, its net [$net getName] is routed again in the next round"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the ECO"
  }

  # count the violations that the router left
  set report [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report

  return [list $added $resized [dict size $changed] $violations]
}
