# Scan insertion

# Swap every plain flop for the scan flop of the same drive and threshold, keeping its name and nets.
# The flow's scan_replace fails on ASAP7, so the swap is done here in the database.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive threshold]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: replaced $count flops with scan flops"
}

# Name the clock port that reaches a clock pin through clock gates and buffers.
proc scan_clock_port {iterm} {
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
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops in a snake over horizontal bands, so neighbours in a chain sit close together.
proc scan_snake {flops bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Name the clock branch of a flop: the clock gate that drives its clock pin, or the clock port.
proc scan_clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [[$candidate getInst] getName]
    }
  }
  return [$net getName]
}

# Keep each clock branch's flops together in a chain, in their order along the snake.
# A hop from a free flop to a gated one shifts across the gate's delay and its subtree,
# which at the fast corner costs hold buffers, so a chain crosses each branch once.
proc scan_group_branches {chain} {
  set branches {}
  foreach inst $chain {
    dict lappend branches [scan_clock_branch $inst] $inst
  }
  set grouped {}
  dict for {branch flops} $branches {
    lappend grouped {*}$flops
  }
  return $grouped
}

# Move the last flop that is no synchronizer first stage to the end of a chain.
proc scan_end_off_first_stage {chain first_stage} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $first_stage [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "scan: every flop of a chain is a synchronizer first stage"
}

# Count the hops of a chain between clock branches.
proc scan_branch_hops {chain} {
  set hops 0
  set previous ""
  foreach inst $chain {
    set branch [scan_clock_branch $inst]
    if {$previous ne "" && $branch ne $previous} {
      incr hops
    }
    set previous $branch
  }
  return $hops
}

# Connect an input pin to the net of an output pin, creating the net if it has none.
proc scan_join {output input} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[[$output getInst] getName]"]
    $output connect $net
  }
  $input connect $net
}

# Place a cell at a port, inside the core.
proc scan_place_at_port {inst port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drive a scan input pin from its port through a port buffer.
proc scan_buffer_input {port input index} {
  set block [ord::get_db_block]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_port_$index"]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm Y] connect $buffered
  $input connect $buffered
  scan_place_at_port $buffer $port
}

# Remove the cells that drive a net: a tie cell, or a port buffer and the tie behind it.
proc scan_remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
        scan_remove_drivers $input
        odb::dbNet_destroy $input
      }
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } else {
      error "scan: [$net getName] is driven by [$driver getName] ($master)"
    }
  }
}

# Drive a scan output port from a pin through a port buffer, and remove the tie that held it low.
proc scan_drive_port {port output index} {
  set block [ord::get_db_block]
  set net [$port getNet]
  scan_remove_drivers $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  scan_join $output [$buffer findITerm A]
  [$buffer findITerm Y] connect $net
  scan_place_at_port $buffer $port
}

# Stitch the scan flops into chains of near-equal length by location after global placement.
# Flops on hclk come last, behind a lockup latch, so only the last chain ends on hclk.
# No chain ends on the first stage of a synchronizer.
proc scan_stitch_chains {count first_stage} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # sort the scan flops by clock
  set core_flops {}
  set bus_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    switch -- $clock {
      clk {lappend core_flops $inst}
      hclk {lappend bus_flops $inst}
      default {error "scan: [$inst getName] is clocked by '$clock', not by clk or hclk"}
    }
  }
  set order [concat [scan_snake $core_flops [expr {2 * $count}]] [scan_snake $bus_flops 4]]
  set total [llength $order]
  puts "scan: [llength $core_flops] flops on clk and [llength $bus_flops] on hclk"

  # cut the order into chains
  set chains {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    while {$index < $count - 1 && [string match $first_stage [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end
    }
    set chain [lrange $order $start [expr {$end - 1}]]
    set hops_before [scan_branch_hops $chain]
    set chain [scan_group_branches $chain]
    puts "scan: chain $index crosses clock branches [scan_branch_hops $chain] times, $hops_before in snake order"
    set chain [scan_end_off_first_stage $chain $first_stage]
    lappend chains $chain
    set start $end
  }
  if {[llength $bus_flops] > [llength [lindex $chains end]]} {
    error "scan: [llength $bus_flops] hclk flops do not fit the last chain"
  }

  # stitch each chain from its scan input to its scan output
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set index 0
  foreach chain $chains {
    set previous [$block findBTerm "scan_in\[$index\]"]
    set previous_clock clk
    set previous_inst NULL
    foreach inst $chain {
      set clock [scan_clock_port [$inst findITerm CLK]]
      if {$previous_inst eq "NULL"} {
        scan_buffer_input $previous [$inst findITerm SI] $index
      } elseif {$clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_latch_$index"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        scan_join [$previous_inst findITerm QN] [$latch findITerm D]
        scan_join [$latch findITerm Q] [$inst findITerm SI]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        puts "scan: chain $index crosses from $previous_clock to $clock through a lockup latch"
      } else {
        scan_join [$previous_inst findITerm QN] [$inst findITerm SI]
      }
      set previous_inst $inst
      set previous_clock $clock
    }
    scan_drive_port [$block findBTerm "scan_out\[$index\]"] [$previous_inst findITerm QN] $index
    puts "scan: chain $index has [llength $chain] flops and ends on $previous_clock"
    incr index
  }
}

# Find the pin that a scan output feeds through buffers: a flop's scan input, a lockup latch's
# data input or a scan output's port buffer. Placement's repair may have buffered the net.
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_lockup_latch_* [$inst getName]] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[string match scan_out_buffer_* [$inst getName]] && $pin eq "A"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: [$net getName] feeds [llength $found] scan pins, not one"
  }
  return [lindex $found 0]
}

# Read a chain from its scan input's buffer: its segments of flops, cut at the lockup latch, and the
# pin that ends each segment (the latch's data input or the scan output's port buffer).
proc scan_read_chain {index} {
  set block [ord::get_db_block]
  set buffer [$block findInst "scan_in_buffer_$index"]
  if {$buffer eq "NULL"} {
    error "scan: no scan_in_buffer_$index"
  }
  set segments {}
  set segment {}
  set net [[$buffer findITerm Y] getNet]
  while 1 {
    set pin [scan_successor $net]
    set inst [$pin getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend segment $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    lappend segments [list $segment $pin]
    set segment {}
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $segments
    }
    set net [[$inst findITerm Q] getNet]
  }
}

# Regroup each chain by the clock nets of its flops, once the tree is built.
# Stitching kept each gate's flops together, but the split gave each gate's flops up to eight
# cluster nets, and the tree then gave each cluster and the free flops their leaves. A hop between
# two leaves shifts across the skew of two tree branches, which routing changes: run 11's hold misses
# were all hops between two gates' leaves. Within each segment the flops of one leaf net are put
# together, in the order of their first flop, keeping their order along the snake.
proc scan_regroup_chains {count first_stage} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  for {set index 0} {$index < $count} {incr index} {
    set segments [scan_read_chain $index]
    set previous_net [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
    set last_segment [expr {[llength $segments] - 1}]
    set segment_index 0
    foreach item $segments {
      lassign $item flops end_pin
      set groups {}
      set hops 0
      set previous_clock ""
      foreach inst $flops {
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
          incr hops
        }
        set previous_clock $clock
        dict lappend groups $clock $inst
      }
      incr before $hops
      set ordered {}
      dict for {clock members} $groups {
        lappend ordered {*}$members
      }
      if {$segment_index == $last_segment} {
        set ordered [scan_end_off_first_stage $ordered $first_stage]
      }
      incr after [expr {[dict size $groups] - 1}]

      # stitch the segment again in its new order
      foreach inst $ordered {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous_net
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
        }
        set previous_net [$output getNet]
      }
      $end_pin disconnect
      $end_pin connect $previous_net
      if {$segment_index < $last_segment} {
        set previous_net [[[$end_pin getInst] findITerm Q] getNet]
      }
      incr segment_index
    }
  }
  puts "scan: chains regrouped by clock net, $before hops between clock nets before, $after after"

  # remove the buffers that fed only a scan input moved elsewhere
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr count
    }
  }
  puts "scan: removed $count buffers left without loads"
}
