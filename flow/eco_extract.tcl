# Routed parasitics for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# rename the bracketed cells as the final report does
source $::env(PROJECT_DIR)/flow/hooks/final_names.tcl

# extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco: parasitics of $::env(ECO_DATABASE) in $::env(ECO_SPEF)"

# report setup and hold at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
foreach corner {slow fast} {
  puts [format "eco: %-6s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
    $::env(ECO_STAGE) $corner [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts "eco: $::env(ECO_STAGE) hold endpoints under 0 ps: [sta::endpoint_violation_count min],\
  setup endpoints under 0 ps: [sta::endpoint_violation_count max]"

# report the pins over their slew or capacitance limit at either corner
report_check_types -max_slew -max_capacitance -violators
puts "eco: $::env(ECO_STAGE) pins over their slew limit: [sta::max_slew_violation_count],\
  over their capacitance limit: [sta::max_capacitance_violation_count],\
  worst slew slack [format %.1f [sta::max_slew_check_slack]] ps"
