# Stage 11, ECO on the routed block

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] final_report.tcl]
load_stage 10_finish

set block [ord::get_db_block]

# Parasitics
# Sign-off extracts its own, one file a corner. Files older than the
# database belong to another layout and are left alone.
set spef_dir $::env(ECO_PARASITICS)
set database_time [file mtime $flow_dir/10_finish.def]
set spef_files {}
foreach {corner name} {slow SS fast FF} {
    set path [file join $spef_dir $name.spef]
    if {[file exists $path] && [file mtime $path] > $database_time} {
        lappend spef_files $corner $path
    }
}
if {[llength $spef_files] == 4} {
    foreach {corner path} $spef_files {
        read_spef -corner $corner $path
    }
    puts "eco: parasitics from $spef_dir"
} else {
    extract_parasitics -ext_model_file $platform_dir/$extraction_rules
    write_spef $flow_dir/11_eco_before.spef
    read_spef $flow_dir/11_eco_before.spef
    puts "eco: parasitics extracted here, none from sign-off for this database"
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup_before $hold_before $slew_before $cap_before]

if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $slew_before > 0 || $cap_before > 0} {
    # Every cell as it stands, with its master, place and nets
    set before {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    remove_fillers
    read_guides $flow_dir/8_global_route.guide
    global_route -start_incremental
    set utilization_limit [expr {100 * $place_utilization_max}]
    # Routed wires can push a driver past the Liberty slew limit that the
    # estimates had met, so design rules are repaired first.
    repair_design -slew_margin $eco_slew_margin -max_utilization $utilization_limit
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $utilization_limit
    set hold_options {}
    if {[info commands tool_hold_options] ne ""} {
        set hold_options [tool_hold_options]
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $utilization_limit {*}$hold_options
    remove_dead_cells
    buffer_bare_ports

    # Only new and resized cells move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed or moved are routed anew
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    dict for {name record} $before {
        if {[$block findInst $name] eq "NULL"} {
            foreach net [lindex $record 2] {
                dict set touched $net 1
            }
        }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $touched] nets touched, $rerouted wires taken up"
    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $flow_dir/11_eco_route_drc.rpt
    filler_placement $filler_cells
} else {
    puts "eco: nothing to mend"
}

set checks [final_checks 11_eco]
save_stage 11_eco
final_report 11_eco $checks
puts [format "eco: after, setup %.1f ps, hold %.1f ps, on our own extraction" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
