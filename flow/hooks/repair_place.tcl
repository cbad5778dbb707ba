# Setup repair before detailed placement

# The placement stage only buffers for slew and load. Its chains of long-wire buffers on the entry
# select missed the core clock by up to 400 ps, so setup is repaired here on the placed wires.
estimate_parasitics -placement
repair_timing_helper -setup

# keep the repair buffers in their loads' region
source [file join [file dirname [info script]] .. regions.tcl]
regions_adopt_buffers
