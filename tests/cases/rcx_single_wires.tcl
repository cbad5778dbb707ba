# Test wires on M1 to M7 for the extraction rules

# Run in openroad with RCX_TECH_LEF (the stack's technology LEF), RCX_RULES and RCX_OUT set.
# Each layer has a region of its own with up to six cases, 20 um long and 15 um apart: a lone
# wire, three wires at the layer's pitch, a lone wire over, under and between plates of crossing
# wires at the pitch of the next layer down and up, and one between the next layer down and the
# third layer up.
# Nothing lies above M7, as on the seven-layer stack.

set layers {M1 M2 M3 M4 M5 M6 M7}
set length 20000
set region 100000

read_lef $::env(RCX_TECH_LEF)
set tech [ord::get_db_tech]

proc segment {layer across from to} {
  if {[$layer getDirection] eq "VERTICAL"} {
    return "[$layer getName] ( $across $from ) ( $across $to )"
  }
  return "[$layer getName] ( $from $across ) ( $to $across )"
}

proc plate {layer middle from to} {
  set pitch [$layer getPitch]
  set segments {}
  for {set across $from} {$across <= $to} {incr across $pitch} {
    lappend segments [segment $layer $across [expr {$middle - 1000}] [expr {$middle + 1000}]]
  }
  return [join $segments "\n    NEW "]
}

# lay out each layer's cases
set nets {}
set index 0
foreach name $layers {
  set layer [$tech findLayer $name]
  set pitch [$layer getPitch]
  set below [expr {$index > 0 ? [$tech findLayer [lindex $layers [expr {$index - 1}]]] : ""}]
  set above [expr {$index < [llength $layers] - 1 ? [$tech findLayer [lindex $layers [expr {$index + 1}]]] : ""}]
  set far [expr {$index < [llength $layers] - 3 ? [$tech findLayer [lindex $layers [expr {$index + 3}]]] : ""}]
  # place the cases across the wires, the region's corner along them
  set corner [expr {$index * $region + 5000}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set base $corner
    set along_from 5000
  } else {
    set base 5000
    set along_from $corner
  }
  set along_to [expr {$along_from + $length}]
  lappend nets [list ${name}_lone [segment $layer $base $along_from $along_to]]
  foreach {side offset} [list left 0 middle $pitch right [expr {2 * $pitch}]] {
    lappend nets [list ${name}_$side [segment $layer [expr {$base + 15000 + $offset}] $along_from $along_to]]
  }
  set cases {}
  if {$below ne ""} { lappend cases over [list $below] }
  if {$above ne ""} { lappend cases under [list $above] }
  if {$below ne "" && $above ne ""} { lappend cases between [list $below $above] }
  if {$below ne "" && $far ne ""} { lappend cases far [list $below $far] }
  set offset 30000
  foreach {case plates} $cases {
    set across [expr {$base + $offset}]
    lappend nets [list ${name}_$case [segment $layer $across $along_from $along_to]]
    foreach other $plates {
      lappend nets [list ${name}_${case}_[$other getName] [plate $other $across $along_from $along_to]]
    }
    incr offset 15000
  }
  incr index
}

# write the wires as a DEF
set def [open $::env(RCX_OUT)/wires.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN wires ;"
puts $def "UNITS DISTANCE MICRONS [$tech getDbUnitsPerMicron] ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {$region * [llength $layers]}] $region ) ;"
puts $def "NETS [llength $nets] ;"
foreach net $nets {
  lassign $net net route
  puts $def "- $net\n  + ROUTED $route ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $::env(RCX_OUT)/wires.def
puts "case: [llength $nets] nets of test wires on [join $layers {, }]"

# extract with the rules file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_OUT)/wires.spef
puts "case: extracted with $::env(RCX_RULES)"

# sum the grounded and coupling capacitance of each test wire in fF
set spef [open $::env(RCX_OUT)/wires.spef]
set section ""
while {[gets $spef line] >= 0} {
  if {[regexp {^\*(\d+)\s+(\S+)$} $line -> number full]} {
    set mapped(*$number) $full
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> current]} {
    set name $mapped($current)
    set ground($name) 0.0
    set couple($name) 0.0
  } elseif {[regexp {^\*(CAP|RES|CONN|END)} $line -> section]} {
  } elseif {$section eq "CAP" && [llength $line] == 3} {
    set ground($name) [expr {$ground($name) + 1000 * [lindex $line 2]}]
  } elseif {$section eq "CAP" && [llength $line] == 4} {
    set couple($name) [expr {$couple($name) + 1000 * [lindex $line 3]}]
  }
}
close $spef
set report [open $::env(RCX_OUT)/wires.txt w]
foreach name [lsort [array names ground]] {
  if {[regexp {_M\d$} $name]} {
    continue
  }
  set line [format "%-12s total %8.4f grounded %8.4f coupling %8.4f" $name \
    [expr {$ground($name) + $couple($name)}] $ground($name) $couple($name)]
  puts "case: $line"
  puts $report $line
}
close $report
