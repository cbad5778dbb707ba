# Clock tree hook

source [file join [file dirname [info script]] .. clock_gates.tcl]
source [file join [file dirname [info script]] .. regions.tcl]

# split the clock gates into one for each local cluster of registers
clock_gates_split $::env(CLOCK_GATE_MASTER) $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_SPAN) \
  $::env(CLOCK_GATE_MIN_SINKS) $::env(CLOCK_GATE_MERGE_SPAN) $::env(CLOCK_GATE_SMALL_MASTER) $::env(CLOCK_GATE_SMALL_SINKS)
global_connect

# keep new buffers in their loads' region at the tree stage's legalization
# The stock tree stage legalizes right after building the tree, with no hook between the two.
rename detailed_placement regions_stock_detailed_placement
proc detailed_placement {args} {
  regions_adopt_buffers
  regions_stock_detailed_placement {*}$args
}

# estimate clock wires on M5
# The platform estimates clock wires at the lower layers' 51 ohm/um, but the tree is routed on M5 to M7.
set_wire_rc -clock -layer M5

# take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# They are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
puts "clock tree: took [llength $::sram_clock_pins] SRAM clock pins off the clock net"

# record the clock pins left on the clock ports' nets, to check them once the tree is built
# The SRAM clock pins are off the nets by now; the tree repair hook hangs each on a leaf of its own.
set ::clock_port_sinks {}
foreach root_name {clk hclk} {
  foreach iterm [[[ord::get_db_block] findNet $root_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ::clock_port_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root_name]
    }
  }
}
