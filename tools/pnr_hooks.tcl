# Layout tool hooks

# Extract the routed wires and time with them at once
# laypnr's extract_parasitics annotates the timer only with -for_timing; without it the wires reach timing through
# write_spef and read_spef.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Mend what detailed routing left, and give the count of markers that remain
# laypnr's finish_route closes small markers and open rings after detailed_route.
proc mend_route_markers {} {
    return [finish_route]
}
