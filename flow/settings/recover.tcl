# Power recovery on the routed block

# Sign-off asks for 45 ps of setup slack at SS. Our extraction has read 4 to
# 7 ps under sign-off's on the same layout, and a swap is judged on the
# slack through the cell, so the recovery keeps 50 ps.
set recovery_setup_margin 50
# The hold margin is the ECO's (eco_hold_margin in finish.tcl).
set recovery_hold_margin 9

# Bands of slack (ps) in which cells are swapped together, widest first
set recovery_bands {250 120 80 64 55 51}

# Rounds in which the swapped cells on paths under the margins go back
set recovery_rounds 4

# Share of a swapped cell's delay that its swap is taken to have added, when
# cells go back on a path under the margin
set recovery_delay_share 0.3

# Cells swapped at a time, in order of their slack
set recovery_chunk 2500

# Recovered cells keep their output slew this many percent under the
# Liberty limit, as the ECO's repair does (eco_slew_margin). Without this
# bound, recovery left five pins over the 320 ps limit on our extraction (up
# to 336 ps), one of them 3.6 ps over on sign-off.
set recovery_slew_margin 10

# The smallest chunk that is tried again in halves after going back whole
set recovery_chunk_min 150
