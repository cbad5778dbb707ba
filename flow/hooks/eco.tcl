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

# note each cell's master, place and status
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# repair slew and capacitance on the routed parasitics
# Global route's estimates read some long nets under the limit that extraction reads over it: 18 pins
# at SS on run 12, worst 475.5 ps against 320 ps.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# repair hold at FF and SS without taking setup below its margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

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

# take the wires off every net whose pins changed or moved
set changed [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set moved 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $state 1]} {
    incr moved
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $moved unchanged cells moved, [dict size $changed] nets to route again"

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

# route the changed nets
# Global routing counts every routed wire as an obstruction, so the tiles around the new cells
# read as congested. The detailed router works on the real tracks and resolves them.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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

# route again after taking the wires off the nets of unreachable pins
# The router stops on a pin that has lost its access points (DRT-1231), also on nets that
# the repair did not touch. Those nets are routed from scratch in the next round.
for {set round 1} {true} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -drc_report_iter_step 1 {*}$route_args -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$round == 3 || [llength $pins] == 0} {
    error "eco: detailed routing failed in round $round: $message"
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the unreachable pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set changed [$net getName] $net
      }
    }
    puts "eco: round $round, no access to $pin, its cell's nets are routed again"
  }
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the ECO"
}

# count the violations that the router left
set report [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

# report the ECO
puts "eco: [llength $added] cells inserted, [llength $resized] cells resized,\
  [dict size $changed] nets routed again, $violations routing violations left"
puts "eco: [expr {[clock seconds] - $eco_start}] s on $::env(NUM_CORES) threads"
