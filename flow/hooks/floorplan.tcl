# Floorplan hook

# replace the flops with scan flops
source [file join [file dirname [info script]] .. scan.tcl]
scan_replace_flops
