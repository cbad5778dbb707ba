# Cause of each instance

# Usage: CAUSES_ODB=6_final.odb CAUSES_OUT=causes.tsv openroad -no_splash -exit scripts/power_causes.tcl
foreach name {CAUSES_ODB CAUSES_OUT} {
  if {![info exists ::env($name)]} {
    puts "power causes: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(CAUSES_ODB)]} {
  puts "power causes: FAIL no database $::env(CAUSES_ODB)"
  exit 1
}
read_db $::env(CAUSES_ODB)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# walk the clock nets from the clock ports
# Each cell is taken at the first net that reaches it, and a register counts as gated when a
# clock gate lies between it and the port.
set clock_cells [dict create]
set registers [dict create]
set visited [dict create]
set frontier {}
foreach port {clk hclk} {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    puts "power causes: FAIL no net $port"
    exit 1
  }
  lappend frontier [list $net 0]
}
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net gated
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set kind gate
      set next 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set kind tree
      set next $gated
    } else {
      if {![dict exists $registers $name]} { dict set registers $name $gated }
      continue
    }
    if {![dict exists $clock_cells $name]} { dict set clock_cells $name $kind }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [list [$output getNet] $next]
      }
    }
  }
}

# write one line for each instance
set out [open $::env(CAUSES_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  if {[$master isBlock]} {
    set cause macro
  } elseif {[dict exists $clock_cells $name]} {
    set cause [dict get $clock_cells $name]
  } elseif {[$master getType] ne "CORE" || [regexp {^(TAPCELL|DECAP|FILLER)} $cell]} {
    set cause physical
  } elseif {[dict exists $registers $name]} {
    set cause [expr {[dict get $registers $name] ? "gated" : "free"}]
  } elseif {[string match "hold*" $leaf]} {
    set cause hold
  } elseif {[string match "place*" $leaf]} {
    set cause placement
  } elseif {[string match "wire*" $leaf]} {
    set cause wire
  } elseif {[string match "load_slew*" $leaf]} {
    set cause slew
  } elseif {[regexp {^(eco_slew|route_slew)} $leaf]} {
    set cause halfway
  } elseif {[regexp {^(input|output|rebuffer|clone|split|scan)} $leaf]} {
    set cause port
  } elseif {[string match "*_SL" $cell]} {
    set cause slvt
  } else {
    set cause lvt
  }
  puts $out "[string map {\\ {}} $name]\t$cell\t$cause\t$area"
  incr count
}
close $out
puts "power causes: $count instances, [dict size $clock_cells] clock cells, [dict size $registers] clock sinks, in $::env(CAUSES_OUT)"
