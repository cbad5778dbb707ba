# Synthesis hook

# add the scan port constraints to the flow's SDC
read_sdc $::env(SCAN_SDC_FILE)
