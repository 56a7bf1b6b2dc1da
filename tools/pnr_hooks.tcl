# Place-and-route options beyond OpenROAD's own, sourced by the flow's setup

# laypnr's tree builder spends skew on data paths unless a limit bounds it,
# and it takes its slew aim as an option too.
proc tool_tree_options {} {
    return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}

# Its hold repair also pads ends that already meet the margin, which cost
# some 1,600 buffers at the clock tree and again at global route. Every hold
# repair pads only the ends that miss.
proc tool_hold_options {} {
    return [list -hold_missed_only]
}
