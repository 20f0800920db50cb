# the router's hold repair also pads ends that already meet the margin,
# which cost hundreds of delay cells for a handful of misses
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
