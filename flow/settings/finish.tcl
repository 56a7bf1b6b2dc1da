# Finish, hand-off views and ECO

set extraction_rules rcx_patterns.rules

# ECO margins
# The ECO aims setup 50 ps into the clear, since our extraction reads some
# 7 ps under sign-off's and the loop kept +52.8 ps in signoff_3.
set eco_setup_margin 50
# Flat timing at the chip reads hold inside a block a few ps worse than the
# block's own analysis, so the ECO leaves 8 ps at FF in hand.
set eco_hold_margin 8
set eco_slew_margin 10
