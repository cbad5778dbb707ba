# Timing view and constraints of one corner

set failed [catch {
  set start [clock seconds]
  source [file dirname [info script]]/load.tcl

  # report the block's slack
  report_wns -digits 1
  report_tns -digits 1

  # write the timing view
  # Only this corner's Liberty is loaded, so the view cannot take another corner's delays.
  if {$::env(VIEWS_LIBERTY) ne ""} {
    write_timing_model -library_name [file rootname [file tail $::env(VIEWS_LIBERTY)]] -cell_name pwc \
      $::env(VIEWS_LIBERTY)
    puts "views: wrote $::env(VIEWS_LIBERTY)"
  }

  # write the constraints as read
  if {$::env(VIEWS_SDC_OUT) ne ""} {
    write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC_OUT)
    puts "views: wrote $::env(VIEWS_SDC_OUT)"
  }
  puts "views: corner $corner took [expr {[clock seconds] - $start}] s"
} message]

# report
if {$failed} {
  puts "views: FAIL $message"
  exit 1
}
