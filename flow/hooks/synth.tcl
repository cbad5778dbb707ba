# Synthesis hook

# add the scan port constraints to the flow's SDC
read_sdc $::env(SCAN_SDC_FILE)

# time scan_en as shift mode needs it
source [file join [file dirname [info script]] .. scan_en.tcl]
