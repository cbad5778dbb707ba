# Final report hook

# read the parasitics for each corner
# The stock report reads the SPEF once, so the fast corner would keep other parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# report timing at each corner
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "final report: corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1
  report_clock_latency -clocks clk -scenes $corner -digits 1
}
