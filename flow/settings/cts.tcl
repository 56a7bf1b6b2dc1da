# Clock tree and its repair

set port_buffer BUFx4_ASAP7_75t_R

# Tree cells in LVT, from the platform's buffers. Estimates of clock wires
# take M5's values, 19 ohm/um in place of the platform's 51.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_rule_multiple 2
set clock_max_slew 70

# The tree's skew bound (ps). Routed, with the later repairs, the spread of
# clk_core came out 8 to 30 ps over the bound that the tree was built to, so
# the tree aims at 20 for a routed spread under 30.
set clock_max_skew 20

# Registers farther than this from their leaf buffer (um) move to a nearer
# leaf of the same source, which takes at most this many more
set stray_sink_distance 25
set stray_sink_added 3

# Gated clocks of up to ten sinks get a buffer of their own
set small_gated_clock 10
set clock_gate_buffer BUFx4_ASAP7_75t_L

# SRAM clocks
# The SRAM inputs keep over 400 ps of setup slack after placement, so their
# clock may lead the flops that drive them. The lead covers most of the
# macros' 50 ps hold at every corner.
set sram_clock_lead 20
set sram_clock_tolerance 6
set sram_gate_cell ICGx2_ASAP7_75t_L
set sram_gate_offset 3.0
set sram_buffer_offset 1.0
set sram_hang_radius 40.0
set sram_hang_attempts 6
set sram_delay_guess 85.0
set sram_feed_buffer BUFx8_ASAP7_75t_L
set sram_delay_buffer BUFx2_ASAP7_75t_L
# The SRAM clock pin takes 20 fF
set sram_gate_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Delay cells at the clk_cfg root
set cfg_delay_buffer BUFx2_ASAP7_75t_R

# Repair at SS and FF. Hold keeps 8 ps at FF, 3 ps over the release's aim,
# since our own extraction has read hold up to 1.5 ps over sign-off's.
set cts_setup_margin 10
set hold_margin 8
set hold_buffer_percent 10

# Head input
# Ports whose registers take them through the port buffer alone get a delay
# cell as that buffer, for hold at FF
set input_delay_ports in_*
set input_port_buffer HB4xp67_ASAP7_75t_R
