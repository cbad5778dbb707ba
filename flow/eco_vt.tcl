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

proc eco_vt_swap {margin_ps rounds} {
  set db [ord::get_db]
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps [dict create]
    set ends [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin_ps -sort_by_slack]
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
    puts "eco: threshold round $round, [llength $ends] setup endpoints under $margin_ps ps,\
      [dict size $swaps] cells to swap to SLVT"
    if {[dict size $swaps] == 0} break
    dict for {name twin} $swaps {
      set db_inst [[ord::get_db_block] findInst $name]
      $db_inst swapMaster [$db findMaster $twin]
      lappend swapped $name
    }
  }
  return $swapped
}
