# Floorplan

# The side S of the bounding box is taken from the netlist so that standard
# cells and macros fill the target share of the L, which is three quarters
# of the square. S is rounded to two rows, so the notch corner lands on a row
# boundary. Once the outline is frozen, side_override holds it.
set target_utilization 0.53
set side_grid 0.54
# Frozen with the RTL at 274.32 um, from 14,028 um2 of cells and 15,912 um2
# of macros at 53% over the L (place_1).
set side_override 274.32
set core_margin 1.08
set tap_distance 25
set tap_halo 2.16

# Macro columns, in um: two 64x256 SRAMs stacked with a gap, the extract
# program under its engine's column
set pair_gap 2.16
set north_channel 12.0
set west_channel 16.2
set south_band 24.3
set inner_channel 20.0
set program_gap 2.16
set pin_channel 5.4

# Pin ranges as fractions of S along each edge (west and east edges from the
# bottom, north and south edges from the left)
set pins_clock_north {0.010 0.045}
set pins_input_north {0.055 0.700}
set pins_output_west {0.250 0.935}
set pins_config_south {0.050 0.450}
set pins_test_east {0.515 0.575}
