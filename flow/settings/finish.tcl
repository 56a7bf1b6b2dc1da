# Finish, hand-off views and ECO

set extraction_rules rcx_patterns.rules

# ECO: repair on sign-off's parasitics where they are found, else on our own
set eco_setup_margin 5
# Flat timing at the chip reads hold inside a block a few ps worse than the
# block's own analysis, so the ECO leaves 8 ps at FF in hand.
set eco_hold_margin 8
set eco_slew_margin 10
