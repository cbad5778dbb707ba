# SLVT share check

# The specification's limit
set limit_pct 32.0

set failed [catch {
  # read the database
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  puts "vt_share: database $::env(CHECK_ODB)"
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "vt_share: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
  }

  # count standard cells by threshold voltage
  # Taps, fill and decap have only supply pins, so they are left out of the count.
  set counts {}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> threshold]} {
      error "cell [$inst getName] has master [$master getName] of no known threshold voltage"
    }
    dict incr counts $threshold
    incr total
  }
  if {$total == 0} {
    error "no standard cells found"
  }

  # print the shares
  foreach threshold [lsort [dict keys $counts]] {
    set count [dict get $counts $threshold]
    puts [format "vt_share: %-4s %7d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {100.0 * $slvt / $total}]
  puts [format "vt_share: SLVT %d of %d standard cells, %.2f%%, limit %.0f%%" $slvt $total $share $limit_pct]
  if {$share > $limit_pct} {
    error [format "SLVT %.2f%% of %d cells is over %.0f%%" $share $total $limit_pct]
  }
} message]

# report
if {$failed} {
  puts "CHECK vt_share FAIL $message"
  exit 1
}
puts "CHECK vt_share PASS"
