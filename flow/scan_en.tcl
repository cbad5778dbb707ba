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
