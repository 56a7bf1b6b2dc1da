# Place-and-route options of the functional ECO beyond OpenROAD's own

# The tool's setup repair moves cells along late paths, and places a crowded
# die again, unless told not to. Under an ECO only new cells may move, and
# the legalizer places them.
proc tool_eco_setup_options {} {
    return [list -skip_cell_moves -skip_placing_again]
}
