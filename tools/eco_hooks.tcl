# Layout tool hooks of the recovery ECO

# Repair hold only where an end misses the margin
# laypnr's repair_timing -hold also pads ends that meet the margin narrowly, for coupling it assumes, unless given
# -hold_missed_only. The ECO's margin already holds the measured gap to sign-off's parasitics, so that padding is left out.
proc repair_hold_to_margin {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
