# scan_en in the flow

# The flow builds and repairs the design under the functional constraints, which hold scan_en low.
# Shift mode bounds scan_en's paths to 1176 ps (constraints/pwc_scan.sdc). So that the flow builds a
# scan_en tree that meets that bound, it times scan_en under the functional constraints too, with the
# same bound.
unset_case_analysis [get_ports scan_en]

# the bound that the scan constraints give scan_en's paths, in ps
proc scan_en_bound {sdc_file} {
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set found [regexp -all -inline -line {^set_max_delay (\S+) -from \[get_ports scan_en\]$} $text]
  if {[llength $found] != 2} {
    error "scan_en: $sdc_file does not bound scan_en once"
  }
  return [lindex $found 1]
}

# the nets of scan_en's buffer tree that reach more than limit pins through buffers and inverters
proc scan_en_trunk_nets {limit} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set trunk {}
  scan_en_reach $net $limit trunk
  return $trunk
}

proc scan_en_reach {net limit trunk_name} {
  upvar $trunk_name trunk
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out "NULL"
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set out [$pin getNet]
        }
      }
    }
    if {$out ne "NULL"} {
      incr count [scan_en_reach $out $limit trunk]
    } else {
      incr count
    }
  }
  if {$count > $limit} {
    lappend trunk $net
  }
  return $count
}

# keep hold repairs off the nets of scan_en's tree that reach more than SCAN_EN_HOLD_REACH pins
# A hold buffer on such a net delays every scan-enable path below it for the hold of a few.
proc scan_en_hold_guard {on} {
  if {$on} {
    set ::scan_en_guarded {}
    foreach net [scan_en_trunk_nets $::env(SCAN_EN_HOLD_REACH)] {
      lappend ::scan_en_guarded [$net getName]
    }
    set_dont_touch [get_nets $::scan_en_guarded]
    puts "scan_en: hold repairs kept off [llength $::scan_en_guarded] nets that reach more than\
      $::env(SCAN_EN_HOLD_REACH) pins"
  } else {
    unset_dont_touch [get_nets $::scan_en_guarded]
  }
}
