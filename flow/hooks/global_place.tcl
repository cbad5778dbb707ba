# Global placement hook

# stitch the scan chains by location
source [file join [file dirname [info script]] .. scan.tcl]
scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_SYNC_FIRST)

# connect the supplies of the port buffers and lockup latches
global_connect
