# Abstract and netlists of the block

set start [clock seconds]
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "views: database $::env(VIEWS_ODB)"

# write the abstract
# Every routing layer that the block uses is blocked over the whole outline, so a parent routes only to the pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote $::env(VIEWS_LEF)"

# find the physical-only cells
# Taps, fillers and decaps have supply pins only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts [format "views: %-32s %7d physical-only cells" $name $count]
}

# write the netlists
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: wrote $::env(VIEWS_NETLIST)"
write_verilog $::env(VIEWS_PHYSICAL_NETLIST)
puts "views: wrote $::env(VIEWS_PHYSICAL_NETLIST)"
puts "views: abstract and netlists took [expr {[clock seconds] - $start}] s"
