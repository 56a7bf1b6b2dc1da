# Power recovery on the routed block

# Sign-off asks for 45 ps of setup slack at SS. Our extraction has read 4 to
# 7 ps under sign-off's on the same layout, and a swap is judged on the
# slack through the cell, so the recovery keeps 50 ps.
set recovery_setup_margin 50
set recovery_hold_margin 8

# Bands of slack (ps) in which cells are swapped together, widest first
set recovery_bands {250 120 80 64 55 51}

# Rounds in which the swapped cells on paths under the margins go back
set recovery_rounds 4

# Share of a swapped cell's delay that its swap is taken to have added, when
# cells go back on a path under the margin
set recovery_delay_share 0.3

# Cells swapped at a time, in order of their slack
set recovery_chunk 2500
