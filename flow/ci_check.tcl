# Placed design checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
set failures {}

# read the libraries and the placed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "check: [$block getName] from $::env(CHECK_ODB)"
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# read the committed constraints and catch names that match nothing
foreach sdc [list $::env(SDC_FILE) $::env(SCAN_SDC_FILE)] {
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    lappend failures "$sdc does not read: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {STA-(0349|0351|0354|0359|0361|0363|0366|0471)} $line]} {
      lappend failures "$sdc names something that is not there: $line"
    }
  }
}
puts "check: constraints read"

# look for unconstrained endpoints, unclocked registers and loops
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [string trim [utl::redirectStringEnd]]
if {$log ne ""} {
  puts $log
  lappend failures "check_setup reports problems"
}
puts "check: endpoints checked"

# check every macro is placed, fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros checked"

# check every supply pin is on its net and every supply net reaches the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Cells are not yet on rows after global placement, so only the fixed ones are traced to the grid.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}
puts "check: supplies checked"

# report
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: pass"
