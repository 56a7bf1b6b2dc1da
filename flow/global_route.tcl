# Stage 8, global route

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $flow_dir/8_global_route_congestion.rpt -verbose

# Repair where the routes' parasitics miss setup or hold, then route the
# changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set utilization_limit [expr {100 * $place_utilization_max}]
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin -max_utilization $utilization_limit
    set hold_options {}
    if {[info commands tool_hold_options] ne ""} {
        set hold_options [tool_hold_options]
    }
    repair_timing -hold -hold_margin $route_hold_margin -max_utilization $utilization_limit {*}$hold_options
    remove_dead_cells
    buffer_bare_ports
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow_dir/8_global_route_congestion.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose
connect_supplies

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {slow fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 5
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

write_guides $flow_dir/8_global_route.guide
save_stage 8_global_route
