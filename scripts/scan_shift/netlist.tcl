# Netlist for the scan shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
puts "scan_shift: database $::env(SCAN_ODB)"
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "scan_shift: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# find cells with only supply pins and count the scan flops
set physical {}
set scan_flops 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical [$master getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan_shift: $scan_flops scan flops, leaving out [join $physical {, }]"

# write the netlist and the flop count
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
set count_file [open $::env(SCAN_NETLIST).flops w]
puts $count_file $scan_flops
close $count_file
puts "scan_shift: wrote $::env(SCAN_NETLIST)"
