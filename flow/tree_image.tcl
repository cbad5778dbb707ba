# Clock tree boxes and flylines for the picture

# read the database, the typical Liberty and the functional constraints
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set library $::env(CLOCK_PLATFORM)/lib/NLDM
set threshold_names {L LVT SL SLVT R RVT SRAM SRAM}
set thresholds {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> threshold]} {
    dict set thresholds [dict get $threshold_names $threshold] 1
  }
}
foreach threshold [dict keys $thresholds] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $library/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro [dict keys $macro_masters] {
  read_liberty $library/$macro.lib
}
foreach file $::env(CLOCK_SDC) {
  read_sdc $file
}
puts "tree_image: read $::env(CLOCK_ODB)"

# note the buffer and inverter cells
set buffers {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set buffers [$cell name] 1
  }
}

# find the port registers through the timing graph, leaving out the clock and test ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || [regexp {^(scan_en|test_mode|scan_in|scan_out)} $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set port_registers [$inst getName] 1
  }
}
puts "tree_image: [dict size $port_registers] cells on port paths"

# trace each clock net from its port through buffers and clock gates
# The project's clock gates are ICG cells, which pass the clock on to their loads.
set queue {}
foreach name [dict keys $clock_ports] {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  lappend queue [list [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] 0]
}
set kinds {}
set lines {}
set visited {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net x y gated
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set next {}
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }

    # classify the load and follow the clock through it
    if {[dict exists $macro_masters $master]} {
      set kind macro
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[dict exists $buffers $master]} {
      set kind [expr {[llength $next] ? "buffer" : "dummy"}]
    } elseif {[dict exists $port_registers [$inst getName]]} {
      set kind port
    } else {
      set kind [expr {$gated ? "gated" : "free"}]
    }
    dict set kinds [$inst getName] [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend lines [list [expr {$kind in {buffer gate} ? "trunk" : "leaf"}] $x $y $load_x $load_y]
    if {$kind in {buffer gate}} {
      foreach output $next {
        lappend queue [list $output $load_x $load_y [expr {$gated || $kind eq "gate"}]]
      }
    }
  }
}
if {![dict size $kinds]} {
  error "no clock load found"
}
puts "tree_image: [dict size $kinds] clock loads, [llength $lines] flylines"

# write the die, the macros, the clock loads and the flylines
set out [open $::env(CLOCK_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach line $lines {
  puts $out $line
}
dict for {name item} $kinds {
  puts $out $item
}
close $out
puts "tree_image: boxes in $::env(CLOCK_BOXES)"
