# Wiring check

# Count opens, shorts and dangling wires on the routed design
set wiring_faults [check_wiring]
