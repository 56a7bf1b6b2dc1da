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

# Its placement and setup repair give slack beyond the margin to area and
# power. Without this they spend it on speed: 1,600 more cells, 190 um2 and
# 0.6 mW of the virus window's power, for 10 ps of setup slack that no path
# needed.
proc tool_sizing_options {} {
    set_opt_config -spend_slack 1
}
