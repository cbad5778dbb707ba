# Routed parasitics for the ECO

# load the routed database
# load_design reads the global route SDC, whose scenes are left unconstrained once the modes are made.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE) 5_1_grt.sdc

# rename the bracketed cells as the final report does
source $::env(PROJECT_DIR)/flow/hooks/final_names.tcl

# extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco: parasitics of $::env(ECO_DATABASE) in $::env(ECO_SPEF)"

# report setup and hold in each mode at each corner
source $::env(PROJECT_DIR)/flow/eco_modes.tcl
foreach scene $eco_scenes {
  puts [format "eco: %-6s %-10s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
    $::env(ECO_STAGE) $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts "eco: $::env(ECO_STAGE) hold endpoints under 0 ps: [sta::endpoint_violation_count min],\
  setup endpoints under 0 ps: [sta::endpoint_violation_count max]"

# report the pins over their slew or capacitance limit at either corner
report_check_types -max_slew -max_capacitance -violators
puts "eco: $::env(ECO_STAGE) pins over their slew limit: [sta::max_slew_violation_count],\
  over their capacitance limit: [sta::max_capacitance_violation_count],\
  worst slew slack [format %.1f [sta::max_slew_check_slack]] ps"

# swap the logic cells of the paths that miss setup in any mode to SLVT, and list them for the ECO
if {$::env(ECO_STAGE) eq "before"} {
  source $::env(PROJECT_DIR)/flow/eco_vt.tcl
  set swapped [eco_vt_swap $::env(ECO_VT_MARGIN) $::env(ECO_VT_ROUNDS)]
  set file [open $::env(ECO_SWAPS) w]
  foreach name $swapped {
    puts $file [list $name [[[[ord::get_db_block] findInst $name] getMaster] getName]]
  }
  close $file
  puts [format "eco: %d cells to swap to SLVT; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [llength $swapped] [eco_worst_slack max slow] [eco_worst_slack min fast]]
}
