# Floorplan and scan check

# The specification's floorplan targets
set aspect_target 1.5
set utilization_target 0.50
set channel_target 14.0
set edge_keepout 14.0
set chain_count 16
set top_layer M7
set west_ports {req_* rsp_* sd_* rst_n}
set east_ports {snp_* fill_* rd_* hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp hresetn}
set clock_ports {clk hclk}
set test_ports {scan_* test_mode}
set synchronizer_first_stage */first_stage*

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# read the flow settings
set config_file $::env(CHECK_CONFIG)
set config [read [open $config_file]]
proc setting {name} {
  global config config_file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $config -> value]} {
    error "check: $name is not set in $config_file"
  }
  return [string trim $value]
}
puts "check: settings from $config_file"

# read the placed database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "check: placed design from $::env(CHECK_ODB)"
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# check the routing layers
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    fail "the technology has routing layer [$layer getName] above $top_layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
puts "check: routing layers end at $top_layer"

# check the outline and the utilization
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / $aspect_target - 1) > 0.02} {
  fail "core aspect ratio is [format %.3f $aspect], not $aspect_target"
}
set macro_area 0.0
set cell_area 0.0
set cell_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {$core_width * $core_height}]
set placed_utilization [expr {($macro_area + $cell_area) / $core_area}]
set metrics [read [open $::env(CHECK_METRICS)]]
if {![regexp {"floorplan__design__instance__area__stdcell":\s*([0-9.eE+-]+)} $metrics -> synthesized_area]} {
  error "check: no standard cell area in $::env(CHECK_METRICS)"
}
set starting_utilization [expr {($macro_area + $synthesized_area) / $core_area}]
if {abs($starting_utilization - $utilization_target) > 0.05} {
  fail "starting utilization is [format %.1f [expr {100 * $starting_utilization}]]%, not\
    [expr {100 * $utilization_target}]% within 5 points"
}
puts [format "check: core %.1f x %.1f um, starting utilization %.1f%%, placed %.1f%%" $core_width $core_height \
  [expr {100 * $starting_utilization}] [expr {100 * $placed_utilization}]]
puts "check: placed utilization counts the macros and $cell_count standard cells\
  ([format %.1f $cell_area] um2), and leaves out $fill_count filler, decap and tap cells"

# find the macros by master and order the data macros by entry
set data {}
set tags {}
set dependency {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {lappend data [list [$inst getName] $inst]}
    fakeram7_64x256 {lappend tags $inst}
    fakeram_256x64 {lappend dependency $inst}
  }
}
set data [lmap item [lsort -dictionary -index 0 $data] {lindex $item 1}]
if {[llength $data] != 8 || [llength $tags] != 2 || [llength $dependency] != 1} {
  fail "expected 8 data, 2 tag and 1 dependency macros, found [llength $data], [llength $tags] and\
    [llength $dependency]"
}

# macro edges in um
proc edges {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] \
    [expr {[$box yMax] / $micron}]]
}

# check each macro is flush with a core edge or keeps clear of it
foreach inst [concat $data $tags $dependency] {
  lassign [edges $inst] left bottom right top
  foreach gap [list [expr {$left - $core_left}] [expr {$bottom - $core_bottom}] [expr {$core_right - $right}] \
      [expr {$core_top - $top}]] {
    if {$gap > 0.3 && $gap < $edge_keepout} {
      fail "[$inst getName] is [format %.2f $gap] um from a core edge"
    }
  }
}

# check the data row along the north edge, in pairs facing their channels
set previous_right ""
for {set index 0} {$index < [llength $data]} {incr index} {
  set inst [lindex $data $index]
  lassign [edges $inst] left bottom right top
  set wanted [expr {$index % 2 ? "MX" : "R180"}]
  if {[$inst getOrient] ne $wanted} {
    fail "data macro $index [$inst getName] is [$inst getOrient], not $wanted"
  }
  if {$core_top - $top > 0.3} {
    fail "data macro $index [$inst getName] is not on the north edge"
  }
  if {$previous_right ne ""} {
    set gap [expr {$left - $previous_right}]
    if {$index % 2 && abs($gap - $channel_target) > 2.0} {
      fail "channel before data macro $index is [format %.2f $gap] um, not about $channel_target"
    }
    if {!($index % 2) && $gap < -0.001} {
      fail "data macro $index overlaps or lies west of macro [expr {$index - 1}]"
    }
  }
  set previous_right $right
}
puts "check: data macros in one north row of four pairs"

# check the dependency macro ends the row with its pins facing east
foreach inst $dependency {
  lassign [edges $inst] left bottom right top
  if {[$inst getOrient] ne "R180" || $core_top - $top > 0.3 || $left < $previous_right - 0.001} {
    fail "dependency macro [$inst getName] is not at the east end of the row facing east"
  }
}

# check the tag macro in the south-west facing east and its duplicate in the south-east facing west
foreach inst $tags {
  lassign [edges $inst] left bottom right top
  set middle [expr {($left + $right) / 2}]
  if {[string match *dup* [$inst getName]]} {
    set wanted R0
    set side [expr {$middle > $core_left + $core_width / 2}]
  } else {
    set wanted MY
    set side [expr {$middle < $core_left + $core_width / 2}]
  }
  if {[$inst getOrient] ne $wanted || !$side || $top > $core_bottom + $core_height / 2} {
    fail "tag macro [$inst getName] is [$inst getOrient] at ([format %.1f $left], [format %.1f $bottom])"
  }
}
puts "check: tag macros in the south corners"

# check the halos keep rows and cells away from the macros
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $micron)}]
set macro_boxes {}
foreach inst [concat $data $tags $dependency] {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x + 1}] [expr {$y0 - $halo_y + 1}] [expr {$x1 + $halo_x - 1}] \
    [expr {$y1 + $halo_y - 1}]]
  lappend macro_boxes [list [$inst getName] [list $x0 $y0 $x1 $y1]]
  foreach row [$block getRows] {
    if {[overlap $keepout [corners [$row getBBox]]]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach item $macro_boxes {
    if {[overlap $box [lindex $item 1]]} {
      fail "cell [$inst getName] overlaps [lindex $item 0]"
    }
  }
}
puts "check: halos"

# check that no row enters a channel, between the macros of a pair and east of the dependency macro
set channels {}
for {set pair 0} {$pair < [llength $data] / 2} {incr pair} {
  lassign [corners [[lindex $data [expr {2 * $pair}]] getBBox]] x0 y0 x1 y1
  lassign [corners [[lindex $data [expr {2 * $pair + 1}]] getBBox]] u0 v0 u1 v1
  lappend channels [list "pair $pair" [list [expr {$x1 + 1}] [expr {max($y0, $v0) + 1}] [expr {$u0 - 1}] \
    [expr {min($y1, $v1) - 1}]]]
}
foreach inst $dependency {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  lappend channels [list "east of the dependency macro" [list [expr {$x1 + 1}] [expr {$y0 + 1}] \
    [expr {round($core_right * $micron) - 1}] [expr {$y1 - 1}]]]
}
foreach item $channels {
  lassign $item name box
  foreach row [$block getRows] {
    if {[overlap $box [corners [$row getBBox]]]} {
      fail "row [$row getName] enters the channel of $name"
      break
    }
  }
}
puts "check: [llength $channels] channels free of rows"

# check that each pair's region holds its entry compares and fill stage below the channel mouth
for {set pair 0} {$pair < [llength $data] / 2} {incr pair} {
  set region [$block findRegion "pair_mouth_$pair"]
  if {$region eq "NULL"} {
    fail "no region pair_mouth_$pair"
    continue
  }
  set boxes [$region getBoundaries]
  set channel [lindex [lindex $channels $pair] 1]
  set mouth [expr {([lindex $channel 0] + [lindex $channel 2]) / 2}]
  set found 0
  set members 0
  set outside 0
  foreach box $boxes {
    if {[$box xMin] < $mouth && $mouth < [$box xMax] && [$box yMax] <= [lindex $channel 1]} {
      set found 1
    }
  }
  if {!$found} {
    fail "region pair_mouth_$pair lies off the mouth of its channel"
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp "^(g_entry\\\[([expr {2 * $pair}]|[expr {2 * $pair + 1}])\\\]\\.u_entry_match|g_pair\\\[$pair\\\]\\.u_fill_stage)/" $name]} {
      continue
    }
    incr members
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ne "pair_mouth_$pair"} {
      fail "[$inst getName] is not in the group of pair $pair"
      continue
    }
    if {[$inst isPlaced]} {
      set inside 0
      foreach box $boxes {
        if {[$inst getBBox] ne "" && [overlap [corners [$inst getBBox]] [corners $box]]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  if {$members == 0} {
    fail "pair $pair has no entry compare or fill stage cells"
  }
  if {$outside} {
    fail "$outside cells of pair $pair lie outside its region"
  }
}
puts "check: entry compares and fill stages in their pairs' regions"

# check the pins by edge and layer
proc pin_place {bterm} {
  global block micron
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
      }
      if {[$box xMax] >= [$die xMax]} {
        return [list east $layer [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
      }
      if {[$box yMin] <= [$die yMin]} {
        return [list south $layer [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]]
      }
      if {[$box yMax] >= [$die yMax]} {
        return [list north $layer [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]]
      }
      return [list inside $layer 0]
    }
  }
  return [list unplaced none 0]
}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 / $micron}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bare [regsub {\[.*} $name ""]
  lassign [pin_place $bterm] side layer position
  set wanted ""
  foreach pattern $west_ports {
    if {[string match $pattern $bare]} {
      set wanted {west M4}
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $bare]} {
      set wanted {east M4}
    }
  }
  foreach pattern [concat $clock_ports $test_ports] {
    if {[string match $pattern $bare]} {
      set wanted {south M5}
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no side in the floorplan"
  } elseif {[list $side $layer] ne $wanted} {
    fail "port $name is on the $side edge on $layer, not $wanted"
  }
  if {$bare in $clock_ports && abs($position - $middle) > 10.0} {
    fail "clock port $name is [format %.1f [expr {$position - $middle}]] um from the middle of the south edge"
  }
}
puts "check: pins by edge and layer"

# name the clock port that reaches a clock pin through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# find the scan input or lockup latch that a net drives, through repair buffers
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_stage [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# find whether a net reaches a port, through repair buffers
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# trace each scan chain from its scan input
set chained {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clock ""
  set latched 0
  set last ""
  while 1 {
    set next [next_stage $net]
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    if {[dict exists $chained [$inst getName]]} {
      fail "[$inst getName] is in two chains"
      break
    }
    dict set chained [$inst getName] $index
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set flop_clock [clock_port [$inst findITerm CLK]]
    if {$clock ne "" && $flop_clock ne $clock && !$latched} {
      fail "chain $index passes from $clock to $flop_clock at [$inst getName] without a lockup latch"
    }
    set clock $flop_clock
    set latched 0
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]}]
  if {!$ends} {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  if {[string match $synchronizer_first_stage $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
  } elseif {[[$inst getMaster] isSequential] && [dict exists $chained [$inst getName]] &&
      ![string match DLL* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is in a chain but is no scan flop"
  }
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 2} {
    fail "chains run from $shortest to $longest flops"
  }
  puts "check: $chain_count chains of $shortest to $longest flops, $scan_flops scan flops"
}

# report
if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: pass"
