# Stage 9, detailed route

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 8_global_route
read_guides $flow_dir/8_global_route.guide

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $flow_dir/9_route_drc.rpt

filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Router markers after fill, counted from the checker's report
drt::check_drc -output_file $flow_dir/9_route_check.rpt
set report [open $flow_dir/9_route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations router violations after fill"
set antennas [check_antennas -report_file $flow_dir/9_route_antenna.rpt]
puts "route: $antennas antenna violations"

# The database and DEF are saved before any extraction, which would drop the
# router's patches.
save_stage 9_route
