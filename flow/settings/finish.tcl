# Finish, hand-off views and ECO

set extraction_rules rcx_patterns.rules

# ECO margins
# The ECO aims setup 50 ps into the clear, since our extraction reads some
# 7 ps under sign-off's and the loop kept +52.8 ps in signoff_3.
set eco_setup_margin 50
# Flat timing at the chip reads hold inside a block a few ps worse than the
# block's own analysis, and the sign-off extraction read the scan links into
# the head registers 3.5 ps under ours (release 1.2 record run: +4.6 ps
# against our +8.1). The ECO leaves 9 ps at FF in hand for the +5 ps kept:
# 10 ps read +7.8 on sign-off but took 62 hold buffers more, which broke the
# aim of 98,500 placed cells.
set eco_hold_margin 9
set eco_slew_margin 10
