# Checks and figures of a routed database, shared by the finish and ECO stages

# Router markers and antennas
proc final_checks {stage} {
    set flow_dir $::flow_dir
    connect_supplies
    check_placement -verbose
    check_endpoints
    set antennas [check_antennas -report_file $flow_dir/${stage}_antenna.rpt]
    drt::check_drc -output_file $flow_dir/${stage}_drc.rpt
    set report [open $flow_dir/${stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "checks: $violations router violations, $antennas antenna violations"
    return [list $violations $antennas]
}

# Timing on extracted parasitics at both corners, the clock report, and the
# figures of the run table with the worst paths
proc final_report {stage checks} {
    set flow_dir $::flow_dir
    extract_parasitics -ext_model_file $::platform_dir/$::extraction_rules
    write_spef $flow_dir/${stage}.spef
    read_spef $flow_dir/${stage}.spef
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
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
    write_clock_report $flow_dir/${stage}_clocks.rpt
    write_sram_clock_report $flow_dir/${stage}_sram_clocks.rpt

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lassign $checks violations antennas
    set report [open $flow_dir/${stage}.rpt w]
    puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $report "router_violations $violations"
    puts $report "antenna_violations $antennas"
    puts $report "standard_cells $cells"
    puts $report [format "cell_area_um2 %.1f" $area]
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count $::report_path_count -sort_by_slack] {
            puts $report [format "%s %9.1f  %-60s %s" $delay [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $report
}
