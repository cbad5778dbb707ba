# scan_en in the flow

# The flow builds and repairs the design under the functional constraints, which hold scan_en low.
# Shift mode bounds scan_en's paths to one core period. So that the flow builds a scan_en tree that
# meets that bound, it times scan_en under the functional constraints too, with the same bound.
unset_case_analysis [get_ports scan_en]
