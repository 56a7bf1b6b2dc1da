# Stage 6, placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_scan_stitch

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $place_utilization_max}]
remove_dead_cells
detailed_placement
improve_placement
check_placement -verbose
check_endpoints
connect_supplies

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths for the RTL owners: start, end and slack of each
set report [open $flow_dir/6_place_paths.rpt w]
puts $report [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach path [find_timing_paths -path_delay max -group_path_count $report_path_count -sort_by_slack] {
    puts $report [format "%9.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

save_stage 6_place
