# Setup repair on a routed database by threshold voltage
#
# The ASAP7 cells of one function and drive have the same outline and pins in every threshold
# voltage; the library exchange files differ only in the implant layer of the obstruction. So a
# cell swapped to its SLVT twin keeps its place and its wires, and no net is routed again.
# eco_vt_swap swaps the LVT and RVT logic cells of every data path that misses setup by the margin
# to SLVT, times the paths again and repeats, up to a number of rounds. It leaves registers, latches,
# clock gates and every cell of a clock network as they are.

proc eco_vt_twin {master_name} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# the SLVT twins of the logic cells on the paths to a list of path ends, added to a dictionary
proc eco_vt_collect {ends swaps_name} {
  upvar $swaps_name swaps
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {$db_inst eq "NULL"} continue
      set master [[$db_inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
      set twin [eco_vt_twin $master]
      if {$twin ne ""} {
        dict set swaps [$db_inst getName] $twin
      }
    }
  }
}

# Paths from scan_en take scan_en_margin_ps, where it is the larger.
proc eco_vt_swap {margin_ps rounds {scan_en_margin_ps 0}} {
  set db [ord::get_db]
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps [dict create]
    # Each search frees the path ends of the one before, so each list is read before the next search:
    # run 38's ECO stopped on a segmentation violation when it read the first list after the second.
    set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin_ps -sort_by_slack]
    set count [llength $ends]
    eco_vt_collect $ends swaps
    if {$scan_en_margin_ps > $margin_ps} {
      set ends [sta::find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $scan_en_margin_ps -sort_by_slack]
      incr count [llength $ends]
      eco_vt_collect $ends swaps
    }
    puts "eco: threshold round $round, $count setup endpoints under $margin_ps ps\
      (from scan_en under [expr {max($margin_ps, $scan_en_margin_ps)}] ps), [dict size $swaps] cells to swap to SLVT"
    if {[dict size $swaps] == 0} break
    dict for {name twin} $swaps {
      set db_inst [[ord::get_db_block] findInst $name]
      $db_inst swapMaster [$db findMaster $twin]
      lappend swapped $name
    }
  }
  return $swapped
}

# eco_vt_recover swaps back to LVT every SLVT logic cell whose pins all have at least margin_ps of
# setup slack, and then puts back the swapped cells of every path that ends under floor_ps, until no
# such path holds one. It leaves registers, latches, clock gates and every cell of a clock network
# as they are, and returns the names of the cells that stay LVT.
proc eco_vt_recover {margin_ps floor_ps rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> stem]} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $stem]} continue
    set twin [$db findMaster ${stem}_ASAP7_75t_L]
    if {$twin eq "NULL"} continue
    set worst ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[sta::is_clock $pin]} {
        set worst clock
        break
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst eq "clock" || $worst < $margin_ps} continue
    dict set swapped [$inst getName] [list $inst $master]
  }
  puts "eco: threshold recovery, [dict size $swapped] SLVT logic cells with $margin_ps ps on every pin go to LVT"
  dict for {name item} $swapped {
    regexp {^(.*)_ASAP7_75t_SL$} [[lindex $item 1] getName] -> stem
    [lindex $item 0] swapMaster [$db findMaster ${stem}_ASAP7_75t_L]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set back 0
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $floor_ps] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set name [sta::get_full_name [$pin instance]]
        if {[dict exists $swapped $name]} {
          set item [dict get $swapped $name]
          [lindex $item 0] swapMaster [lindex $item 1]
          dict unset swapped $name
          incr back
        }
      }
    }
    puts [format "eco: threshold recovery round %d, %d cells put back to SLVT, setup WNS %.1f ps" \
      $round $back [sta::worst_slack -max]]
    if {$back == 0} break
  }
  return [dict keys $swapped]
}
